// =============================================================================
// patch_logic.v : netlist patch of the lock-retry limit ECO
// =============================================================================

// Each input is a net of the release 1.0 netlist. Register outputs come from
// QN pins, so they enter inverted (suffix _n). The recoded state machines
// are one-hot, with IDLE in bit 0 of config_phase and of snapshot_phase and
// HIGH in bit 1 of snapshot_phase, as read from the 1.0 next-state logic.

module eco_patch (
    // Resets, from the reset synchronizers' QN pins
    input  wire        bus_reset,
    input  wire        core_reset_in_bus,
    input  wire        core_reset,
    input  wire        bus_reset_in_core,

    // Bus transfer registers
    input  wire        access_valid_n,
    input  wire        access_write_n,
    input  wire [9:0]  access_word_n,
    input  wire        access_lane_0_n,
    input  wire [7:4]  hwdata,

    // Read-data state machine
    input  wire        reset_taken_n,
    input  wire        reset_taken_earlier_n,
    input  wire        error_first_n,
    input  wire        size_wait_n,
    input  wire        count_wait_n,
    input  wire        read_wait_n,
    input  wire        snapshot_pending_n,
    input  wire        snapshot_high_n,
    input  wire [7:4]  hrdata_next_old,

    // Configuration handshake
    input  wire        config_idle_n,
    input  wire        config_acknowledge_seen_n,
    input  wire        config_request_seen_n,
    input  wire        config_acknowledge_n,

    // Limit registers
    input  wire [3:0]  retry_limit_n,
    input  wire [3:0]  hold_retry_limit_n,
    input  wire [3:0]  config_retry_limit_n,

    // Probe slots, eight of each
    input  wire [15:0] slot_count_low_n,
    input  wire [15:0] slot_count_high_n,
    input  wire [15:0] slot_next_old,

    output wire [3:0]  retry_limit_next,
    output wire [3:0]  hold_retry_limit_next,
    output wire [3:0]  config_retry_limit_next,
    output wire [7:4]  hrdata_next,
    output wire [31:0] slot_count_next,
    output wire [15:0] slot_view_n
);

    localparam [9:0] WORD_CONTROL = 10'h001;
    localparam [3:0] LIMIT_RESET  = 4'd3;

    wire [9:0] access_word;
    wire [3:0] retry_limit;
    wire [3:0] hold_retry_limit;
    wire [3:0] config_retry_limit;
    wire       control_word;

    assign access_word        = ~access_word_n;
    assign retry_limit        = ~retry_limit_n;
    assign hold_retry_limit   = ~hold_retry_limit_n;
    assign config_retry_limit = ~config_retry_limit_n;
    assign control_word       = (access_word == WORD_CONTROL);

    // -------------------------------------------------------------------------
    // Field register, hclk
    // -------------------------------------------------------------------------

    wire write_field;

    assign write_field      = ~access_valid_n & ~access_write_n & control_word & ~access_lane_0_n;
    assign retry_limit_next = bus_reset ? LIMIT_RESET : (write_field ? hwdata : retry_limit);

    // -------------------------------------------------------------------------
    // Read back
    // -------------------------------------------------------------------------

    // The read strobe of the read-data state machine, simplified under
    // access_word == CONTROL, which rules out a held size write, a count
    // read and a snapshot write
    wire reset_wait;
    wire snapshot_busy;
    wire read_control;

    assign reset_wait    = ~reset_taken_n | ~reset_taken_earlier_n;
    assign snapshot_busy = ~snapshot_pending_n | ~snapshot_high_n;
    assign read_control  = control_word & ~bus_reset &
                           (reset_wait ? access_write_n
                                       : (error_first_n & size_wait_n &
                                          (~count_wait_n ? ~snapshot_busy : ~read_wait_n)));
    assign hrdata_next   = hrdata_next_old | ({4{read_control}} & retry_limit);

    // -------------------------------------------------------------------------
    // Held word, hclk
    // -------------------------------------------------------------------------

    wire config_load;

    assign config_load           = ~config_idle_n & config_acknowledge_seen_n & ~bus_reset & ~core_reset_in_bus;
    assign hold_retry_limit_next = config_load ? retry_limit : hold_retry_limit;

    // -------------------------------------------------------------------------
    // Core-domain copy
    // -------------------------------------------------------------------------

    wire core_clear;
    wire config_capture;

    assign core_clear              = core_reset | bus_reset_in_core;
    assign config_capture          = ~config_request_seen_n & config_acknowledge_n & ~core_clear;
    assign config_retry_limit_next = core_clear ? LIMIT_RESET : (config_capture ? hold_retry_limit : config_retry_limit);

    // -------------------------------------------------------------------------
    // Probe-slot counts
    // -------------------------------------------------------------------------

    // The 1.0 slot logic reads its 2-bit count as v = {exhausted, 1}, so
    // that its re-read test v != 3 is the new count < limit. slot_view_n
    // drives the loads of the old count's QN pins. The old next count at v
    // is x1 for a hold, 10 for a re-read and 00 for a clear.
    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : count
            wire [3:0] value;
            wire [1:0] next_old;
            wire       may_retry;

            assign value     = ~{slot_count_high_n[2*slot +: 2], slot_count_low_n[2*slot +: 2]};
            assign next_old  = slot_next_old[2*slot +: 2];
            assign may_retry = (value < config_retry_limit);

            assign slot_view_n[2*slot]          = 1'b0;
            assign slot_view_n[2*slot+1]        = may_retry;
            assign slot_count_next[4*slot +: 4] = next_old[0] ? value : (next_old[1] ? value + 4'd1 : 4'd0);
        end
    endgenerate

endmodule
