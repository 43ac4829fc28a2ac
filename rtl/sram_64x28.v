// =============================================================================
// sram_64x28.v : fakeram7_64x28 macro with BIST access and compare
// =============================================================================

module sram_64x28 (
    input  wire           clock,
    input  wire           reset,
    input  wire           chip_enable,
    input  wire           write_enable,
    input  wire [5:0]     address,
    input  wire [27:0]    write_data,
    output wire [27:0]    read_data,
    input  wire           bist_select,
    input  wire           bist_enable,
    input  wire           bist_write,
    input  wire [5:0]     bist_address,
    input  wire [27:0]    bist_data,
    input  wire [27:0]    bist_expect,
    input  wire           bist_compare,
    input  wire           bist_clear,
    output reg            bist_fail
);

    localparam SLICES = 2;

    // -------------------------------------------------------------------------
    // Macro port
    // -------------------------------------------------------------------------

    wire           macro_enable;
    wire           macro_write;
    wire [5:0]     macro_address;
    wire [27:0]    macro_write_data;
    wire [27:0]    macro_read_data;

    assign macro_enable     = bist_select ? bist_enable  : chip_enable;
    assign macro_write      = bist_select ? bist_write   : write_enable;
    assign macro_address    = bist_select ? bist_address : address;
    assign macro_write_data = bist_select ? bist_data    : write_data;

    fakeram7_64x28 u_macro (
        .clk     (clock),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (macro_read_data)
    );

    assign read_data = macro_read_data;

    // -------------------------------------------------------------------------
    // BIST compare
    // -------------------------------------------------------------------------

    // The compare is split over two cycles, because read data arrives late
    // in the cycle. Each 16-bit slice reports a mismatch first.
    wire [31:0] mismatch;
    reg  [SLICES-1:0] slice_mismatch;
    reg  [SLICES-1:0] slice_fail;

    integer slice;

    assign mismatch = {{4{1'b0}}, macro_read_data ^ bist_expect};

    always @(*) begin
        for (slice = 0; slice < SLICES; slice = slice + 1)
            slice_mismatch[slice] = |mismatch[slice * 16 +: 16];
    end

    always @(posedge clock) begin
        if (reset || bist_clear) begin
            slice_fail <= {SLICES{1'b0}};
            bist_fail  <= 1'b0;
        end else begin
            if (bist_compare)
                slice_fail <= slice_mismatch;
            else
                slice_fail <= {SLICES{1'b0}};
            bist_fail <= bist_fail | (|slice_fail);
        end
    end

endmodule
