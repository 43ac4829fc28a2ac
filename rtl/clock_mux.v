// =============================================================================
// clock_mux.v : static select between two clocks
// =============================================================================

module clock_mux (
    input  wire clock_0,
    input  wire clock_1,
    input  wire select,
    output wire clock_out
);

    wire select_low;

    // The kit has no clock mux, so an AND-OR gate is used. It is free of
    // glitches only because select changes while both clocks are stopped low.
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_low)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clock_1),
        .A2 (select),
        .B1 (clock_0),
        .B2 (select_low),
        .Y  (clock_out)
    );

endmodule
