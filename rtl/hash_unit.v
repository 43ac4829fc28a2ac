// ==============================================================================
// hash_unit.v : page-table group hash, index and address
// ==============================================================================

module hash_unit (
    input  wire [32:0] vsid,
    input  wire [15:0] address,
    input  wire [1:0]  page_size,
    input  wire [5:0]  table_size,
    input  wire [51:19] table_base,
    output wire [15:0] page_index,
    output wire [32:0] primary_group,
    output wire [32:0] secondary_group,
    output wire [5:0]  set,
    output wire [26:0] primary_tag,
    output wire [26:0] secondary_tag,
    output wire [44:0] primary_address,
    output wire [44:0] secondary_address
);

    genvar bit_index;

    // ------------------------------------------------------------------------------
    // Page index
    // ------------------------------------------------------------------------------

    // The address input holds EA[27:12], not a page index, so that callers
    // need no page-size shift of their own.
    assign page_index = (page_size == 2'b00) ? address : ((page_size == 2'b01) ? {4'd0, address[15:4]} : ((page_size == 2'b10) ? {12'd0, address[15:12]} : 16'd0));

    // ------------------------------------------------------------------------------
    // Hash and table mask
    // ------------------------------------------------------------------------------

    wire [32:0] primary_hash;
    wire [32:0] size_mask;

    // Only VSID bits 32:0 can reach a group index of at most 33 bits
    assign primary_hash = vsid ^ {17'd0, page_index};

    generate
        for (bit_index = 0; bit_index < 33; bit_index = bit_index + 1) begin : mask
            if (bit_index < 12) begin : fixed
                assign size_mask[bit_index] = 1'b1;
            end else begin : sized
                assign size_mask[bit_index] = (table_size > bit_index);
            end
        end
    endgenerate

    assign primary_group = primary_hash & size_mask;
    assign secondary_group = ~primary_hash & size_mask;

    // ------------------------------------------------------------------------------
    // Set, tags and addresses
    // ------------------------------------------------------------------------------

    // Complementing both halves leaves the fold unchanged, so both groups share a set
    assign set = primary_group[5:0] ^ primary_group[11:6];

    assign primary_tag = primary_group[32:6];
    assign secondary_tag = secondary_group[32:6];

    generate
        for (bit_index = 0; bit_index < 45; bit_index = bit_index + 1) begin : group_address
            if (bit_index < 12) begin : low
                assign primary_address[bit_index] = primary_group[bit_index];
                assign secondary_address[bit_index] = secondary_group[bit_index];
            end else if (bit_index < 33) begin : middle
                assign primary_address[bit_index] = size_mask[bit_index] ? primary_group[bit_index] : table_base[bit_index + 7];
                assign secondary_address[bit_index] = size_mask[bit_index] ? secondary_group[bit_index] : table_base[bit_index + 7];
            end else begin : high
                assign primary_address[bit_index] = table_base[bit_index + 7];
                assign secondary_address[bit_index] = table_base[bit_index + 7];
            end
        end
    endgenerate

endmodule
