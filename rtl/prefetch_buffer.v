// ==============================================================================
// prefetch_buffer.v : sixteen prefetched translations in flops
// ==============================================================================

module prefetch_buffer (
    input  wire [3:0]  clock,
    input  wire        reset,
    input  wire        test_enable,

    // Stage 3 lookup, key is page size, VSID and page index
    input  wire        lookup_valid,
    input  wire [15:0] lookup_address,
    input  wire [49:0] lookup_vsid,
    input  wire [1:0]  lookup_page_size,

    // Stage 4 result
    output wire        lookup_hit,
    output wire [61:0] lookup_data,

    // Write port
    input  wire        write_valid,
    input  wire [67:0] write_key,
    input  wire [61:0] write_data,

    // Invalidation removal and flush
    input  wire        remove_valid,
    input  wire [67:0] remove_key,
    input  wire        flush
);

    genvar entry;

    // ------------------------------------------------------------------------------
    // Write intake
    // ------------------------------------------------------------------------------

    reg        intake_valid;
    reg [67:0] intake_key;
    reg [61:0] intake_data;

    always @(posedge clock[1]) begin
        if (reset) begin
            intake_valid <= 1'b0;
        end else begin
            intake_valid <= write_valid;
        end
    end

    always @(posedge clock[3]) begin
        intake_key <= write_key;
    end

    always @(posedge clock[1]) begin
        intake_data <= write_data;
    end

    // A write that matches an invalidation in progress is dropped, because
    // its data may have been read before the broadcast.
    wire intake_write;

    assign intake_write = intake_valid & ~flush & ~(remove_valid & (intake_key == remove_key));

    // ------------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------------

    wire [15:0] valid;
    wire [15:0] same_key;
    wire [15:0] lookup_match;
    wire [15:0] target;
    wire [61:0] entry_data [0:15];

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : prefetch_entry
            wire       write_here;
            wire       remove_here;
            wire       gated_clock;
            reg [67:0] key;
            reg [61:0] data;
            reg        valid_bit;

            assign write_here = intake_write & target[entry];
            assign remove_here = remove_valid & (key == remove_key);

            clock_gate u_entry_gate (
                .clock       (clock[entry % 4]),
                .enable      (write_here),
                .test_enable (test_enable),
                .gated_clock (gated_clock)
            );

            always @(posedge gated_clock) begin
                key <= intake_key;
                data <= intake_data;
            end

            always @(posedge clock[entry % 4]) begin
                if (reset | flush) begin
                    valid_bit <= 1'b0;
                end else if (write_here) begin
                    valid_bit <= 1'b1;
                end else if (remove_here) begin
                    valid_bit <= 1'b0;
                end
            end

            assign valid[entry] = valid_bit;
            assign same_key[entry] = valid_bit & (key == intake_key);
            // The page index is compared at the entry's own page size from the
            // early address bits, so only VSID and size wait for the macro.
            wire [15:0] address_index;

            assign address_index = (key[67:66] == 2'b00) ? lookup_address : ((key[67:66] == 2'b01) ? {4'd0, lookup_address[15:4]} : {12'd0, lookup_address[15:12]});
            assign lookup_match[entry] = valid_bit & (key[15:0] == address_index) & (key[65:16] == lookup_vsid) & (key[67:66] == lookup_page_size);
            assign entry_data[entry] = data & {62{lookup_match[entry]}};
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Write target
    // ------------------------------------------------------------------------------

    // The entry holding the key is overwritten, else the lowest free entry,
    // else the entry under the replacement pointer.
    reg  [3:0]  replace_pointer;
    wire [15:0] free_target;
    wire        any_same;
    wire        any_free;

    assign any_same = |same_key;
    assign any_free = ~(&valid);
    assign free_target = ~valid & (valid + 16'd1);

    assign target = any_same ? same_key : (any_free ? free_target : (16'd1 << replace_pointer));

    always @(posedge clock[2]) begin
        if (reset) begin
            replace_pointer <= 4'd0;
        end else if (intake_write & ~any_same & ~any_free) begin
            replace_pointer <= replace_pointer + 4'd1;
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 4 lookup result
    // ------------------------------------------------------------------------------

    reg         hit;
    reg  [61:0] hit_data;
    reg  [61:0] selected;
    integer     index;

    // Keys are unique, so at most one entry matches
    always @(*) begin
        selected = 62'd0;
        for (index = 0; index < 16; index = index + 1) begin
            selected = selected | entry_data[index];
        end
    end

    always @(posedge clock[0]) begin
        if (reset) begin
            hit <= 1'b0;
        end else begin
            hit <= lookup_valid & (|lookup_match);
        end
    end

    always @(posedge clock[0]) begin
        hit_data <= selected;
    end

    assign lookup_hit = hit;
    assign lookup_data = hit_data;

endmodule
