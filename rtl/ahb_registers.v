// =============================================================================
// ahb_registers.v : AHB-Lite register slave and its clock crossings
// =============================================================================

module ahb_registers (
    input  wire [3:0]   bus_clock,
    input  wire         bus_reset,
    input  wire         core_reset_in_bus,
    input  wire [3:0]   core_clock,
    input  wire         core_reset,
    input  wire         bus_reset_in_core,
    input  wire         scan_enable,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output reg  [31:0]  hrdata,
    output reg          hreadyout,
    output reg          hresp,
    output reg          config_valid,
    output reg          config_lookup_enable,
    output reg          config_prefetch_enable,
    output wire [51:19] config_table_base,
    output reg  [5:0]   config_table_size,
    output reg  [3:0]   config_retry_limit,
    output reg          config_changed,
    input  wire         count_accepted,
    input  wire         count_group_hit,
    input  wire         count_prefetch_hit,
    input  wire         count_segment_miss,
    input  wire         count_not_found,
    input  wire         count_retry,
    input  wire         count_invalidation,
    input  wire         count_l2_read,
    output reg          bist_start,
    output wire [31:0]  bist_seed,
    input  wire         bist_finished,
    input  wire [11:0]  bist_result
);

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    localparam [9:0] WORD_ID               = 10'h000;
    localparam [9:0] WORD_CONTROL          = 10'h001;
    localparam [9:0] WORD_TABLE_BASE_LOW   = 10'h002;
    localparam [9:0] WORD_TABLE_BASE_HIGH  = 10'h003;
    localparam [9:0] WORD_TABLE_SIZE       = 10'h004;
    localparam [9:0] WORD_STATUS           = 10'h005;
    localparam [9:0] WORD_BIST_CONTROL     = 10'h006;
    localparam [9:0] WORD_BIST_SEED        = 10'h007;
    localparam [9:0] WORD_BIST_RESULT      = 10'h008;
    localparam [9:0] WORD_COUNTER_SNAPSHOT = 10'h009;
    localparam [9:0] WORD_COUNT_FIRST      = 10'h00A;
    localparam [9:0] WORD_COUNT_LAST       = 10'h011;

    localparam [31:0] IDENTIFIER   = 32'h4D48_5054;
    localparam [5:0]  SIZE_RESET   = 6'd12;
    localparam [5:0]  SIZE_MINIMUM = 6'd12;
    localparam [5:0]  SIZE_MAXIMUM = 6'd33;
    localparam [3:0]  LIMIT_RESET  = 4'd3;

    localparam [1:0] TRANS_NONSEQ = 2'b10;
    localparam [1:0] TRANS_SEQ    = 2'b11;

    localparam [1:0] PHASE_IDLE  = 2'd0;
    localparam [1:0] PHASE_RAISE = 2'd1;
    localparam [1:0] PHASE_HIGH  = 2'd2;
    localparam [1:0] PHASE_LOW   = 2'd3;

    // -------------------------------------------------------------------------
    // Core domain ends seen from the bus domain
    // -------------------------------------------------------------------------

    reg         config_acknowledge;
    reg         snapshot_acknowledge;
    reg         bist_acknowledge;
    reg  [11:0] bist_result_hold;
    reg         bist_abandoned_hold;

    // =========================================================================
    // Bus domain
    // =========================================================================

    wire bus_clear;

    assign bus_clear = bus_reset | core_reset_in_bus;

    // -------------------------------------------------------------------------
    // Address phase
    // -------------------------------------------------------------------------

    wire       transfer_take;
    wire       take_size_write;
    wire       take_count_read;
    wire       snapshot_busy;
    reg  [3:0] take_lanes;

    assign transfer_take   = hsel & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ)) & hready;
    assign take_size_write = transfer_take & hwrite & (haddr[11:2] == WORD_TABLE_SIZE);
    assign take_count_read = transfer_take & ~hwrite & (haddr[11:2] >= WORD_COUNT_FIRST) & (haddr[11:2] <= WORD_COUNT_LAST);

    always @(*) begin
        case (hsize)
            3'd0:    take_lanes = 4'b0001 << haddr[1:0];
            3'd1:    take_lanes = haddr[1] ? 4'b1100 : 4'b0011;
            default: take_lanes = 4'b1111;
        endcase
    end

    // -------------------------------------------------------------------------
    // Data phase and response
    // -------------------------------------------------------------------------

    // A TABLE_SIZE write takes one wait state. Its check depends on hwdata,
    // which arrives too late in the data phase to reach hreadyout in the
    // same cycle. A COUNT read waits while a snapshot is being copied.
    // Every read takes one wait state, in which its data is taken into the
    // hrdata register: in scan shift a combinational hrdata was reached from
    // registers of all four shift groups and could meet no single group's
    // strobe (-3.4 ns in runs 007 and 008). Every other transfer outside
    // reset has no wait state.
    reg        access_valid;
    reg        access_write;
    reg  [9:0] access_word;
    reg  [3:0] access_lanes;
    reg        size_wait;
    reg        count_wait;
    reg        read_wait;
    reg        error_first;
    reg        reset_taken;
    reg        reset_taken_earlier;

    reg        access_valid_next;
    reg        size_wait_next;
    reg        count_wait_next;
    reg        read_wait_next;
    reg        read_done_next;
    reg        error_first_next;
    reg        reset_taken_next;
    reg        reset_taken_earlier_next;

    wire        held_size_write;
    wire        held_count_read;
    wire        reset_wait;

    wire [31:0] lane_mask;
    wire [31:0] merged_data;
    wire        size_allowed;
    reg  [31:0] register_value;

    assign lane_mask    = {{8{access_lanes[3]}}, {8{access_lanes[2]}}, {8{access_lanes[1]}}, {8{access_lanes[0]}}};
    assign merged_data  = (register_value & ~lane_mask) | (hwdata & lane_mask);
    assign size_allowed = (merged_data[5:0] >= SIZE_MINIMUM) && (merged_data[5:0] <= SIZE_MAXIMUM);

    assign held_size_write = access_write & (access_word == WORD_TABLE_SIZE);
    assign held_count_read = ~access_write & (access_word >= WORD_COUNT_FIRST) & (access_word <= WORD_COUNT_LAST);

    // A transfer taken in the last two cycles of the internal reset, after
    // hresetn has risen, waits and is then started as if taken anew. Its
    // mark is a two-step shift rather than a held bit, so that it is known
    // two cycles into any reset without a reset term of its own.
    assign reset_wait = reset_taken | reset_taken_earlier;

    always @(*) begin
        access_valid_next        = 1'b0;
        size_wait_next           = 1'b0;
        count_wait_next          = 1'b0;
        read_wait_next           = 1'b0;
        read_done_next           = 1'b0;
        error_first_next         = 1'b0;
        reset_taken_next         = 1'b0;
        reset_taken_earlier_next = 1'b0;

        // read_done_next marks the last cycle before a read's data phase
        // ends: the read data are taken into hrdata at its edge.
        if (bus_reset) begin
            reset_taken_next         = transfer_take;
            reset_taken_earlier_next = reset_taken;
        end else if (reset_wait) begin
            access_valid_next = ~held_size_write & ~(held_count_read & snapshot_busy);
            read_done_next    = access_valid_next & ~access_write;
            size_wait_next    = held_size_write;
            count_wait_next   = held_count_read & snapshot_busy;
        end else if (error_first) begin
            error_first_next = 1'b0;
        end else if (size_wait) begin
            error_first_next = ~size_allowed;
        end else if (count_wait) begin
            count_wait_next   = snapshot_busy;
            access_valid_next = ~snapshot_busy;
            read_done_next    = ~snapshot_busy;
        end else if (read_wait) begin
            access_valid_next = 1'b1;
            read_done_next    = 1'b1;
        end else begin
            access_valid_next = transfer_take & hwrite & ~take_size_write;
            read_wait_next    = transfer_take & ~hwrite & ~(take_count_read & snapshot_busy);
            size_wait_next    = take_size_write;
            count_wait_next   = take_count_read & snapshot_busy;
        end
    end

    always @(posedge bus_clock[0]) begin
        access_valid        <= access_valid_next;
        size_wait           <= size_wait_next;
        count_wait          <= count_wait_next;
        read_wait           <= read_wait_next;
        error_first         <= error_first_next;
        reset_taken         <= reset_taken_next;
        reset_taken_earlier <= reset_taken_earlier_next;
        hreadyout           <= ~(size_wait_next | count_wait_next | read_wait_next | error_first_next | reset_taken_next | reset_taken_earlier_next);
        hresp               <= error_first_next | error_first;
    end

    always @(posedge bus_clock[0]) begin
        if (transfer_take) begin
            access_write <= hwrite;
            access_word  <= haddr[11:2];
            access_lanes <= take_lanes;
        end
    end

    // -------------------------------------------------------------------------
    // Register writes
    // -------------------------------------------------------------------------

    wire write_now;
    wire write_control;
    wire write_base_low;
    wire write_base_high;
    wire write_size;
    wire write_bist_control;
    wire write_bist_seed;
    wire write_snapshot;
    wire write_configuration;
    wire write_table;

    reg         lookup_enable;
    reg         prefetch_enable;
    reg  [3:0]  retry_limit;
    reg  [51:19] table_base;
    reg  [5:0]  table_size;
    reg  [15:0] seed_low;
    reg  [15:0] seed_high;

    assign write_now           = access_valid & access_write;
    assign write_control       = write_now & (access_word == WORD_CONTROL);
    assign write_base_low      = write_now & (access_word == WORD_TABLE_BASE_LOW);
    assign write_base_high     = write_now & (access_word == WORD_TABLE_BASE_HIGH);
    assign write_size          = size_wait & size_allowed & ~bus_reset;
    assign write_bist_control  = write_now & (access_word == WORD_BIST_CONTROL);
    assign write_bist_seed     = write_now & (access_word == WORD_BIST_SEED);
    assign write_snapshot      = write_now & (access_word == WORD_COUNTER_SNAPSHOT);
    assign write_configuration = write_control | write_base_low | write_base_high | write_size;

    // Base and size writes that change the value mark the table as moved
    assign write_table = (write_base_low & (merged_data[31:19] != table_base[31:19]))
                       | (write_base_high & (merged_data[19:0] != table_base[51:32]))
                       | (write_size & (merged_data[5:0] != table_size));

    // The retry limit is written from hwdata and read back outside
    // register_value, so that the byte-lane merge of every other register
    // stays the function that release 1.0 has.
    always @(posedge bus_clock[0]) begin
        if (bus_reset) begin
            lookup_enable   <= 1'b0;
            prefetch_enable <= 1'b0;
            retry_limit     <= LIMIT_RESET;
            table_size      <= SIZE_RESET;
        end else begin
            if (write_control) begin
                lookup_enable   <= merged_data[0];
                prefetch_enable <= merged_data[1];
            end
            if (write_control & access_lanes[0])
                retry_limit <= hwdata[7:4];
            if (write_size)
                table_size <= merged_data[5:0];
        end
    end

    always @(posedge bus_clock[1]) begin
        if (bus_reset) begin
            table_base <= 33'd0;
        end else begin
            if (write_base_low)
                table_base[31:19] <= merged_data[31:19];
            if (write_base_high)
                table_base[51:32] <= merged_data[19:0];
        end
    end

    always @(posedge bus_clock[2]) begin
        if (bus_reset)
            seed_low <= 16'd0;
        else if (write_bist_seed)
            seed_low <= merged_data[15:0];
    end

    always @(posedge bus_clock[3]) begin
        if (bus_reset)
            seed_high <= 16'd0;
        else if (write_bist_seed)
            seed_high <= merged_data[31:16];
    end

    // -------------------------------------------------------------------------
    // Configuration sender
    // -------------------------------------------------------------------------

    // The held words change only between handshakes and have no reset, so a
    // reset can never change them under a capture in the core domain.
    reg  [1:0]   config_phase;
    reg          config_request;
    reg          config_written;
    reg          table_written;
    reg          config_in_effect;
    reg          hold_lookup_enable;
    reg          hold_prefetch_enable;
    reg  [3:0]   hold_retry_limit;
    reg  [5:0]   hold_table_size;
    reg          hold_table_changed;
    reg  [51:19] hold_table_base;
    wire         config_acknowledge_seen;
    wire         config_load;
    wire         config_delivered;

    assign config_load      = (config_phase == PHASE_IDLE) & ~config_acknowledge_seen & ~bus_clear;
    assign config_delivered = (config_phase == PHASE_HIGH) & config_acknowledge_seen;

    always @(posedge bus_clock[0]) begin
        if (bus_clear) begin
            config_phase     <= PHASE_IDLE;
            config_request   <= 1'b0;
            config_in_effect <= 1'b0;
        end else begin
            case (config_phase)
                PHASE_IDLE: begin
                    if (!config_acknowledge_seen)
                        config_phase <= PHASE_RAISE;
                end
                PHASE_RAISE: begin
                    config_phase   <= PHASE_HIGH;
                    config_request <= 1'b1;
                end
                PHASE_HIGH: begin
                    if (config_acknowledge_seen) begin
                        config_phase   <= PHASE_LOW;
                        config_request <= 1'b0;
                    end
                end
                default: begin
                    if (!config_acknowledge_seen)
                        config_phase <= PHASE_IDLE;
                end
            endcase
            if (write_configuration)
                config_in_effect <= 1'b0;
            else if (config_delivered && !config_written)
                config_in_effect <= 1'b1;
        end
    end

    always @(posedge bus_clock[0]) begin
        if (bus_reset) begin
            config_written <= 1'b0;
            table_written  <= 1'b0;
        end else begin
            if (write_configuration)
                config_written <= 1'b1;
            else if (config_load)
                config_written <= 1'b0;
            if (write_table)
                table_written <= 1'b1;
            else if (config_load)
                table_written <= 1'b0;
        end
    end

    always @(posedge bus_clock[1]) begin
        if (config_load) begin
            hold_lookup_enable   <= lookup_enable;
            hold_prefetch_enable <= prefetch_enable;
            hold_retry_limit     <= retry_limit;
            hold_table_size      <= table_size;
            hold_table_changed   <= table_written;
        end
    end

    always @(posedge bus_clock[2]) begin
        if (config_load)
            hold_table_base <= table_base;
    end

    synchronizer u_config_acknowledge_sync (
        .clock    (bus_clock[0]),
        .data_in  (config_acknowledge),
        .data_out (config_acknowledge_seen)
    );

    // -------------------------------------------------------------------------
    // Counter snapshot requester
    // -------------------------------------------------------------------------

    reg  [1:0] snapshot_phase;
    reg        snapshot_pending;
    reg        snapshot_request;
    wire       snapshot_acknowledge_seen;
    wire       snapshot_copy;

    assign snapshot_copy = (snapshot_phase == PHASE_HIGH) & snapshot_acknowledge_seen & ~bus_clear;
    assign snapshot_busy = snapshot_pending | (snapshot_phase == PHASE_HIGH) | write_snapshot;

    always @(posedge bus_clock[0]) begin
        if (bus_clear) begin
            snapshot_phase   <= PHASE_IDLE;
            snapshot_pending <= 1'b0;
            snapshot_request <= 1'b0;
        end else begin
            case (snapshot_phase)
                PHASE_IDLE: begin
                    if (snapshot_pending && !snapshot_acknowledge_seen) begin
                        snapshot_phase   <= PHASE_HIGH;
                        snapshot_request <= 1'b1;
                    end
                end
                PHASE_HIGH: begin
                    if (snapshot_acknowledge_seen) begin
                        snapshot_phase   <= PHASE_LOW;
                        snapshot_request <= 1'b0;
                    end
                end
                default: begin
                    if (!snapshot_acknowledge_seen)
                        snapshot_phase <= PHASE_IDLE;
                end
            endcase
            if (write_snapshot)
                snapshot_pending <= 1'b1;
            else if (snapshot_phase == PHASE_IDLE && !snapshot_acknowledge_seen)
                snapshot_pending <= 1'b0;
        end
    end

    synchronizer u_snapshot_acknowledge_sync (
        .clock    (bus_clock[0]),
        .data_in  (snapshot_acknowledge),
        .data_out (snapshot_acknowledge_seen)
    );

    // -------------------------------------------------------------------------
    // BIST requester
    // -------------------------------------------------------------------------

    reg  [1:0]  bist_phase;
    reg         bist_pending;
    reg         bist_request;
    reg         bist_done_flag;
    reg         bist_fail_flag;
    reg  [11:0] bist_failing_macros;
    reg  [31:0] hold_seed;
    wire        bist_acknowledge_seen;
    wire        bist_idle;
    wire        bist_busy;
    wire        bist_accept;
    wire        bist_load;
    wire        bist_report;

    assign bist_idle   = (bist_phase == PHASE_IDLE) & ~bist_pending;
    assign bist_busy   = ~bist_idle;
    assign bist_accept = write_bist_control & merged_data[0] & bist_idle;
    assign bist_load   = (bist_phase == PHASE_IDLE) & bist_pending & ~bist_acknowledge_seen & ~bus_clear;
    assign bist_report = (bist_phase == PHASE_HIGH) & bist_acknowledge_seen & ~bist_abandoned_hold & ~bus_clear;

    always @(posedge bus_clock[0]) begin
        if (bus_clear) begin
            bist_phase   <= PHASE_IDLE;
            bist_pending <= 1'b0;
            bist_request <= 1'b0;
        end else begin
            case (bist_phase)
                PHASE_IDLE: begin
                    if (bist_load) begin
                        bist_phase   <= PHASE_RAISE;
                        bist_pending <= 1'b0;
                    end else if (bist_accept) begin
                        bist_pending <= 1'b1;
                    end
                end
                PHASE_RAISE: begin
                    bist_phase   <= PHASE_HIGH;
                    bist_request <= 1'b1;
                end
                PHASE_HIGH: begin
                    if (bist_acknowledge_seen) begin
                        bist_phase   <= PHASE_LOW;
                        bist_request <= 1'b0;
                    end
                end
                default: begin
                    if (!bist_acknowledge_seen)
                        bist_phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    always @(posedge bus_clock[0]) begin
        if (bus_reset) begin
            bist_done_flag <= 1'b0;
            bist_fail_flag <= 1'b0;
        end else if (bist_accept) begin
            bist_done_flag <= 1'b0;
            bist_fail_flag <= 1'b0;
        end else if (bist_report) begin
            bist_done_flag <= 1'b1;
            bist_fail_flag <= |bist_result_hold;
        end
    end

    always @(posedge bus_clock[1]) begin
        if (bus_reset)
            bist_failing_macros <= 12'd0;
        else if (bist_report)
            bist_failing_macros <= bist_result_hold;
    end

    always @(posedge bus_clock[3]) begin
        if (bist_load)
            hold_seed <= {seed_high, seed_low};
    end

    synchronizer u_bist_acknowledge_sync (
        .clock    (bus_clock[0]),
        .data_in  (bist_acknowledge),
        .data_out (bist_acknowledge_seen)
    );

    // -------------------------------------------------------------------------
    // Counter read registers
    // -------------------------------------------------------------------------

    wire [3:0]   count_clock;
    wire [255:0] count_read;
    wire         count_load;

    // The gates also open in reset, so that the read registers are cleared
    assign count_load = snapshot_copy | bus_reset;

    clock_gate u_count_gate_0 (
        .clock       (bus_clock[0]),
        .enable      (count_load),
        .test_enable (scan_enable),
        .gated_clock (count_clock[0])
    );

    clock_gate u_count_gate_1 (
        .clock       (bus_clock[1]),
        .enable      (count_load),
        .test_enable (scan_enable),
        .gated_clock (count_clock[1])
    );

    clock_gate u_count_gate_2 (
        .clock       (bus_clock[2]),
        .enable      (count_load),
        .test_enable (scan_enable),
        .gated_clock (count_clock[2])
    );

    clock_gate u_count_gate_3 (
        .clock       (bus_clock[3]),
        .enable      (count_load),
        .test_enable (scan_enable),
        .gated_clock (count_clock[3])
    );

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    wire [2:0]  count_select;
    wire [31:0] control_field;

    assign count_select  = access_word[2:0] - WORD_COUNT_FIRST[2:0];
    assign control_field = (access_word == WORD_CONTROL) ? {24'd0, retry_limit, 4'd0} : 32'd0;

    always @(*) begin
        case (access_word)
            WORD_ID:              register_value = IDENTIFIER;
            WORD_CONTROL:         register_value = {30'd0, prefetch_enable, lookup_enable};
            WORD_TABLE_BASE_LOW:  register_value = {table_base[31:19], 19'd0};
            WORD_TABLE_BASE_HIGH: register_value = {12'd0, table_base[51:32]};
            WORD_TABLE_SIZE:      register_value = {26'd0, table_size};
            WORD_STATUS:          register_value = {27'd0, core_reset_in_bus, bist_fail_flag, bist_done_flag, bist_busy, config_in_effect};
            WORD_BIST_CONTROL:    register_value = {31'd0, bist_pending | bist_request | (bist_phase == PHASE_RAISE)};
            WORD_BIST_SEED:       register_value = {seed_high, seed_low};
            WORD_BIST_RESULT:     register_value = {20'd0, bist_failing_macros};
            default:              register_value = 32'd0;
        endcase
        if (access_word >= WORD_COUNT_FIRST && access_word <= WORD_COUNT_LAST)
            register_value = count_read[32 * count_select +: 32];
    end

    // The read data register is on bus_clock[0], so that in scan shift every
    // hrdata bit is launched by group 0 alone and is timed against its strobe.
    always @(posedge bus_clock[0]) begin
        if (read_done_next)
            hrdata <= register_value | control_field;
        else
            hrdata <= 32'd0;
    end

    // =========================================================================
    // Core domain
    // =========================================================================

    wire core_clear;

    assign core_clear = core_reset | bus_reset_in_core;

    // -------------------------------------------------------------------------
    // Configuration receiver
    // -------------------------------------------------------------------------

    // A request still high after a reset is answered again. The held words
    // stay unchanged until the acknowledge has been seen low, so this is safe
    // and no handshake can be left waiting.
    reg  [51:27] config_base_high;
    reg  [26:19] config_base_low;
    wire         config_request_seen;
    wire         config_capture;

    assign config_capture    = config_request_seen & ~config_acknowledge & ~core_clear;
    assign config_table_base = {config_base_high, config_base_low};

    always @(posedge core_clock[0]) begin
        if (core_clear) begin
            config_acknowledge     <= 1'b0;
            config_valid           <= 1'b0;
            config_changed         <= 1'b0;
            config_lookup_enable   <= 1'b0;
            config_prefetch_enable <= 1'b0;
            config_retry_limit     <= LIMIT_RESET;
            config_table_size      <= SIZE_RESET;
        end else begin
            if (!config_request_seen)
                config_acknowledge <= 1'b0;
            else if (config_capture)
                config_acknowledge <= 1'b1;
            config_changed <= config_capture & (hold_table_changed | ~config_valid);
            if (config_capture) begin
                config_valid           <= 1'b1;
                config_lookup_enable   <= hold_lookup_enable;
                config_prefetch_enable <= hold_prefetch_enable;
                config_retry_limit     <= hold_retry_limit;
                config_table_size      <= hold_table_size;
            end
        end
    end

    always @(posedge core_clock[1]) begin
        if (core_clear)
            config_base_high <= 25'd0;
        else if (config_capture)
            config_base_high <= hold_table_base[51:27];
    end

    always @(posedge core_clock[2]) begin
        if (core_clear)
            config_base_low <= 8'd0;
        else if (config_capture)
            config_base_low <= hold_table_base[26:19];
    end

    synchronizer u_config_request_sync (
        .clock    (core_clock[0]),
        .data_in  (config_request),
        .data_out (config_request_seen)
    );

    // -------------------------------------------------------------------------
    // Event counters
    // -------------------------------------------------------------------------

    wire [7:0]   event_pulse;

    assign event_pulse = {count_l2_read, count_invalidation, count_retry, count_not_found,
                          count_segment_miss, count_prefetch_hit, count_group_hit, count_accepted};

    // -------------------------------------------------------------------------
    // Counter snapshot responder
    // -------------------------------------------------------------------------

    reg  snapshot_captured;
    wire snapshot_request_seen;
    wire snapshot_capture;

    assign snapshot_capture = snapshot_request_seen & ~snapshot_captured & ~core_clear;

    // The acknowledge follows the capture by one cycle, so the held counts
    // are settled before the bus domain can see it.
    always @(posedge core_clock[0]) begin
        if (core_clear) begin
            snapshot_acknowledge <= 1'b0;
            snapshot_captured    <= 1'b0;
        end else if (!snapshot_request_seen) begin
            snapshot_acknowledge <= 1'b0;
            snapshot_captured    <= 1'b0;
        end else begin
            if (snapshot_capture)
                snapshot_captured <= 1'b1;
            snapshot_acknowledge <= snapshot_captured;
        end
    end

    synchronizer u_snapshot_request_sync (
        .clock    (core_clock[0]),
        .data_in  (snapshot_request),
        .data_out (snapshot_request_seen)
    );

    wire [3:0] snapshot_clock;

    clock_gate u_snapshot_gate_0 (
        .clock       (core_clock[0]),
        .enable      (snapshot_capture),
        .test_enable (scan_enable),
        .gated_clock (snapshot_clock[0])
    );

    clock_gate u_snapshot_gate_1 (
        .clock       (core_clock[1]),
        .enable      (snapshot_capture),
        .test_enable (scan_enable),
        .gated_clock (snapshot_clock[1])
    );

    clock_gate u_snapshot_gate_2 (
        .clock       (core_clock[2]),
        .enable      (snapshot_capture),
        .test_enable (scan_enable),
        .gated_clock (snapshot_clock[2])
    );

    clock_gate u_snapshot_gate_3 (
        .clock       (core_clock[3]),
        .enable      (snapshot_capture),
        .test_enable (scan_enable),
        .gated_clock (snapshot_clock[3])
    );

    // -------------------------------------------------------------------------
    // Counters, held counts and read registers
    // -------------------------------------------------------------------------

    genvar counter;

    generate
        for (counter = 0; counter < 8; counter = counter + 1) begin : event_counter
            reg        pulse;
            reg [31:0] total;
            reg [31:0] held;
            reg [31:0] copied;

            always @(posedge core_clock[counter % 4]) begin
                if (core_reset) begin
                    pulse <= 1'b0;
                    total <= 32'd0;
                end else begin
                    pulse <= event_pulse[counter];
                    if (pulse)
                        total <= total + 32'd1;
                end
            end

            always @(posedge snapshot_clock[counter % 4]) begin
                held <= total;
            end

            always @(posedge count_clock[counter % 4]) begin
                if (bus_reset)
                    copied <= 32'd0;
                else
                    copied <= held;
            end

            assign count_read[32 * counter +: 32]  = copied;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // BIST responder
    // -------------------------------------------------------------------------

    // After either reset the responder waits to see the request low, so a
    // request left over from before the reset never starts a run. Such a
    // request is acknowledged as abandoned instead, so that the requester
    // is never left waiting.
    reg         bist_armed;
    reg         bist_captured;
    reg  [15:0] bist_seed_low;
    reg  [15:0] bist_seed_high;
    wire        bist_request_seen;
    wire        bist_launch;
    wire        bist_capture;
    wire        bist_stale;

    assign bist_launch  = bist_request_seen & bist_armed & ~bist_start & ~bist_captured & ~core_clear;
    assign bist_capture = bist_finished & bist_start & ~bist_captured & ~core_clear;
    assign bist_stale   = bist_request_seen & ~bist_armed & ~bist_captured & ~core_clear;
    assign bist_seed    = {bist_seed_high, bist_seed_low};

    always @(posedge core_clock[0]) begin
        if (core_clear) begin
            bist_start       <= 1'b0;
            bist_armed       <= 1'b0;
            bist_acknowledge <= 1'b0;
            bist_captured    <= 1'b0;
        end else if (!bist_request_seen) begin
            bist_start       <= 1'b0;
            bist_armed       <= 1'b1;
            bist_acknowledge <= 1'b0;
            bist_captured    <= 1'b0;
        end else begin
            if (bist_launch)
                bist_start <= 1'b1;
            if (bist_capture || bist_stale)
                bist_captured <= 1'b1;
            bist_acknowledge <= bist_captured;
        end
    end

    always @(posedge core_clock[3]) begin
        if (bist_capture) begin
            bist_result_hold    <= bist_result;
            bist_abandoned_hold <= 1'b0;
        end else if (bist_stale) begin
            bist_abandoned_hold <= 1'b1;
        end
    end

    always @(posedge core_clock[2]) begin
        if (core_clear)
            bist_seed_low <= 16'd0;
        else if (bist_launch)
            bist_seed_low <= hold_seed[15:0];
    end

    always @(posedge core_clock[3]) begin
        if (core_clear)
            bist_seed_high <= 16'd0;
        else if (bist_launch)
            bist_seed_high <= hold_seed[31:16];
    end

    synchronizer u_bist_request_sync (
        .clock    (core_clock[0]),
        .data_in  (bist_request),
        .data_out (bist_request_seen)
    );

endmodule
