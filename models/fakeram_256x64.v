// =============================================================================
// fakeram_256x64.v : plain-write behavioural model of the fakeram_256x64 macro
// =============================================================================

module fakeram_256x64 (
    output reg  [63:0]    rd_out,
    input  wire [7:0]     addr_in,
    input  wire           we_in,
    input  wire [63:0]    wd_in,
    input  wire           clk,
    input  wire           ce_in
);

    reg [63:0] memory [0:255];

    integer word;

    // Defect injection for the BIST tests: +fakeram_stuck_bit=N holds read
    // data bit N, modulo the word width, at 1 in every instance.
    integer stuck_bit;
    reg     stuck_enable;
    wire [63:0] stuck_mask;

    initial begin
        stuck_enable = $value$plusargs("fakeram_stuck_bit=%d", stuck_bit);
    end

    assign stuck_mask = stuck_enable ? ({{(63){1'b0}}, 1'b1} << (stuck_bit % 64)) : {64{1'b0}};

    // A write replaces the word and returns its old contents, as the kit's
    // view does. Read data of a cycle without ce_in is unknown.
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= {64{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= memory[addr_in] | stuck_mask;
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            memory[addr_in] <= wd_in;
            rd_out          <= memory[addr_in] | stuck_mask;
        end else begin
            for (word = 0; word < 256; word = word + 1)
                memory[word] <= {64{1'bx}};
            rd_out <= {64{1'bx}};
        end
    end

endmodule
