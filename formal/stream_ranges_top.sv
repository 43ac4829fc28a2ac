// =============================================================================
// stream_ranges_top.sv : single-clock frame of the stream range proof
// =============================================================================

module stream_ranges_top #(
    parameter STREAMS = 8
) (
    input  wire          clock,
    input  wire          reset,
    input  wire          config_prefetch_enable,
    input  wire [51:19]  config_table_base,
    input  wire [5:0]    config_table_size,
    input  wire          trigger_valid,
    input  wire          trigger_kind,
    input  wire [49:0]   trigger_vsid,
    input  wire [15:0]   trigger_page_index,
    input  wire [1:0]    trigger_page_size,
    input  wire          flush,
    input  wire          prefetch_request_ready
);

    // Functional mode: every group clock is the core clock and scan is off
    stream_predictor #(
        .STREAMS (STREAMS)
    ) u_stream_predictor (
        .clock                            ({4{clock}}),
        .reset                            (reset),
        .test_enable                      (1'b0),
        .config_prefetch_enable           (config_prefetch_enable),
        .config_table_base                (config_table_base),
        .config_table_size                (config_table_size),
        .trigger_valid                    (trigger_valid),
        .trigger_kind                     (trigger_kind),
        .trigger_vsid                     (trigger_vsid),
        .trigger_page_index               (trigger_page_index),
        .trigger_page_size                (trigger_page_size),
        .flush                            (flush),
        .prefetch_request_valid           (),
        .prefetch_request_vsid            (),
        .prefetch_request_page_index      (),
        .prefetch_request_page_size       (),
        .prefetch_request_primary_group   (),
        .prefetch_request_secondary_group (),
        .prefetch_request_ready           (prefetch_request_ready),
        .busy                             ()
    );

endmodule

// The copied predictor clocks no register from a gate output
(* blackbox *)
module ICGx2_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
endmodule
