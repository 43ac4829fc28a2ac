// =============================================================================
// probe_engine.v : L2 group probes, beat compare and line fill
// =============================================================================

module probe_engine (
    input  wire [3:0]    clock,
    input  wire          reset,
    input  wire          test_enable,

    // Configuration
    input  wire [51:19]  config_table_base,
    input  wire [5:0]    config_table_size,
    input  wire [3:0]    config_retry_limit,

    // L2 request
    output wire          l2_req_valid,
    output wire [44:0]   l2_req_addr,
    output wire [2:0]    l2_req_id,
    input  wire          l2_req_credit,

    // L2 fill
    input  wire          l2_fill_valid,
    input  wire [2:0]    l2_fill_id,
    input  wire [1:0]    l2_fill_beat,
    input  wire [255:0]  l2_fill_data,
    output wire          l2_fill_credit,

    // Demand miss
    input  wire          miss_valid,
    input  wire [7:0]    miss_tag,
    input  wire [49:0]   miss_vsid,
    input  wire [15:0]   miss_page_index,
    input  wire [1:0]    miss_page_size,
    input  wire [32:0]   miss_primary_group,
    input  wire [32:0]   miss_secondary_group,
    input  wire          miss_need_primary,
    input  wire          miss_need_secondary,
    output wire          miss_slot_free,

    // Prefetch request
    input  wire          prefetch_request_valid,
    input  wire [49:0]   prefetch_request_vsid,
    input  wire [15:0]   prefetch_request_page_index,
    input  wire [1:0]    prefetch_request_page_size,
    input  wire [32:0]   prefetch_request_primary_group,
    input  wire [32:0]   prefetch_request_secondary_group,
    output wire          prefetch_request_ready,

    // Completion
    output wire          completion_valid,
    output wire [7:0]    completion_tag,
    output wire [1:0]    completion_status,
    output wire [61:0]   completion_data,
    input  wire          completion_taken,

    // Prefetch-buffer write
    output wire          prefetch_write_valid,
    output wire [49:0]   prefetch_write_vsid,
    output wire [15:0]   prefetch_write_page_index,
    output wire [1:0]    prefetch_write_page_size,
    output wire [61:0]   prefetch_write_data,

    // Group-buffer fill
    output wire          fill_valid,
    output wire [32:0]   fill_group,
    output wire [5:0]    fill_set,
    output wire [1023:0] fill_data,
    input  wire          fill_done,

    // Invalidation
    input  wire          invalidate_valid,
    input  wire [49:0]   invalidate_vsid,
    input  wire [15:0]   invalidate_page_index,
    input  wire [1:0]    invalidate_page_size,
    input  wire [32:0]   invalidate_primary_group,
    input  wire [32:0]   invalidate_secondary_group,

    // Status
    output wire          probe_idle,
    input  wire          predictor_busy,
    input  wire          flush,
    output wire          count_l2_read
);

    localparam [1:0] SLOT_IDLE      = 2'd0;
    localparam [1:0] SLOT_PENDING   = 2'd1;
    localparam [1:0] SLOT_WAIT      = 2'd2;

    localparam [1:0] BUFFER_FREE    = 2'd0;
    localparam [1:0] BUFFER_RECEIVE = 2'd1;
    localparam [1:0] BUFFER_FULL    = 2'd2;
    localparam [1:0] BUFFER_OFFERED = 2'd3;

    localparam [1:0] STATUS_FOUND     = 2'b00;
    localparam [1:0] STATUS_NOT_FOUND = 2'b01;
    localparam [1:0] STATUS_RETRY     = 2'b10;

    genvar slot_index;
    genvar buffer_index;
    genvar quarter;
    genvar bit_index;

    // -------------------------------------------------------------------------
    // One-hot helpers
    // -------------------------------------------------------------------------

    function [7:0] lowest_one;
        input [7:0] value;
        integer position;
        reg     seen;
        begin
            seen = 1'b0;
            for (position = 0; position < 8; position = position + 1) begin
                lowest_one[position] = value[position] & ~seen;
                seen = seen | value[position];
            end
        end
    endfunction

    function [7:0] reversed;
        input [7:0] value;
        integer position;
        begin
            for (position = 0; position < 8; position = position + 1) begin
                reversed[position] = value[7 - position];
            end
        end
    endfunction

    function [7:0] rotate_after;
        input [7:0] candidates;
        input [7:0] last;
        reg   [7:0] above;
        begin
            above = candidates & ~((last << 1) - 8'd1);
            rotate_after = (above != 8'd0) ? lowest_one(above) : lowest_one(candidates);
        end
    endfunction

    function [2:0] slot_number;
        input [7:0] one_hot;
        integer position;
        begin
            slot_number = 3'd0;
            for (position = 1; position < 8; position = position + 1) begin
                slot_number = slot_number | ({3{one_hot[position]}} & position[2:0]);
            end
        end
    endfunction

    // First doubleword bits 63:7 and 1:0 (H, V)
    function entry_match;
        input [63:7] upper_word;
        input [1:0]  flags;
        input [54:0] avpn;
        input [1:0]  page_size;
        input        hash;
        begin
            entry_match = flags[0] & (upper_word[8:7] == page_size) & (flags[1] == hash) & (upper_word[63:10] == avpn[54:1]) & ((upper_word[9] == avpn[0]) | page_size[1]);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Slot state seen across slots
    // -------------------------------------------------------------------------

    wire [7:0]           slot_busy;
    wire [7:0]           slot_free;
    wire [7:0]           slot_pending;
    wire [7:0]           slot_waiting;
    wire [7:0]           slot_kind;
    wire [7:0]           slot_drop;
    wire [7:0]           slot_remove;
    wire [7:0]           slot_completion_pending;
    wire [7:0]           slot_completion_hit;
    wire [8*8-1:0]       slot_tag;
    wire [8*50-1:0]      slot_vsid;
    wire [8*16-1:0]      slot_page_index;
    wire [8*2-1:0]       slot_page_size;
    wire [7:0]           slot_hash;
    wire [8*33-1:0]      slot_primary_group;
    wire [8*2-1:0]       slot_completion_status;
    wire [8*62-1:0]      slot_completion_data;

    // =========================================================================
    // Table mask
    // =========================================================================

    // Group index bits at and above the table size are zero
    wire [32:0]  table_mask;

    generate
        for (bit_index = 0; bit_index < 33; bit_index = bit_index + 1) begin : table_mask_bit
            if (bit_index < 12) begin : fixed
                assign table_mask[bit_index] = 1'b1;
            end else begin : sized
                assign table_mask[bit_index] = (config_table_size > bit_index);
            end
        end
    endgenerate

    // =========================================================================
    // L2 port registers
    // =========================================================================

    reg          l2_fill_valid_q;
    reg  [7:0]   l2_fill_slot_q;
    reg  [1:0]   l2_fill_beat_q;
    reg  [63:0]  l2_fill_data_0_q;
    reg  [63:0]  l2_fill_data_1_q;
    reg  [63:0]  l2_fill_data_2_q;
    reg  [63:0]  l2_fill_data_3_q;
    reg          l2_req_credit_q;
    reg          l2_req_valid_q;
    reg  [44:0]  l2_req_addr_q;
    reg  [2:0]   l2_req_id_q;
    reg          l2_fill_credit_q;

    wire [255:0] beat_data;

    // Fill inputs
    always @(posedge clock[0]) begin
        if (reset) begin
            l2_fill_valid_q <= 1'b0;
            l2_fill_slot_q <= 8'd0;
            l2_fill_beat_q <= 2'd0;
            l2_req_credit_q <= 1'b0;
        end else begin
            l2_fill_valid_q <= l2_fill_valid;
            l2_fill_slot_q <= l2_fill_valid ? (8'd1 << l2_fill_id) : 8'd0;
            l2_fill_beat_q <= l2_fill_beat;
            l2_req_credit_q <= l2_req_credit;
        end
    end

    // Fill data, one quarter per group clock
    always @(posedge clock[0]) begin
        l2_fill_data_0_q <= l2_fill_data[63:0];
    end

    always @(posedge clock[1]) begin
        l2_fill_data_1_q <= l2_fill_data[127:64];
    end

    always @(posedge clock[2]) begin
        l2_fill_data_2_q <= l2_fill_data[191:128];
    end

    always @(posedge clock[3]) begin
        l2_fill_data_3_q <= l2_fill_data[255:192];
    end

    assign beat_data = {l2_fill_data_3_q, l2_fill_data_2_q, l2_fill_data_1_q, l2_fill_data_0_q};

    assign l2_req_valid = l2_req_valid_q;
    assign l2_req_addr = l2_req_addr_q;
    assign l2_req_id = l2_req_id_q;
    assign l2_fill_credit = l2_fill_credit_q;
    assign count_l2_read = l2_req_valid_q;

    // =========================================================================
    // Beat compare
    // =========================================================================

    reg  [49:0]  beat_key_vsid;
    reg  [15:0]  beat_key_page_index;
    reg  [1:0]   beat_key_size;
    reg          beat_key_hash;
    wire [4:0]   beat_key_tail;
    wire [54:0]  beat_key_avpn;
    wire [1:0]   beat_match;
    wire [1:0]   beat_lock;

    // Page of the beat's slot
    always @(*) begin : beat_key_mux
        integer slot;
        beat_key_vsid = 50'd0;
        beat_key_page_index = 16'd0;
        beat_key_size = 2'd0;
        beat_key_hash = 1'b0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            beat_key_vsid = beat_key_vsid | ({50{l2_fill_slot_q[slot]}} & slot_vsid[50*slot +: 50]);
            beat_key_page_index = beat_key_page_index | ({16{l2_fill_slot_q[slot]}} & slot_page_index[16*slot +: 16]);
            beat_key_size = beat_key_size | ({2{l2_fill_slot_q[slot]}} & slot_page_size[2*slot +: 2]);
            beat_key_hash = beat_key_hash | (l2_fill_slot_q[slot] & slot_hash[slot]);
        end
    end

    // EA[27:23] recovered from the page index EA[27:p]. EA[23] of a 16 MB
    // page is not compared and is left 0.
    assign beat_key_tail = beat_key_size[1] ? {beat_key_page_index[3:0], 1'b0} : (beat_key_size[0] ? beat_key_page_index[11:7] : beat_key_page_index[15:11]);
    assign beat_key_avpn = {beat_key_vsid, beat_key_tail};

    // Both entries of the beat
    assign beat_match[0] = entry_match(beat_data[63:7], beat_data[1:0], beat_key_avpn, beat_key_size, beat_key_hash);
    assign beat_match[1] = entry_match(beat_data[191:135], beat_data[129:128], beat_key_avpn, beat_key_size, beat_key_hash);
    assign beat_lock[0] = beat_data[3];
    assign beat_lock[1] = beat_data[131];

    // Compare results
    reg          beat_valid_q;
    reg  [7:0]   beat_slot_q;
    reg  [1:0]   beat_index_q;
    reg          beat_buffer_q;
    reg  [1:0]   beat_match_q;
    reg  [1:0]   beat_lock_q;
    wire         write_buffer;

    always @(posedge clock[1]) begin
        if (reset) begin
            beat_valid_q <= 1'b0;
            beat_slot_q <= 8'd0;
            beat_index_q <= 2'd0;
            beat_buffer_q <= 1'b0;
            beat_match_q <= 2'd0;
            beat_lock_q <= 2'd0;
        end else begin
            beat_valid_q <= l2_fill_valid_q;
            beat_slot_q <= l2_fill_slot_q;
            beat_index_q <= l2_fill_beat_q;
            beat_buffer_q <= write_buffer;
            beat_match_q <= beat_match;
            beat_lock_q <= beat_lock;
        end
    end

    // =========================================================================
    // Line result
    // =========================================================================

    reg          line_matched_q;
    reg          line_locked_q;
    reg          line_odd_q;
    reg          line_hold_q;
    reg  [61:0]  winner_even_data_q;
    reg  [61:0]  winner_odd_data_q;
    wire         beat_last;
    wire         line_first;
    wire         matched_before;
    wire         beat_matched;
    wire         beat_first_locked;
    wire         line_matched_next;
    wire         line_locked_next;
    wire         line_found_next;
    wire         line_odd_next;
    wire         line_hold_next;
    wire         winner_write;
    wire         winner_even_clock;
    wire         winner_odd_clock;
    wire [61:0]  line_data_next;

    assign beat_last = beat_valid_q & (beat_index_q == 2'd3);
    assign line_first = (beat_index_q == 2'd0);
    assign matched_before = line_matched_q & ~line_first;

    // The first matching entry of the group decides, locked or not
    assign beat_matched = (beat_match_q != 2'd0);
    assign beat_first_locked = beat_match_q[0] ? beat_lock_q[0] : beat_lock_q[1];

    assign line_matched_next = matched_before | beat_matched;
    assign line_locked_next = matched_before ? line_locked_q : (beat_matched & beat_first_locked);
    assign line_found_next = line_matched_next & ~line_locked_next;
    assign line_odd_next = matched_before ? line_odd_q : ~beat_match_q[0];

    always @(posedge clock[1]) begin
        if (reset) begin
            line_matched_q <= 1'b0;
            line_locked_q <= 1'b0;
            line_odd_q <= 1'b0;
        end else if (beat_valid_q) begin
            line_matched_q <= line_matched_next;
            line_locked_q <= line_locked_next;
            line_odd_q <= line_odd_next;
        end
    end

    // Winner data. The beat's second doublewords are taken as it enters this
    // stage and then held until the line ends once an entry has matched, so
    // no separate copy of the line result is needed.
    assign line_hold_next = beat_valid_q ? (line_matched_next & (beat_index_q != 2'd3)) : line_hold_q;
    assign winner_write = l2_fill_valid_q & ~line_hold_next;

    always @(posedge clock[1]) begin
        if (reset) begin
            line_hold_q <= 1'b0;
        end else begin
            line_hold_q <= line_hold_next;
        end
    end

    clock_gate u_winner_even_gate (
        .clock       (clock[2]),
        .enable      (winner_write),
        .test_enable (test_enable),
        .gated_clock (winner_even_clock)
    );

    clock_gate u_winner_odd_gate (
        .clock       (clock[1]),
        .enable      (winner_write),
        .test_enable (test_enable),
        .gated_clock (winner_odd_clock)
    );

    always @(posedge winner_even_clock) begin
        winner_even_data_q <= beat_data[125:64];
    end

    always @(posedge winner_odd_clock) begin
        winner_odd_data_q <= beat_data[253:192];
    end

    assign line_data_next = line_odd_next ? winner_odd_data_q : winner_even_data_q;

    // Beat slot at the end of its line
    wire         line_good;
    wire         fill_keep;
    wire         prefetch_keep;
    reg  [32:0]  beat_primary_group;
    reg          beat_hash;
    reg  [49:0]  beat_vsid;
    reg  [15:0]  beat_page_index;
    reg  [1:0]   beat_page_size;
    wire [32:0]  beat_group;

    assign line_good = beat_last & ((beat_slot_q & slot_waiting & ~slot_drop & ~slot_remove) != 8'd0);
    assign fill_keep = line_good & ((beat_slot_q & ~slot_kind) != 8'd0);
    assign prefetch_keep = line_good & ((beat_slot_q & slot_kind) != 8'd0) & line_found_next;

    always @(*) begin : beat_field_mux
        integer slot;
        beat_primary_group = 33'd0;
        beat_hash = 1'b0;
        beat_vsid = 50'd0;
        beat_page_index = 16'd0;
        beat_page_size = 2'd0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            beat_primary_group = beat_primary_group | ({33{beat_slot_q[slot]}} & slot_primary_group[33*slot +: 33]);
            beat_hash = beat_hash | (beat_slot_q[slot] & slot_hash[slot]);
            beat_vsid = beat_vsid | ({50{beat_slot_q[slot]}} & slot_vsid[50*slot +: 50]);
            beat_page_index = beat_page_index | ({16{beat_slot_q[slot]}} & slot_page_index[16*slot +: 16]);
            beat_page_size = beat_page_size | ({2{beat_slot_q[slot]}} & slot_page_size[2*slot +: 2]);
        end
    end

    // The secondary group is the complement of the primary inside the table
    assign beat_group = beat_hash ? (~beat_primary_group & table_mask) : beat_primary_group;

    // =========================================================================
    // Slot allocation
    // =========================================================================

    reg          miss_slot_free_q;
    reg          prefetch_ready_q;
    wire [7:0]   demand_allocate;
    wire [7:0]   prefetch_allocate;
    wire         prefetch_take;
    reg  [3:0]   free_count;
    wire [4:0]   taken_count;

    assign prefetch_take = prefetch_request_valid & prefetch_ready_q & ~flush;

    // Demand from the lowest free slot, prefetch from the highest
    assign demand_allocate = miss_valid ? lowest_one(slot_free) : 8'd0;
    assign prefetch_allocate = prefetch_take ? (reversed(lowest_one(reversed(slot_free))) & ~demand_allocate) : 8'd0;

    always @(*) begin : free_counter
        integer slot;
        free_count = 4'd0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            free_count = free_count + {3'd0, slot_free[slot]};
        end
    end

    assign taken_count = {4'd0, miss_valid} + {4'd0, prefetch_take};

    // A slot left after this cycle's allocations serves next cycle's miss
    always @(posedge clock[2]) begin
        if (reset) begin
            miss_slot_free_q <= 1'b0;
            prefetch_ready_q <= 1'b0;
        end else begin
            miss_slot_free_q <= ({1'b0, free_count} >= (5'd1 + taken_count));
            prefetch_ready_q <= ({1'b0, free_count} >= (5'd3 + taken_count)) & ~flush;
        end
    end

    assign miss_slot_free = miss_slot_free_q;
    assign prefetch_request_ready = prefetch_ready_q;

    // =========================================================================
    // Request arbitration and credits
    // =========================================================================

    reg  [7:0]   request_grant_q;
    reg  [7:0]   request_last_q;
    reg  [3:0]   request_credit_count;
    wire [7:0]   request_grant;
    wire         request_sent;
    wire         credit_add;

    assign request_grant = (request_credit_count != 4'd0) ? rotate_after(slot_pending, request_last_q) : 8'd0;
    assign request_sent = (request_grant != 8'd0);

    // A credit beyond 15 is dropped
    assign credit_add = l2_req_credit_q & ((request_credit_count != 4'd15) | request_sent);

    always @(posedge clock[3]) begin
        if (reset) begin
            request_grant_q <= 8'd0;
            request_last_q <= 8'h80;
            request_credit_count <= 4'd0;
        end else begin
            request_grant_q <= request_grant;
            request_credit_count <= request_credit_count + {3'd0, credit_add} - {3'd0, request_sent};
            if (request_sent) begin
                request_last_q <= request_grant;
            end
        end
    end

    // Group address
    reg  [32:0]  request_primary_group;
    reg          request_hash;
    wire [32:0]  request_group;
    wire [44:0]  request_address;

    always @(*) begin : request_group_mux
        integer slot;
        request_primary_group = 33'd0;
        request_hash = 1'b0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            request_primary_group = request_primary_group | ({33{request_grant_q[slot]}} & slot_primary_group[33*slot +: 33]);
            request_hash = request_hash | (request_grant_q[slot] & slot_hash[slot]);
        end
    end

    assign request_group = request_hash ? (~request_primary_group & table_mask) : request_primary_group;

    assign request_address[11:0] = request_group[11:0];
    assign request_address[32:12] = (request_group[32:12] & table_mask[32:12]) | (config_table_base[39:19] & ~table_mask[32:12]);
    assign request_address[44:33] = config_table_base[51:40];

    always @(posedge clock[0]) begin
        if (reset) begin
            l2_req_valid_q <= 1'b0;
            l2_req_addr_q <= 45'd0;
            l2_req_id_q <= 3'd0;
        end else begin
            l2_req_valid_q <= (request_grant_q != 8'd0);
            l2_req_addr_q <= request_address;
            l2_req_id_q <= slot_number(request_grant_q);
        end
    end

    // =========================================================================
    // Completion output
    // =========================================================================

    reg          completion_valid_q;
    reg  [7:0]   completion_slot_q;
    reg  [7:0]   completion_tag_q;
    reg  [1:0]   completion_status_q;
    reg  [61:0]  completion_data_q;
    wire         completion_accept;
    wire [7:0]   completion_offered;
    wire [7:0]   completion_candidates;
    wire [7:0]   completion_choice;
    wire         completion_load;
    wire [7:0]   completion_release;
    wire         completion_offered_hit;
    reg  [7:0]   choice_tag;
    reg  [1:0]   choice_status;
    reg  [61:0]  choice_data;

    // Nothing is handed over while an invalidation marks
    assign completion_accept = completion_valid_q & completion_taken & ~invalidate_valid;
    assign completion_offered = completion_valid_q ? completion_slot_q : 8'd0;
    assign completion_candidates = slot_completion_pending & ~completion_offered;
    assign completion_choice = rotate_after(completion_candidates, completion_slot_q);
    // No load while an invalidation marks, so a loaded status is never stale
    assign completion_load = (~completion_valid_q | completion_accept) & (completion_candidates != 8'd0) & ~invalidate_valid;
    assign completion_release = completion_accept ? completion_slot_q : 8'd0;
    assign completion_offered_hit = ((completion_offered & slot_completion_hit) != 8'd0);

    always @(*) begin : completion_choice_mux
        integer slot;
        choice_tag = 8'd0;
        choice_status = 2'd0;
        choice_data = 62'd0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            choice_tag = choice_tag | ({8{completion_choice[slot]}} & slot_tag[8*slot +: 8]);
            choice_status = choice_status | ({2{completion_choice[slot]}} & slot_completion_status[2*slot +: 2]);
            choice_data = choice_data | ({62{completion_choice[slot]}} & slot_completion_data[62*slot +: 62]);
        end
    end

    always @(posedge clock[3]) begin
        if (reset) begin
            completion_valid_q <= 1'b0;
            completion_slot_q <= 8'h80;
            completion_tag_q <= 8'd0;
            completion_status_q <= 2'd0;
            completion_data_q <= 62'd0;
        end else if (completion_load) begin
            completion_valid_q <= 1'b1;
            completion_slot_q <= completion_choice;
            completion_tag_q <= choice_tag;
            completion_status_q <= choice_status;
            completion_data_q <= choice_data;
        end else if (completion_accept) begin
            completion_valid_q <= 1'b0;
        end else if (completion_offered_hit) begin
            completion_status_q <= STATUS_RETRY;
            completion_data_q <= 62'd0;
        end
    end

    assign completion_valid = completion_valid_q & ~invalidate_valid;
    assign completion_tag = completion_tag_q;
    assign completion_status = completion_status_q;
    assign completion_data = completion_data_q;

    // =========================================================================
    // Probe slots
    // =========================================================================

    generate
        for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin : probe_slot
            reg  [1:0]  state;
            reg         kind;
            reg         drop;
            reg         phase;
            reg         need_secondary;
            reg  [3:0]  retries;
            reg  [7:0]  tag;
            reg  [49:0] vsid;
            reg  [15:0] page_index;
            reg  [1:0]  page_size;
            reg  [32:0] primary_group;
            reg         completion_pending;
            reg  [1:0]  result_status;
            reg  [61:0] result_data;
            wire        allocate;
            wire        demand;
            wire [15:0] allocate_page_index;
            wire [1:0]  allocate_page_size;
            wire        static_clock;
            wire        completion_clock;
            wire        busy;
            wire        granted;
            wire        vsid_match;
            wire        size_match;
            wire        index_match;
            wire        page_match;
            wire        group_match;
            wire        remove;
            wire        decide;
            wire        retire;
            wire        read_again;
            wire        read_secondary;
            wire        finish;
            wire        answer_removed;
            wire        completion_write;
            wire [1:0]  completion_status_next;
            wire [61:0] completion_data_next;

            assign demand = demand_allocate[slot_index];
            assign allocate = demand | prefetch_allocate[slot_index];
            assign busy = (state != SLOT_IDLE);
            assign granted = request_grant[slot_index];

            // Request fields
            assign allocate_page_index = demand ? miss_page_index : prefetch_request_page_index;
            assign allocate_page_size = demand ? miss_page_size : prefetch_request_page_size;

            clock_gate u_static_gate (
                .clock       (clock[slot_index % 4]),
                .enable      (allocate),
                .test_enable (test_enable),
                .gated_clock (static_clock)
            );

            always @(posedge static_clock) begin
                tag <= miss_tag;
                vsid <= demand ? miss_vsid : prefetch_request_vsid;
                page_index <= allocate_page_index;
                page_size <= allocate_page_size;
                primary_group <= demand ? miss_primary_group : prefetch_request_primary_group;
            end

            // Invalidation compare
            assign vsid_match = (vsid == invalidate_vsid);
            assign size_match = (page_size == invalidate_page_size);
            assign index_match = (page_index == invalidate_page_index);
            assign page_match = invalidate_valid & vsid_match & size_match & index_match;

            // The candidate pairs are complements, so the primary alone decides
            assign group_match = invalidate_valid & ((primary_group == invalidate_primary_group) | (primary_group == invalidate_secondary_group));

            assign remove = busy & (page_match | group_match | (kind & flush));
            assign answer_removed = remove & ~drop & ~kind;

            // Line end
            assign decide = beat_last & beat_slot_q[slot_index] & (state == SLOT_WAIT);
            assign retire = decide & ~drop & ~remove;
            // The limit in force at the line end applies, also to a probe
            // that started under another one
            assign read_again = retire & ~line_found_next & line_locked_next & (retries < config_retry_limit);
            assign read_secondary = retire & ~line_found_next & ~line_locked_next & ~phase & need_secondary;
            assign finish = retire & ~read_again & ~read_secondary;

            always @(posedge clock[slot_index % 4]) begin
                if (reset) begin
                    state <= SLOT_IDLE;
                    kind <= 1'b0;
                    drop <= 1'b0;
                    phase <= 1'b0;
                    need_secondary <= 1'b0;
                    retries <= 4'd0;
                end else if (allocate) begin
                    state <= SLOT_PENDING;
                    kind <= ~demand;
                    drop <= 1'b0;
                    phase <= demand & ~miss_need_primary & miss_need_secondary;
                    need_secondary <= ~demand | miss_need_secondary;
                    retries <= 4'd0;
                end else if (state == SLOT_PENDING) begin
                    if (granted) begin
                        state <= SLOT_WAIT;
                        drop <= remove;
                    end else if (remove) begin
                        state <= SLOT_IDLE;
                    end
                end else if (decide) begin
                    if (read_again) begin
                        state <= SLOT_PENDING;
                        retries <= retries + 4'd1;
                    end else if (read_secondary) begin
                        state <= SLOT_PENDING;
                        phase <= 1'b1;
                        retries <= 4'd0;
                    end else begin
                        state <= SLOT_IDLE;
                        drop <= 1'b0;
                    end
                end else if (remove) begin
                    drop <= 1'b1;
                end
            end

            // Completion register
            assign completion_write = (finish & ~kind) | answer_removed | slot_completion_hit[slot_index];
            assign completion_status_next = (finish & line_found_next) ? STATUS_FOUND : ((finish & ~line_locked_next) ? STATUS_NOT_FOUND : STATUS_RETRY);
            assign completion_data_next = (finish & line_found_next) ? line_data_next : 62'd0;

            clock_gate u_completion_gate (
                .clock       (clock[slot_index % 4]),
                .enable      (completion_write),
                .test_enable (test_enable),
                .gated_clock (completion_clock)
            );

            always @(posedge completion_clock) begin
                result_data <= completion_data_next;
            end

            always @(posedge clock[slot_index % 4]) begin
                if (reset) begin
                    completion_pending <= 1'b0;
                    result_status <= STATUS_FOUND;
                end else if (completion_write) begin
                    completion_pending <= 1'b1;
                    result_status <= completion_status_next;
                end else if (completion_release[slot_index]) begin
                    completion_pending <= 1'b0;
                end
            end

            // Views for the shared logic
            assign slot_busy[slot_index] = busy;
            assign slot_free[slot_index] = ~busy & ~completion_pending;
            assign slot_pending[slot_index] = (state == SLOT_PENDING);
            assign slot_waiting[slot_index] = (state == SLOT_WAIT);
            assign slot_kind[slot_index] = kind;
            assign slot_drop[slot_index] = drop;
            assign slot_remove[slot_index] = remove;
            assign slot_completion_pending[slot_index] = completion_pending;
            assign slot_completion_hit[slot_index] = completion_pending & page_match;
            assign slot_tag[8*slot_index +: 8] = tag;
            assign slot_vsid[50*slot_index +: 50] = vsid;
            assign slot_page_index[16*slot_index +: 16] = page_index;
            assign slot_page_size[2*slot_index +: 2] = page_size;
            assign slot_hash[slot_index] = phase;
            assign slot_primary_group[33*slot_index +: 33] = primary_group;
            assign slot_completion_status[2*slot_index +: 2] = result_status;
            assign slot_completion_data[62*slot_index +: 62] = result_data;
        end
    endgenerate

    // =========================================================================
    // Line buffers
    // =========================================================================

    wire [2*2-1:0]    buffer_state;
    wire [2*33-1:0]   buffer_group;
    wire [1:0]        buffer_release;
    wire [2*1024-1:0] buffer_data;
    reg               receive_buffer_q;
    wire              beat_start;
    wire              receive_choice;

    reg               fill_valid_q;
    reg               fill_buffer_q;
    wire              fill_accept;
    wire [1:0]        fill_candidates;
    wire              fill_load;
    wire              fill_next_buffer;
    wire [32:0]       fill_offered_group;

    // Credits guarantee a free buffer when a line starts
    assign beat_start = l2_fill_valid_q & (l2_fill_beat_q == 2'd0);
    assign receive_choice = (buffer_state[1:0] != BUFFER_FREE);
    assign write_buffer = beat_start ? receive_choice : receive_buffer_q;

    always @(posedge clock[0]) begin
        if (reset) begin
            receive_buffer_q <= 1'b0;
        end else if (beat_start) begin
            receive_buffer_q <= receive_choice;
        end
    end

    assign fill_accept = fill_valid_q & fill_done;
    assign fill_load = (~fill_valid_q | fill_accept) & (fill_candidates != 2'd0);
    assign fill_next_buffer = ~fill_candidates[0];

    generate
        for (buffer_index = 0; buffer_index < 2; buffer_index = buffer_index + 1) begin : line_buffer
            reg  [1:0]  state;
            reg  [32:0] group;
            wire        start;
            wire        complete;
            wire        offer;
            wire        done;
            wire        hit;

            assign start = beat_start & (write_buffer == buffer_index);
            assign complete = beat_last & (beat_buffer_q == buffer_index) & (state == BUFFER_RECEIVE);
            assign offer = fill_load & (fill_next_buffer == buffer_index);
            assign done = fill_accept & (fill_buffer_q == buffer_index);
            assign hit = invalidate_valid & (state == BUFFER_FULL) & ((group == invalidate_primary_group) | (group == invalidate_secondary_group));

            always @(posedge clock[buffer_index]) begin
                if (reset) begin
                    state <= BUFFER_FREE;
                end else if (start) begin
                    state <= BUFFER_RECEIVE;
                end else if (complete) begin
                    state <= fill_keep ? BUFFER_FULL : BUFFER_FREE;
                end else if (offer) begin
                    state <= BUFFER_OFFERED;
                end else if (hit | done) begin
                    state <= BUFFER_FREE;
                end
            end

            always @(posedge clock[buffer_index + 2]) begin
                if (complete & fill_keep) begin
                    group <= beat_group;
                end
            end

            // Line data, beat k on group clock k
            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : beat_store
                reg  [255:0] data;
                wire         write_enable;
                wire         write_clock;

                assign write_enable = l2_fill_valid_q & (l2_fill_beat_q == quarter) & (write_buffer == buffer_index);

                clock_gate u_line_gate (
                    .clock       (clock[quarter]),
                    .enable      (write_enable),
                    .test_enable (test_enable),
                    .gated_clock (write_clock)
                );

                always @(posedge write_clock) begin
                    data <= beat_data;
                end

                assign buffer_data[1024*buffer_index + 256*quarter +: 256] = data;
            end

            assign buffer_state[2*buffer_index +: 2] = state;
            assign buffer_group[33*buffer_index +: 33] = group;
            assign buffer_release[buffer_index] = (complete & ~fill_keep) | hit | done;
            assign fill_candidates[buffer_index] = (state == BUFFER_FULL) & ~hit;
        end
    endgenerate

    // Fill offer, group and data straight from the offered buffer
    always @(posedge clock[0]) begin
        if (reset) begin
            fill_valid_q <= 1'b0;
            fill_buffer_q <= 1'b0;
        end else if (fill_load) begin
            fill_valid_q <= 1'b1;
            fill_buffer_q <= fill_next_buffer;
        end else if (fill_accept) begin
            fill_valid_q <= 1'b0;
        end
    end

    assign fill_offered_group = fill_buffer_q ? buffer_group[65:33] : buffer_group[32:0];

    assign fill_valid = fill_valid_q;
    assign fill_group = fill_offered_group;
    assign fill_set = fill_offered_group[5:0] ^ fill_offered_group[11:6];
    assign fill_data = fill_buffer_q ? buffer_data[2047:1024] : buffer_data[1023:0];

    // Line credits, one pulse per freed buffer
    reg  [1:0]   fill_credit_owed;
    wire [1:0]   release_count;

    assign release_count = {1'b0, buffer_release[0]} + {1'b0, buffer_release[1]};

    always @(posedge clock[1]) begin
        if (reset) begin
            fill_credit_owed <= 2'd2;
            l2_fill_credit_q <= 1'b0;
        end else begin
            fill_credit_owed <= fill_credit_owed + release_count - {1'b0, (fill_credit_owed != 2'd0)};
            l2_fill_credit_q <= (fill_credit_owed != 2'd0);
        end
    end

    // =========================================================================
    // Prefetch-buffer write
    // =========================================================================

    // Written from the line end without a register of its own, because the
    // prefetch buffer registers it on intake. A slot that an invalidation or
    // flush removes in this cycle is not kept, so no hold is needed.
    assign prefetch_write_valid = prefetch_keep;
    assign prefetch_write_vsid = beat_vsid;
    assign prefetch_write_page_index = beat_page_index;
    assign prefetch_write_page_size = beat_page_size;
    assign prefetch_write_data = line_data_next;

    // =========================================================================
    // Idle
    // =========================================================================

    reg          probe_idle_q;

    always @(posedge clock[0]) begin
        if (reset) begin
            probe_idle_q <= 1'b0;
        end else begin
            probe_idle_q <= (slot_busy == 8'd0) & (slot_completion_pending == 8'd0) & (buffer_state == 4'd0) & ~beat_valid_q & ~miss_valid & ~prefetch_request_valid & ~predictor_busy;
        end
    end

    assign probe_idle = probe_idle_q;

endmodule
