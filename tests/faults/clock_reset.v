// =============================================================================
// clock_reset.v : deliberate test bug, ungated divider group clocks
// =============================================================================

module clock_reset (
    input  wire       core_clk,
    input  wire       hclk,
    input  wire       test_clk,
    input  wire       test_mode,
    input  wire       scan_enable,
    input  wire       core_rst_n,
    input  wire       hresetn,
    output wire [3:0] core_clock,
    output wire [3:0] bus_clock,
    output wire       core_reset,
    output wire       bus_reset,
    output wire       core_reset_in_bus,
    output wire       bus_reset_in_core
);

    // -------------------------------------------------------------------------
    // Test clock divider
    // -------------------------------------------------------------------------

    reg  [1:0] divider_state;
    wire [3:0] group_clock;
    wire [3:0] test_group_clock;

    // The only asynchronous clear in the block. It holds the counter in its
    // first state while test_mode is low, so group 0 takes the first edge.
    always @(posedge test_clk or negedge test_mode) begin
        if (!test_mode)
            divider_state <= 2'b00;
        else
            divider_state <= {divider_state[0], ~divider_state[1]};
    end

    // Group clocks taken straight from the counter outputs and their
    // inverses. After whole periods groups 2 and 3 rest high.
    assign group_clock[0] = divider_state[0];
    assign group_clock[1] = divider_state[1];
    assign group_clock[2] = ~divider_state[0];
    assign group_clock[3] = ~divider_state[1];

    // -------------------------------------------------------------------------
    // Shift or capture select
    // -------------------------------------------------------------------------

    clock_mux u_test_mux_0 (
        .clock_0   (group_clock[0]),
        .clock_1   (group_clock[0]),
        .select    (scan_enable),
        .clock_out (test_group_clock[0])
    );

    clock_mux u_test_mux_1 (
        .clock_0   (group_clock[0]),
        .clock_1   (group_clock[1]),
        .select    (scan_enable),
        .clock_out (test_group_clock[1])
    );

    clock_mux u_test_mux_2 (
        .clock_0   (group_clock[0]),
        .clock_1   (group_clock[2]),
        .select    (scan_enable),
        .clock_out (test_group_clock[2])
    );

    clock_mux u_test_mux_3 (
        .clock_0   (group_clock[0]),
        .clock_1   (group_clock[3]),
        .select    (scan_enable),
        .clock_out (test_group_clock[3])
    );

    // -------------------------------------------------------------------------
    // Core domain clocks
    // -------------------------------------------------------------------------

    clock_mux u_core_mux_0 (
        .clock_0   (core_clk),
        .clock_1   (test_group_clock[0]),
        .select    (test_mode),
        .clock_out (core_clock[0])
    );

    clock_mux u_core_mux_1 (
        .clock_0   (core_clk),
        .clock_1   (test_group_clock[1]),
        .select    (test_mode),
        .clock_out (core_clock[1])
    );

    clock_mux u_core_mux_2 (
        .clock_0   (core_clk),
        .clock_1   (test_group_clock[2]),
        .select    (test_mode),
        .clock_out (core_clock[2])
    );

    clock_mux u_core_mux_3 (
        .clock_0   (core_clk),
        .clock_1   (test_group_clock[3]),
        .select    (test_mode),
        .clock_out (core_clock[3])
    );

    // -------------------------------------------------------------------------
    // Bus domain clocks
    // -------------------------------------------------------------------------

    clock_mux u_bus_mux_0 (
        .clock_0   (hclk),
        .clock_1   (test_group_clock[0]),
        .select    (test_mode),
        .clock_out (bus_clock[0])
    );

    clock_mux u_bus_mux_1 (
        .clock_0   (hclk),
        .clock_1   (test_group_clock[1]),
        .select    (test_mode),
        .clock_out (bus_clock[1])
    );

    clock_mux u_bus_mux_2 (
        .clock_0   (hclk),
        .clock_1   (test_group_clock[2]),
        .select    (test_mode),
        .clock_out (bus_clock[2])
    );

    clock_mux u_bus_mux_3 (
        .clock_0   (hclk),
        .clock_1   (test_group_clock[3]),
        .select    (test_mode),
        .clock_out (bus_clock[3])
    );

    // -------------------------------------------------------------------------
    // Reset synchronizers
    // -------------------------------------------------------------------------

    wire core_reset_release;
    wire bus_reset_release;
    wire core_reset_release_in_bus;
    wire bus_reset_release_in_core;

    synchronizer u_core_reset_sync (
        .clock    (core_clock[0]),
        .data_in  (core_rst_n),
        .data_out (core_reset_release)
    );

    synchronizer u_bus_reset_sync (
        .clock    (bus_clock[0]),
        .data_in  (hresetn),
        .data_out (bus_reset_release)
    );

    synchronizer u_core_reset_to_bus_sync (
        .clock    (bus_clock[0]),
        .data_in  (core_rst_n),
        .data_out (core_reset_release_in_bus)
    );

    synchronizer u_bus_reset_to_core_sync (
        .clock    (core_clock[0]),
        .data_in  (hresetn),
        .data_out (bus_reset_release_in_core)
    );

    assign core_reset        = ~core_reset_release;
    assign bus_reset         = ~bus_reset_release;
    assign core_reset_in_bus = ~core_reset_release_in_bus;
    assign bus_reset_in_core = ~bus_reset_release_in_core;

endmodule
