// ==============================================================================
// segment_buffer.v : effective-segment tags and VSID macros
// ==============================================================================

module segment_buffer (
    input  wire [3:0]  clock,
    input  wire        reset,
    input  wire        test_enable,

    // Stage 1 compare and tag operations
    input  wire        compare_valid,
    input  wire [35:0] compare_esid,
    input  wire        tag_write,
    input  wire [4:0]  tag_index,
    input  wire        tag_valid,
    input  wire [35:0] tag_esid,
    input  wire        invalidate_all,

    // Stage 2 data write
    input  wire        data_write,
    input  wire [4:0]  data_index,
    input  wire [55:0] data_word,

    // Stage 3 result
    output wire        segment_hit,
    output wire [49:0] segment_vsid,
    output wire [1:0]  segment_page_size,

    // Memory BIST, VSID macros
    input  wire        bist_vsid_select,
    input  wire        bist_vsid_enable,
    input  wire        bist_vsid_write,
    input  wire [4:0]  bist_vsid_address,
    input  wire [45:0] bist_vsid_data,
    input  wire [45:0] bist_vsid_expect,
    input  wire        bist_vsid_compare,
    input  wire        bist_vsid_clear,
    output wire [1:0]  bist_vsid_fail
);

    genvar entry;

    // ------------------------------------------------------------------------------
    // ESID tags and valid bits
    // ------------------------------------------------------------------------------

    wire [31:0] stage1_match;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : segment
            wire       write_here;
            wire       gated_clock;
            reg [35:0] tag;
            reg        tag_valid_bit;

            assign write_here = tag_write & (tag_index == entry);

            clock_gate u_tag_gate (
                .clock       (clock[entry % 4]),
                .enable      (write_here),
                .test_enable (test_enable),
                .gated_clock (gated_clock)
            );

            always @(posedge gated_clock) begin
                tag <= tag_esid;
            end

            always @(posedge clock[entry % 4]) begin
                if (reset | invalidate_all) begin
                    tag_valid_bit <= 1'b0;
                end else if (write_here) begin
                    tag_valid_bit <= tag_valid;
                end
            end

            assign stage1_match[entry] = tag_valid_bit & (tag == compare_esid);
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Stage 2 match register
    // ------------------------------------------------------------------------------

    reg [31:0] match;
    reg        lookup;

    always @(posedge clock[2]) begin
        if (reset | ~compare_valid) begin
            match <= 32'd0;
            lookup <= 1'b0;
        end else begin
            match <= stage1_match;
            lookup <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 2 entry select
    // ------------------------------------------------------------------------------

    wire        any_match;
    wire [31:0] lowest_match;
    wire [4:0]  hit_index;

    assign any_match = |match;

    // Lowest valid entry wins. The two's complement isolates the lowest set
    // bit in log depth, where a priority chain would take 32 levels.
    assign lowest_match = match & (~match + 32'd1);

    assign hit_index[0] = |(lowest_match & 32'hAAAA_AAAA);
    assign hit_index[1] = |(lowest_match & 32'hCCCC_CCCC);
    assign hit_index[2] = |(lowest_match & 32'hF0F0_F0F0);
    assign hit_index[3] = |(lowest_match & 32'hFF00_FF00);
    assign hit_index[4] = |(lowest_match & 32'hFFFF_0000);

    // ------------------------------------------------------------------------------
    // VSID macros
    // ------------------------------------------------------------------------------

    wire        vsid_enable;
    wire [4:0]  vsid_address;
    wire [45:0] vsid_low_word;
    wire [45:0] vsid_high_word;
    wire [45:0] vsid_low_read;
    wire [45:0] vsid_high_read;

    assign vsid_enable = data_write | (lookup & any_match);
    assign vsid_address = data_write ? data_index : hit_index;

    // Word 1 holds C, N, Kp, Ks, the page size and VSID[49:46]
    assign vsid_low_word = data_word[45:0];
    assign vsid_high_word = {36'd0, data_word[55:46]};

    sram_32x46 u_vsid_0 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (vsid_enable),
        .write_enable (data_write),
        .address      (vsid_address),
        .write_data   (vsid_low_word),
        .read_data    (vsid_low_read),
        .bist_select  (bist_vsid_select),
        .bist_enable  (bist_vsid_enable),
        .bist_write   (bist_vsid_write),
        .bist_address (bist_vsid_address),
        .bist_data    (bist_vsid_data),
        .bist_expect  (bist_vsid_expect),
        .bist_compare (bist_vsid_compare),
        .bist_clear   (bist_vsid_clear),
        .bist_fail    (bist_vsid_fail[0])
    );

    sram_32x46 u_vsid_1 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (vsid_enable),
        .write_enable (data_write),
        .address      (vsid_address),
        .write_data   (vsid_high_word),
        .read_data    (vsid_high_read),
        .bist_select  (bist_vsid_select),
        .bist_enable  (bist_vsid_enable),
        .bist_write   (bist_vsid_write),
        .bist_address (bist_vsid_address),
        .bist_data    (bist_vsid_data),
        .bist_expect  (bist_vsid_expect),
        .bist_compare (bist_vsid_compare),
        .bist_clear   (bist_vsid_clear),
        .bist_fail    (bist_vsid_fail[1])
    );

    // ------------------------------------------------------------------------------
    // Stage 3 result
    // ------------------------------------------------------------------------------

    reg hit;

    always @(posedge clock[3]) begin
        if (reset) begin
            hit <= 1'b0;
        end else begin
            hit <= lookup & any_match;
        end
    end

    assign segment_hit = hit;
    assign segment_vsid = {vsid_high_read[3:0], vsid_low_read};
    assign segment_page_size = vsid_high_read[5:4];

endmodule
