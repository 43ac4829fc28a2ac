// =============================================================================
// synchronizer.v : two-flop synchronizer for one bit
// =============================================================================

module synchronizer (
    input  wire clock,
    input  wire data_in,
    output wire data_out
);

    reg sync_stage_1;
    reg sync_stage_2;

    always @(posedge clock) begin
        sync_stage_1 <= data_in;
        sync_stage_2 <= sync_stage_1;
    end

    assign data_out = sync_stage_2;

endmodule
