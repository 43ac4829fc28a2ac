// ==============================================================================
// group_buffer.v : two-way group cache with sixteen-entry compare
// ==============================================================================

module group_buffer (
    input  wire [3:0]    clock,
    input  wire          reset,

    // Lookup read in stage 4
    input  wire          lookup_read,
    input  wire [5:0]    lookup_set,
    input  wire [54:0]   lookup_avpn,
    input  wire [1:0]    lookup_page_size,
    input  wire [26:0]   lookup_primary_tag,
    input  wire [26:0]   lookup_secondary_tag,

    // Select results in stage 6
    output wire          select_hit,
    output wire          select_primary_cached,
    output wire          select_secondary_cached,
    output wire          select_primary_locked,
    output wire          select_secondary_locked,
    output wire          second_free,

    // Response data in stage 7
    output wire [61:0]   second_data,

    // Maintenance in a free stage-4 slot
    input  wire          victim_read,
    input  wire          victim_invalidate,
    input  wire          fill_write,
    input  wire          clear_write,
    input  wire [5:0]    clear_set,
    input  wire [5:0]    fill_set,
    input  wire          fill_way,
    input  wire [26:0]   fill_tag,
    input  wire [1023:0] fill_data,
    output wire          victim_way,

    // Second-doubleword fill in a free stage-6 slot
    input  wire          second_write,
    input  wire          second_half,

    // Memory BIST, tag macros
    input  wire          bist_tag_select,
    input  wire          bist_tag_enable,
    input  wire          bist_tag_write,
    input  wire [5:0]    bist_tag_address,
    input  wire [27:0]   bist_tag_data,
    input  wire [27:0]   bist_tag_expect,
    input  wire          bist_tag_compare,
    input  wire          bist_tag_clear,
    output wire [1:0]    bist_tag_fail,

    // Memory BIST, first-doubleword macros
    input  wire          bist_first_select,
    input  wire          bist_first_enable,
    input  wire          bist_first_write,
    input  wire [5:0]    bist_first_address,
    input  wire [255:0]  bist_first_data,
    input  wire [255:0]  bist_first_expect,
    input  wire          bist_first_compare,
    input  wire          bist_first_clear,
    output wire [3:0]    bist_first_fail,

    // Memory BIST, second-doubleword macros
    input  wire          bist_second_select,
    input  wire          bist_second_enable,
    input  wire          bist_second_write,
    input  wire [7:0]    bist_second_address,
    input  wire [63:0]   bist_second_data,
    input  wire [63:0]   bist_second_expect,
    input  wire          bist_second_compare,
    input  wire          bist_second_clear,
    output wire [3:0]    bist_second_fail
);

    genvar way;
    genvar half;
    genvar entry;
    genvar macro;
    genvar set;

    // ------------------------------------------------------------------------------
    // Tag macros, one per way
    // ------------------------------------------------------------------------------

    wire [27:0] tag_read_data [0:1];
    wire [1:0]  tag_enable;
    wire [1:0]  tag_write;
    wire [5:0]  tag_address;
    wire [27:0] tag_write_data;
    wire        fill_way_write;

    assign fill_way_write = victim_invalidate | fill_write;

    assign tag_enable[0] = lookup_read | victim_read | clear_write | (fill_way_write & ~fill_way);
    assign tag_enable[1] = lookup_read | victim_read | clear_write | (fill_way_write & fill_way);

    assign tag_write[0] = clear_write | (fill_way_write & ~fill_way);
    assign tag_write[1] = clear_write | (fill_way_write & fill_way);

    assign tag_address = lookup_read ? lookup_set : (clear_write ? clear_set : fill_set);

    // Only the last fill step writes a valid tag
    assign tag_write_data = fill_write ? {1'b1, fill_tag} : 28'd0;

    sram_64x28 u_tag_0 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (tag_enable[0]),
        .write_enable (tag_write[0]),
        .address      (tag_address),
        .write_data   (tag_write_data),
        .read_data    (tag_read_data[0]),
        .bist_select  (bist_tag_select),
        .bist_enable  (bist_tag_enable),
        .bist_write   (bist_tag_write),
        .bist_address (bist_tag_address),
        .bist_data    (bist_tag_data),
        .bist_expect  (bist_tag_expect),
        .bist_compare (bist_tag_compare),
        .bist_clear   (bist_tag_clear),
        .bist_fail    (bist_tag_fail[0])
    );

    sram_64x28 u_tag_1 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (tag_enable[1]),
        .write_enable (tag_write[1]),
        .address      (tag_address),
        .write_data   (tag_write_data),
        .read_data    (tag_read_data[1]),
        .bist_select  (bist_tag_select),
        .bist_enable  (bist_tag_enable),
        .bist_write   (bist_tag_write),
        .bist_address (bist_tag_address),
        .bist_data    (bist_tag_data),
        .bist_expect  (bist_tag_expect),
        .bist_compare (bist_tag_compare),
        .bist_clear   (bist_tag_clear),
        .bist_fail    (bist_tag_fail[1])
    );

    // ------------------------------------------------------------------------------
    // First-doubleword macros, one per way and half
    // ------------------------------------------------------------------------------

    wire [255:0] first_read_data [0:3];
    wire [255:0] first_write_data [0:3];
    wire [3:0]   first_enable;
    wire [3:0]   first_write;
    wire [5:0]   first_address;

    assign first_address = lookup_read ? lookup_set : fill_set;

    // Macro index is 2 * way + half, half h holding entries 4h to 4h + 3
    generate
        for (way = 0; way < 2; way = way + 1) begin : first_way
            for (half = 0; half < 2; half = half + 1) begin : first_half
                assign first_write[2 * way + half] = fill_write & (fill_way == way);
                assign first_enable[2 * way + half] = lookup_read | first_write[2 * way + half];

                for (entry = 0; entry < 4; entry = entry + 1) begin : first_pack
                    assign first_write_data[2 * way + half][64 * entry + 63 : 64 * entry] = fill_data[128 * (4 * half + entry) + 63 : 128 * (4 * half + entry)];
                end
            end
        end
    endgenerate

    sram_64x256 u_first_0_0 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (first_enable[0]),
        .write_enable (first_write[0]),
        .address      (first_address),
        .write_data   (first_write_data[0]),
        .read_data    (first_read_data[0]),
        .bist_select  (bist_first_select),
        .bist_enable  (bist_first_enable),
        .bist_write   (bist_first_write),
        .bist_address (bist_first_address),
        .bist_data    (bist_first_data),
        .bist_expect  (bist_first_expect),
        .bist_compare (bist_first_compare),
        .bist_clear   (bist_first_clear),
        .bist_fail    (bist_first_fail[0])
    );

    sram_64x256 u_first_0_1 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (first_enable[1]),
        .write_enable (first_write[1]),
        .address      (first_address),
        .write_data   (first_write_data[1]),
        .read_data    (first_read_data[1]),
        .bist_select  (bist_first_select),
        .bist_enable  (bist_first_enable),
        .bist_write   (bist_first_write),
        .bist_address (bist_first_address),
        .bist_data    (bist_first_data),
        .bist_expect  (bist_first_expect),
        .bist_compare (bist_first_compare),
        .bist_clear   (bist_first_clear),
        .bist_fail    (bist_first_fail[1])
    );

    sram_64x256 u_first_1_0 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (first_enable[2]),
        .write_enable (first_write[2]),
        .address      (first_address),
        .write_data   (first_write_data[2]),
        .read_data    (first_read_data[2]),
        .bist_select  (bist_first_select),
        .bist_enable  (bist_first_enable),
        .bist_write   (bist_first_write),
        .bist_address (bist_first_address),
        .bist_data    (bist_first_data),
        .bist_expect  (bist_first_expect),
        .bist_compare (bist_first_compare),
        .bist_clear   (bist_first_clear),
        .bist_fail    (bist_first_fail[2])
    );

    sram_64x256 u_first_1_1 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (first_enable[3]),
        .write_enable (first_write[3]),
        .address      (first_address),
        .write_data   (first_write_data[3]),
        .read_data    (first_read_data[3]),
        .bist_select  (bist_first_select),
        .bist_enable  (bist_first_enable),
        .bist_write   (bist_first_write),
        .bist_address (bist_first_address),
        .bist_data    (bist_first_data),
        .bist_expect  (bist_first_expect),
        .bist_compare (bist_first_compare),
        .bist_clear   (bist_first_clear),
        .bist_fail    (bist_first_fail[3])
    );

    // ------------------------------------------------------------------------------
    // Stage 5 compare key
    // ------------------------------------------------------------------------------

    reg        compare_valid;
    reg [5:0]  compare_set;
    reg [54:0] compare_avpn;
    reg [1:0]  compare_page_size;
    reg [26:0] compare_primary_tag;
    reg [26:0] compare_secondary_tag;

    always @(posedge clock[1]) begin
        if (reset) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= lookup_read;
        end
    end

    always @(posedge clock[1]) begin
        compare_set <= lookup_set;
        compare_avpn <= lookup_avpn;
        compare_page_size <= lookup_page_size;
        compare_primary_tag <= lookup_primary_tag;
        compare_secondary_tag <= lookup_secondary_tag;
    end

    // ------------------------------------------------------------------------------
    // Stage 5 tag and entry compare
    // ------------------------------------------------------------------------------

    wire [1:0]  tag_primary;
    wire [1:0]  tag_secondary;
    wire [15:0] entry_match;
    wire [15:0] entry_primary_found;
    wire [15:0] entry_secondary_found;
    wire [15:0] entry_locked;
    wire [1:0]  way_primary_found;
    wire [1:0]  way_secondary_found;
    wire [1:0]  way_primary_first_locked;
    wire [1:0]  way_secondary_first_locked;
    wire        large_page;

    assign large_page = (compare_page_size == 2'b10);

    generate
        for (way = 0; way < 2; way = way + 1) begin : compare_way
            assign tag_primary[way] = tag_read_data[way][27] & (tag_read_data[way][26:0] == compare_primary_tag);
            assign tag_secondary[way] = tag_read_data[way][27] & (tag_read_data[way][26:0] == compare_secondary_tag);

            for (entry = 0; entry < 8; entry = entry + 1) begin : compare_entry
                wire [54:0] avpn;
                wire [1:0]  page_size;
                wire        lock;
                wire        secondary;
                wire        valid;
                wire        avpn_equal;
                wire        entry_equal;
                wire        primary_entry;
                wire        secondary_entry;

                assign avpn = first_read_data[2 * way + entry / 4][64 * (entry % 4) + 63 : 64 * (entry % 4) + 9];
                assign page_size = first_read_data[2 * way + entry / 4][64 * (entry % 4) + 8 : 64 * (entry % 4) + 7];
                assign lock = first_read_data[2 * way + entry / 4][64 * (entry % 4) + 3];
                assign secondary = first_read_data[2 * way + entry / 4][64 * (entry % 4) + 1];
                assign valid = first_read_data[2 * way + entry / 4][64 * (entry % 4)];

                // Bit 0 of the AVPN is EA[23], which a 16 MB page leaves out
                assign avpn_equal = (avpn[54:1] == compare_avpn[54:1]) & ((avpn[0] == compare_avpn[0]) | large_page);
                assign entry_equal = valid & (page_size == compare_page_size) & avpn_equal;

                assign primary_entry = entry_equal & tag_primary[way] & ~secondary;
                assign secondary_entry = entry_equal & tag_secondary[way] & secondary;

                assign entry_match[8 * way + entry] = (primary_entry | secondary_entry) & ~lock;
                assign entry_primary_found[8 * way + entry] = entry_equal & ~secondary;
                assign entry_secondary_found[8 * way + entry] = entry_equal & secondary;
                assign entry_locked[8 * way + entry] = lock;
            end

            // First match of each hash in entry order, with its lock bit
            wire [7:0] primary_matched;
            wire [7:0] secondary_matched;
            wire [7:0] locked;

            assign primary_matched = entry_primary_found[8 * way + 7 : 8 * way];
            assign secondary_matched = entry_secondary_found[8 * way + 7 : 8 * way];
            assign locked = entry_locked[8 * way + 7 : 8 * way];

            assign way_primary_found[way] = |primary_matched;
            assign way_secondary_found[way] = |secondary_matched;
            assign way_primary_first_locked[way] = |(primary_matched & ~(primary_matched - 8'd1) & locked);
            assign way_secondary_first_locked[way] = |(secondary_matched & ~(secondary_matched - 8'd1) & locked);
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Stage 6 match register
    // ------------------------------------------------------------------------------

    reg [15:0] select_match;
    reg [1:0]  select_tag_primary;
    reg [1:0]  select_tag_secondary;
    reg [1:0]  select_primary_found;
    reg [1:0]  select_secondary_found;
    reg [1:0]  select_primary_first_locked;
    reg [1:0]  select_secondary_first_locked;
    reg [5:0]  select_set;

    // Macro outputs are unknown after a cycle without a read, so every
    // compare result is cleared unless stage 5 holds a lookup.
    always @(posedge clock[2]) begin
        if (reset | ~compare_valid) begin
            select_match <= 16'd0;
            select_tag_primary <= 2'b00;
            select_tag_secondary <= 2'b00;
            select_primary_found <= 2'b00;
            select_secondary_found <= 2'b00;
            select_primary_first_locked <= 2'b00;
            select_secondary_first_locked <= 2'b00;
        end else begin
            select_match <= entry_match;
            select_tag_primary <= tag_primary;
            select_tag_secondary <= tag_secondary;
            select_primary_found <= way_primary_found;
            select_secondary_found <= way_secondary_found;
            select_primary_first_locked <= way_primary_first_locked;
            select_secondary_first_locked <= way_secondary_first_locked;
        end
    end

    always @(posedge clock[2]) begin
        select_set <= compare_set;
    end

    // ------------------------------------------------------------------------------
    // Stage 6 entry select
    // ------------------------------------------------------------------------------

    wire [7:0] primary_match;
    wire [7:0] secondary_match;
    wire       primary_found;
    wire       secondary_found;
    wire       primary_first_locked;
    wire       secondary_first_locked;
    wire       primary_hit;
    wire       secondary_hit;
    wire [6:0] chosen_match;
    wire       chosen_way;
    wire [2:0] chosen_entry;

    assign primary_match = (select_match[7:0] & {8{select_tag_primary[0]}}) | (select_match[15:8] & {8{select_tag_primary[1]}});
    assign secondary_match = (select_match[7:0] & {8{select_tag_secondary[0]}}) | (select_match[15:8] & {8{select_tag_secondary[1]}});

    assign primary_found = |(select_primary_found & select_tag_primary);
    assign secondary_found = |(select_secondary_found & select_tag_secondary);
    assign primary_first_locked = |(select_primary_first_locked & select_tag_primary);
    assign secondary_first_locked = |(select_secondary_first_locked & select_tag_secondary);

    // The first match decides, primary entries before secondary ones. A
    // locked first match is no hit even when a later entry matches
    // unlocked, and an unlocked first match is also the lowest unlocked one.
    assign primary_hit = primary_found & ~primary_first_locked;
    assign secondary_hit = ~primary_found & secondary_found & ~secondary_first_locked;

    assign chosen_match = primary_found ? primary_match[6:0] : secondary_match[6:0];
    assign chosen_way = primary_found ? select_tag_primary[1] : select_tag_secondary[1];

    // Lowest entry wins
    assign chosen_entry[2] = ~(|chosen_match[3:0]);
    assign chosen_entry[1] = ~(|chosen_match[1:0]) & ((|chosen_match[3:2]) | ~(|chosen_match[5:4]));
    assign chosen_entry[0] = ~chosen_match[0] & (chosen_match[1] | (~chosen_match[2] & (chosen_match[3] | (~chosen_match[4] & (chosen_match[5] | ~chosen_match[6])))));

    assign select_hit = primary_hit | secondary_hit;
    assign select_primary_cached = |select_tag_primary;
    assign select_secondary_cached = |select_tag_secondary;
    assign select_primary_locked = primary_found & primary_first_locked;
    assign select_secondary_locked = ~primary_found & secondary_found & secondary_first_locked;
    assign second_free = ~select_hit;

    // ------------------------------------------------------------------------------
    // Second-doubleword macros
    // ------------------------------------------------------------------------------

    // Macro m holds entries m and m + 4 of both ways, so a group's second
    // doublewords are written in two cycles over all four macros.
    wire [63:0] second_read_data [0:3];
    wire [63:0] second_write_data [0:3];
    wire [3:0]  second_enable;
    wire [7:0]  second_address;

    assign second_address = second_write ? {fill_set, fill_way, second_half} : {select_set, chosen_way, chosen_entry[2]};

    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : second_macro
            assign second_enable[macro] = (select_hit & (chosen_entry[1:0] == macro)) | second_write;
            assign second_write_data[macro] = second_half ? fill_data[128 * (macro + 4) + 127 : 128 * (macro + 4) + 64] : fill_data[128 * macro + 127 : 128 * macro + 64];
        end
    endgenerate

    sram_256x64 u_second_0 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (second_enable[0]),
        .write_enable (second_write),
        .address      (second_address),
        .write_data   (second_write_data[0]),
        .read_data    (second_read_data[0]),
        .bist_select  (bist_second_select),
        .bist_enable  (bist_second_enable),
        .bist_write   (bist_second_write),
        .bist_address (bist_second_address),
        .bist_data    (bist_second_data),
        .bist_expect  (bist_second_expect),
        .bist_compare (bist_second_compare),
        .bist_clear   (bist_second_clear),
        .bist_fail    (bist_second_fail[0])
    );

    sram_256x64 u_second_1 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (second_enable[1]),
        .write_enable (second_write),
        .address      (second_address),
        .write_data   (second_write_data[1]),
        .read_data    (second_read_data[1]),
        .bist_select  (bist_second_select),
        .bist_enable  (bist_second_enable),
        .bist_write   (bist_second_write),
        .bist_address (bist_second_address),
        .bist_data    (bist_second_data),
        .bist_expect  (bist_second_expect),
        .bist_compare (bist_second_compare),
        .bist_clear   (bist_second_clear),
        .bist_fail    (bist_second_fail[1])
    );

    sram_256x64 u_second_2 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (second_enable[2]),
        .write_enable (second_write),
        .address      (second_address),
        .write_data   (second_write_data[2]),
        .read_data    (second_read_data[2]),
        .bist_select  (bist_second_select),
        .bist_enable  (bist_second_enable),
        .bist_write   (bist_second_write),
        .bist_address (bist_second_address),
        .bist_data    (bist_second_data),
        .bist_expect  (bist_second_expect),
        .bist_compare (bist_second_compare),
        .bist_clear   (bist_second_clear),
        .bist_fail    (bist_second_fail[2])
    );

    sram_256x64 u_second_3 (
        .clock        (clock[0]),
        .reset        (reset),
        .chip_enable  (second_enable[3]),
        .write_enable (second_write),
        .address      (second_address),
        .write_data   (second_write_data[3]),
        .read_data    (second_read_data[3]),
        .bist_select  (bist_second_select),
        .bist_enable  (bist_second_enable),
        .bist_write   (bist_second_write),
        .bist_address (bist_second_address),
        .bist_data    (bist_second_data),
        .bist_expect  (bist_second_expect),
        .bist_compare (bist_second_compare),
        .bist_clear   (bist_second_clear),
        .bist_fail    (bist_second_fail[3])
    );

    // ------------------------------------------------------------------------------
    // Stage 7 read data select
    // ------------------------------------------------------------------------------

    reg [1:0] response_macro;

    always @(posedge clock[3]) begin
        response_macro <= chosen_entry[1:0];
    end

    assign second_data = second_read_data[response_macro][61:0];

    // ------------------------------------------------------------------------------
    // Victim choice, the cycle after a victim read
    // ------------------------------------------------------------------------------

    wire [63:0] least_recent;
    wire        holding_0;
    wire        holding_1;

    assign holding_0 = tag_read_data[0][27] & (tag_read_data[0][26:0] == fill_tag);
    assign holding_1 = tag_read_data[1][27] & (tag_read_data[1][26:0] == fill_tag);

    assign victim_way = holding_0 ? 1'b0 : (holding_1 ? 1'b1 : (~tag_read_data[0][27] ? 1'b0 : (~tag_read_data[1][27] ? 1'b1 : least_recent[fill_set])));

    // ------------------------------------------------------------------------------
    // Least-recently-used way per set
    // ------------------------------------------------------------------------------

    generate
        for (set = 0; set < 64; set = set + 1) begin : recent
            reg  older_way;
            wire fill_here;
            wire hit_here;

            assign fill_here = fill_write & (fill_set == set);
            assign hit_here = select_hit & (select_set == set);

            always @(posedge clock[set % 4]) begin
                if (reset) begin
                    older_way <= 1'b0;
                end else if (fill_here) begin
                    older_way <= ~fill_way;
                end else if (hit_here) begin
                    older_way <= ~chosen_way;
                end
            end

            assign least_recent[set] = older_way;
        end
    endgenerate

endmodule
