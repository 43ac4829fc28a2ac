// ==============================================================================
// lookup_pipeline.v : lookup stages, slot arbitration and sequencers
// ==============================================================================

module lookup_pipeline (
    input  wire [3:0]   clock,
    input  wire         reset,

    // Configuration
    input  wire         config_valid,
    input  wire         config_lookup_enable,
    input  wire         config_changed,
    input  wire [51:19] config_table_base,
    input  wire [5:0]   config_table_size,
    output wire [51:19] active_table_base,
    output wire [5:0]   active_table_size,

    // Request head and response buffer
    input  wire         head_valid,
    input  wire [79:0]  head_data,
    input  wire [3:0]   response_credits,
    input  wire         response_skid_empty,
    input  wire         request_idle,
    output wire         accept_enable,
    output wire         issue,
    output wire         incoming_valid,
    output wire [71:0]  incoming_data,
    output wire [67:0]  incoming_key,
    output wire         incoming_markable,
    output wire         incoming_wildcard,
    output wire         release_unused,
    output wire         completion_extra,
    output wire         completion_reserve,

    // Segment buffer, stages 1 to 3
    output wire         segment_compare_valid,
    output wire [35:0]  segment_compare_esid,
    output wire         segment_tag_write,
    output wire [4:0]   segment_tag_index,
    output wire         segment_tag_valid,
    output wire [35:0]  segment_tag_esid,
    output wire         segment_invalidate_all,
    output wire         segment_data_write,
    output wire [4:0]   segment_data_index,
    output wire [55:0]  segment_data_word,
    input  wire         segment_hit,
    input  wire [49:0]  segment_vsid,
    input  wire [1:0]   segment_page_size,

    // Hash, stage 3
    output wire [15:0]  hash_address,
    input  wire [15:0]  hash_page_index,
    input  wire [32:0]  hash_primary_group,
    input  wire [32:0]  hash_secondary_group,
    input  wire [5:0]   hash_set,
    input  wire [26:0]  hash_primary_tag,
    input  wire [26:0]  hash_secondary_tag,

    // Prefetch buffer, stages 3 and 4
    output wire         prefetch_lookup_valid,
    input  wire         prefetch_hit,
    input  wire [61:0]  prefetch_data,
    output wire         prefetch_flush,

    // Group buffer, stages 4 to 7
    output wire         lookup_read,
    output wire [5:0]   lookup_set,
    output wire [54:0]  lookup_avpn,
    output wire [1:0]   lookup_page_size,
    output wire [26:0]  lookup_primary_tag,
    output wire [26:0]  lookup_secondary_tag,
    input  wire         select_hit,
    input  wire         select_primary_cached,
    input  wire         select_secondary_cached,
    input  wire         select_primary_locked,
    input  wire         select_secondary_locked,
    input  wire         second_free,
    input  wire [61:0]  second_data,
    output wire         victim_read,
    output wire         victim_invalidate,
    output wire         group_fill_write,
    output wire         clear_write,
    output wire [5:0]   clear_set,
    output wire [5:0]   group_fill_set,
    output wire         group_fill_way,
    output wire [26:0]  group_fill_tag,
    input  wire         victim_way,
    output wire         second_write,
    output wire         second_half,

    // Probe engine, demand misses
    output wire         miss_valid,
    output wire [7:0]   miss_tag,
    output wire [49:0]  miss_vsid,
    output wire [15:0]  miss_page_index,
    output wire [1:0]   miss_page_size,
    output wire [32:0]  miss_primary_group,
    output wire [32:0]  miss_secondary_group,
    output wire         miss_need_primary,
    output wire         miss_need_secondary,
    input  wire         miss_slot_free,

    // Probe engine, completions
    input  wire         completion_valid,
    input  wire [7:0]   completion_tag,
    input  wire [1:0]   completion_status,
    input  wire [61:0]  completion_data,
    output wire         completion_taken,

    // Probe engine, fills
    input  wire         fill_valid,
    input  wire [32:0]  fill_group,
    input  wire [5:0]   fill_set,
    output wire         fill_done,

    // Predictor triggers and engine state
    output wire         trigger_valid,
    output wire         trigger_kind,
    output wire [49:0]  trigger_vsid,
    output wire [15:0]  trigger_page_index,
    output wire [1:0]   trigger_page_size,
    input  wire         probe_idle,
    output wire         flush,

    // Invalidation unit
    input  wire         invalidation_request,
    output wire         invalidation_grant,
    output wire         invalidation_slot,
    input  wire         invalidation_mark,
    input  wire         invalidation_window,
    input  wire [67:0]  invalidation_key,
    input  wire [5:0]   invalidation_set,
    input  wire [32:0]  invalidation_primary_group,
    input  wire [32:0]  invalidation_secondary_group,
    input  wire         invalidation_busy,

    // Memory BIST
    input  wire         bist_request,
    input  wire         bist_done,
    output wire         bist_grant,

    // Counter pulses
    output wire         count_accepted,
    output wire         count_group_hit,
    output wire         count_prefetch_hit,
    output wire         count_segment_miss
);

    // ------------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------------

    localparam TRANSLATE      = 2'b00;
    localparam TAG_WRITE      = 2'b01;
    localparam DATA_WRITE     = 2'b10;
    localparam INVALIDATE_ALL = 2'b11;

    localparam FOUND          = 2'b00;
    localparam NOT_FOUND      = 2'b01;
    localparam RETRY          = 2'b10;
    localparam SEGMENT_MISS   = 2'b11;

    // Stage 4 to 6 kinds
    localparam KIND_STATUS    = 1'b0;
    localparam KIND_LOOKUP    = 1'b1;

    // Stage 7 outcomes
    localparam OUTCOME_STATUS   = 2'd0;
    localparam OUTCOME_GROUP    = 2'd1;
    localparam OUTCOME_PREFETCH = 2'd2;
    localparam OUTCOME_MISS     = 2'd3;

    // Modes
    localparam MODE_RUN   = 2'd0;
    localparam MODE_DRAIN = 2'd1;
    localparam MODE_GRANT = 2'd2;
    localparam MODE_CLEAR = 2'd3;

    // Fill steps
    localparam FILL_IDLE       = 3'd0;
    localparam FILL_READ       = 3'd1;
    localparam FILL_CHOOSE     = 3'd2;
    localparam FILL_INVALIDATE = 3'd3;
    localparam FILL_SECOND_0   = 3'd4;
    localparam FILL_SECOND_1   = 3'd5;
    localparam FILL_FIRST      = 3'd6;
    localparam FILL_DONE       = 3'd7;

    reg [1:0] mode;
    reg [2:0] fill_step;

    // ------------------------------------------------------------------------------
    // Issue and bubbles
    // ------------------------------------------------------------------------------

    wire fill_bubble_request;
    wire completion_bubble_request;
    wire any_request;
    wire any_bubble;
    wire completion_only;
    wire bubble_waits;
    wire fill_bubble_grant;
    wire completion_bubble_grant;
    wire issue_allowed;
    wire accept_hold;
    reg  [1:0] bubble_phase;

    // A bubble is announced by holding core_req_ready low for one cycle and
    // is issued two cycles later, in the gap that this leaves at the head,
    // so that no accepted request waits behind it. Requests left in the skid
    // buffer by a response stall are issued first, with ready held low. A
    // completion bubble takes a place in the response buffer, so it also
    // waits, with ready held low, until a place is free.
    assign any_request = invalidation_request | fill_bubble_request | completion_bubble_request;
    assign completion_only = completion_bubble_request & ~invalidation_request & ~fill_bubble_request;
    assign bubble_waits = head_valid | (completion_only & (response_credits == 4'd0));
    assign any_bubble = (bubble_phase == 2'd2) & ~bubble_waits;
    assign accept_hold = ((bubble_phase == 2'd0) & any_request) | ((bubble_phase == 2'd2) & bubble_waits);

    always @(posedge clock[3]) begin
        if (reset) begin
            bubble_phase <= 2'd0;
        end else if (((bubble_phase == 2'd0) & any_request) | (bubble_phase == 2'd1) | any_bubble) begin
            bubble_phase <= any_bubble ? 2'd0 : bubble_phase + 2'd1;
        end
    end

    assign invalidation_grant = any_bubble & invalidation_request;
    assign fill_bubble_grant = any_bubble & fill_bubble_request & ~invalidation_request;
    assign completion_bubble_grant = any_bubble & completion_only;

    assign issue_allowed = (mode == MODE_RUN) | (mode == MODE_DRAIN);
    assign issue = issue_allowed & head_valid & (response_credits != 4'd0) & ~any_bubble;

    wire [1:0] head_operation;

    assign head_operation = head_data[79:78];

    // ------------------------------------------------------------------------------
    // Stage 1 segment operations
    // ------------------------------------------------------------------------------

    reg segment_clear;

    assign segment_compare_valid = issue & (head_operation == TRANSLATE);
    assign segment_compare_esid = head_data[63:28];
    assign segment_tag_write = issue & (head_operation == TAG_WRITE);
    assign segment_tag_index = head_data[76:72];
    assign segment_tag_valid = head_data[77];
    assign segment_tag_esid = head_data[35:0];
    assign segment_invalidate_all = (issue & (head_operation == INVALIDATE_ALL)) | segment_clear;

    // ------------------------------------------------------------------------------
    // Stage 2 register
    // ------------------------------------------------------------------------------

    reg        stage2_valid;
    reg        stage2_invalidation;
    reg [1:0]  stage2_operation;
    reg [7:0]  stage2_tag;
    reg [4:0]  stage2_index;
    reg [55:0] stage2_payload;

    always @(posedge clock[2]) begin
        if (reset) begin
            stage2_valid <= 1'b0;
            stage2_invalidation <= 1'b0;
        end else begin
            stage2_valid <= issue;
            stage2_invalidation <= invalidation_grant;
        end
    end

    always @(posedge clock[2]) begin
        stage2_operation <= head_operation;
        stage2_tag <= head_data[71:64];
        stage2_index <= head_data[76:72];
        stage2_payload <= head_data[55:0];
    end

    assign segment_data_write = stage2_valid & (stage2_operation == DATA_WRITE);
    assign segment_data_index = stage2_index;
    assign segment_data_word = stage2_payload;

    // ------------------------------------------------------------------------------
    // Stage 3 register
    // ------------------------------------------------------------------------------

    reg        stage3_valid;
    reg        stage3_invalidation;
    reg [1:0]  stage3_operation;
    reg [7:0]  stage3_tag;
    reg [15:0] stage3_address;

    always @(posedge clock[3]) begin
        if (reset) begin
            stage3_valid <= 1'b0;
            stage3_invalidation <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_invalidation <= stage2_invalidation;
        end
    end

    always @(posedge clock[3]) begin
        stage3_operation <= stage2_operation;
        stage3_tag <= stage2_tag;
        stage3_address <= stage2_payload[27:12];
    end

    // ------------------------------------------------------------------------------
    // Stage 3 hash and prefetch compare
    // ------------------------------------------------------------------------------

    wire        stage3_translate;
    wire        stage3_lookup;
    wire [1:0]  stage3_status;
    wire [67:0] stage3_key;

    assign stage3_translate = stage3_valid & (stage3_operation == TRANSLATE);
    assign stage3_lookup = stage3_translate & segment_hit & (segment_page_size != 2'b11);

    assign stage3_status = (stage3_operation != TRANSLATE) ? FOUND : (~segment_hit ? SEGMENT_MISS : NOT_FOUND);

    assign hash_address = stage3_address;

    assign stage3_key = {segment_page_size, segment_vsid, hash_page_index};

    assign prefetch_lookup_valid = stage3_lookup;

    // ------------------------------------------------------------------------------
    // Stage 4 register
    // ------------------------------------------------------------------------------

    reg        stage4_valid;
    reg        stage4_invalidation;
    reg        stage4_kind;
    reg [1:0]  stage4_status;
    reg [7:0]  stage4_tag;
    reg [67:0] stage4_key;
    reg [4:0]  stage4_avpn_low;
    reg [32:0] stage4_primary_group;
    reg [32:0] stage4_secondary_group;
    reg [5:0]  stage4_set;
    reg [26:0] stage4_primary_tag;
    reg [26:0] stage4_secondary_tag;

    always @(posedge clock[0]) begin
        if (reset) begin
            stage4_valid <= 1'b0;
            stage4_invalidation <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
            stage4_invalidation <= stage3_invalidation;
        end
    end

    always @(posedge clock[0]) begin
        stage4_kind <= stage3_lookup ? KIND_LOOKUP : KIND_STATUS;
        stage4_status <= stage3_status;
        stage4_tag <= stage3_tag;
        stage4_key <= stage3_key;
        stage4_avpn_low <= stage3_address[15:11];
        stage4_primary_group <= hash_primary_group;
        stage4_secondary_group <= hash_secondary_group;
        stage4_set <= hash_set;
        stage4_primary_tag <= hash_primary_tag;
        stage4_secondary_tag <= hash_secondary_tag;
    end

    // ------------------------------------------------------------------------------
    // Stage 4 group read and free slot
    // ------------------------------------------------------------------------------

    wire stage4_read;
    wire stage4_free;

    assign stage4_read = stage4_valid & (stage4_kind == KIND_LOOKUP) & ~prefetch_hit;
    assign stage4_free = ~stage4_read & ~stage4_invalidation & (mode != MODE_GRANT);

    assign lookup_read = stage4_read;
    assign lookup_set = stage4_set;
    assign lookup_avpn = {stage4_key[65:16], stage4_avpn_low};
    assign lookup_page_size = stage4_key[67:66];
    assign lookup_primary_tag = stage4_primary_tag;
    assign lookup_secondary_tag = stage4_secondary_tag;

    assign invalidation_slot = stage4_invalidation;

    // ------------------------------------------------------------------------------
    // Invalidation marking of stages 5 to 7
    // ------------------------------------------------------------------------------

    // The held key is stable for several cycles before the marking cycle, so
    // stage 7 takes its key compare registered from stage 6 to keep it off
    // the path from the miss hand-off to the response register.

    reg        stage5_valid;
    reg        stage5_kind;
    reg [67:0] stage5_key;
    reg        stage6_valid;
    reg        stage6_kind;
    reg [67:0] stage6_key;
    reg        stage6_marked;
    reg        stage7_valid;
    reg [67:0] stage7_key;
    reg        stage7_key_match;
    reg        stage7_marked;
    reg [1:0]  stage7_outcome;

    wire mark_stage5;
    wire mark_stage6;
    wire mark_stage7;

    assign mark_stage5 = invalidation_mark & (stage5_kind == KIND_LOOKUP) & (stage5_key == invalidation_key);
    assign mark_stage6 = invalidation_mark & (stage6_kind == KIND_LOOKUP) & (stage6_key == invalidation_key);
    assign mark_stage7 = invalidation_mark & (stage7_outcome != OUTCOME_STATUS) & stage7_key_match;

    // ------------------------------------------------------------------------------
    // Stage 5 register
    // ------------------------------------------------------------------------------

    reg        stage5_prefetch;
    reg [61:0] stage5_prefetch_data;
    reg [1:0]  stage5_status;
    reg [7:0]  stage5_tag;
    reg [32:0] stage5_primary_group;
    reg [32:0] stage5_secondary_group;

    always @(posedge clock[1]) begin
        if (reset) begin
            stage5_valid <= 1'b0;
        end else begin
            stage5_valid <= stage4_valid;
        end
    end

    always @(posedge clock[1]) begin
        stage5_kind <= stage4_kind;
        stage5_prefetch <= prefetch_hit & (stage4_kind == KIND_LOOKUP);
        stage5_prefetch_data <= prefetch_data;
        stage5_status <= stage4_status;
        stage5_tag <= stage4_tag;
        stage5_key <= stage4_key;
        stage5_primary_group <= stage4_primary_group;
        stage5_secondary_group <= stage4_secondary_group;
    end

    // ------------------------------------------------------------------------------
    // Stage 6 register
    // ------------------------------------------------------------------------------

    reg        stage6_prefetch;
    reg [61:0] stage6_prefetch_data;
    reg [1:0]  stage6_status;
    reg [7:0]  stage6_tag;
    reg [32:0] stage6_primary_group;
    reg [32:0] stage6_secondary_group;

    always @(posedge clock[2]) begin
        if (reset) begin
            stage6_valid <= 1'b0;
        end else begin
            stage6_valid <= stage5_valid;
        end
    end

    always @(posedge clock[2]) begin
        stage6_kind <= stage5_kind;
        stage6_prefetch <= stage5_prefetch;
        stage6_prefetch_data <= stage5_prefetch_data;
        stage6_status <= stage5_status;
        stage6_tag <= stage5_tag;
        stage6_key <= stage5_key;
        stage6_primary_group <= stage5_primary_group;
        stage6_secondary_group <= stage5_secondary_group;
        stage6_marked <= mark_stage5;
    end

    // ------------------------------------------------------------------------------
    // Stage 6 outcome
    // ------------------------------------------------------------------------------

    wire       both_cached;
    wire       any_locked;
    wire [1:0] stage6_outcome;
    wire [1:0] stage6_status_final;

    assign both_cached = select_primary_cached & select_secondary_cached;
    assign any_locked = select_primary_locked | select_secondary_locked;

    assign stage6_outcome = (stage6_kind == KIND_STATUS) ? OUTCOME_STATUS : (stage6_prefetch ? OUTCOME_PREFETCH : (select_hit ? OUTCOME_GROUP : ((both_cached & ~any_locked) ? OUTCOME_STATUS : OUTCOME_MISS)));
    assign stage6_status_final = (stage6_kind == KIND_STATUS) ? stage6_status : NOT_FOUND;

    // ------------------------------------------------------------------------------
    // Stage 7 register
    // ------------------------------------------------------------------------------

    reg [1:0]  stage7_status;
    reg [7:0]  stage7_tag;
    reg [61:0] stage7_prefetch_data;
    reg [32:0] stage7_primary_group;
    reg [32:0] stage7_secondary_group;
    reg        stage7_need_primary;
    reg        stage7_need_secondary;

    always @(posedge clock[3]) begin
        if (reset) begin
            stage7_valid <= 1'b0;
        end else begin
            stage7_valid <= stage6_valid;
        end
    end

    // A locked match sends its own group to the L2 again
    always @(posedge clock[3]) begin
        stage7_outcome <= stage6_outcome;
        stage7_status <= stage6_status_final;
        stage7_tag <= stage6_tag;
        stage7_key <= stage6_key;
        stage7_key_match <= (stage6_key == invalidation_key);
        stage7_prefetch_data <= stage6_prefetch_data;
        stage7_primary_group <= stage6_primary_group;
        stage7_secondary_group <= stage6_secondary_group;
        stage7_need_primary <= ~select_primary_cached | select_primary_locked;
        stage7_need_secondary <= ~select_secondary_cached | select_secondary_locked;
        stage7_marked <= stage6_marked | mark_stage6;
    end

    // ------------------------------------------------------------------------------
    // Stage 7 miss hand-off and response
    // ------------------------------------------------------------------------------

    wire        stage7_miss;
    wire        stage7_cancelled;
    wire        miss_handed;
    wire [1:0]  response_status;
    wire [61:0] response_data;
    wire        response_translation;

    assign stage7_miss = stage7_valid & (stage7_outcome == OUTCOME_MISS);
    assign stage7_cancelled = stage7_marked | mark_stage7;
    assign miss_handed = stage7_miss & ~stage7_cancelled & miss_slot_free;

    assign response_translation = (stage7_outcome == OUTCOME_GROUP) | (stage7_outcome == OUTCOME_PREFETCH);

    // A miss that reaches here was marked or found no free probe slot. A
    // not-found answer marked in stage 5 or 6 comes from the old table, so it
    // also becomes retry.
    assign response_status = (stage7_outcome == OUTCOME_STATUS) ? (((stage7_status == NOT_FOUND) & stage7_marked) ? RETRY : stage7_status) : ((stage7_marked | (stage7_outcome == OUTCOME_MISS)) ? RETRY : FOUND);
    assign response_data = (stage7_marked | ~response_translation) ? 62'd0 : ((stage7_outcome == OUTCOME_GROUP) ? second_data : stage7_prefetch_data);

    assign miss_valid = miss_handed;
    assign miss_tag = stage7_tag;
    assign miss_vsid = stage7_key[65:16];
    assign miss_page_index = stage7_key[15:0];
    assign miss_page_size = stage7_key[67:66];
    assign miss_primary_group = stage7_primary_group;
    assign miss_secondary_group = stage7_secondary_group;
    assign miss_need_primary = stage7_need_primary;
    assign miss_need_secondary = stage7_need_secondary;

    // ------------------------------------------------------------------------------
    // Completion slotting
    // ------------------------------------------------------------------------------

    // A completion takes the place of a miss handed to the probe engine and
    // inherits its credit. In a slot with no op it needs a spare credit
    // beyond the one that an issue in the same cycle may use. It enters only
    // while the skid entries of the response buffer are empty, so that after
    // a response stall it never queues ahead of the hits behind it.
    //
    // A completion bubble takes a place when it issues, and the completion
    // enters that place in the bubble's stage-7 cycle whatever the skid
    // entries hold. Without it a core that drops core_rsp_ready now and then
    // keeps the spare credit or the empty skid from ever meeting the bubble,
    // and the completion starves.
    wire       slot_empty;
    wire       bubble_place;
    wire       place_open;
    reg  [7:2] completion_bubble_stage;

    assign completion_reserve = completion_bubble_grant;

    always @(posedge clock[3]) begin
        if (reset) begin
            completion_bubble_stage <= 6'd0;
        end else begin
            completion_bubble_stage <= {completion_bubble_stage[6:2], completion_reserve};
        end
    end

    assign bubble_place = completion_bubble_stage[7];
    assign slot_empty = ~stage7_valid | miss_handed;
    assign place_open = response_skid_empty | bubble_place;

    // ------------------------------------------------------------------------------
    // Completion behind its fill
    // ------------------------------------------------------------------------------

    // A completion waits until its own line is in the group buffer, so that
    // a translate sent after the answer hits. The line is the one offered
    // when the completion appears with no fill running, else the one queued
    // behind the running fill, so at most two fills are awaited.
    reg        completion_seen;
    reg  [1:0] completion_fills;
    wire       completion_appears;
    wire       fill_pending;
    wire [1:0] fills_awaited;
    wire [1:0] fills_left;
    wire       completion_take;

    assign completion_appears = completion_valid & ~completion_seen;
    assign fill_pending = fill_valid | (fill_step != FILL_IDLE);

    assign fills_awaited = completion_appears ? ((fill_step != FILL_IDLE) ? 2'd2 : {1'b0, fill_valid}) : completion_fills;
    assign fills_left = fills_awaited - {1'b0, fill_done & (fills_awaited != 2'd0)};

    assign completion_take = completion_valid & place_open & slot_empty & ((fills_left == 2'd0) | ~fill_pending) & (stage7_valid | bubble_place | (response_credits > 4'd1));

    always @(posedge clock[0]) begin
        if (reset | completion_take) begin
            completion_seen <= 1'b0;
            completion_fills <= 2'd0;
        end else begin
            completion_seen <= completion_seen | completion_valid;
            completion_fills <= fills_left;
        end
    end

    assign completion_taken = completion_take;
    assign completion_extra = completion_take & ~stage7_valid & ~bubble_place;
    assign release_unused = (miss_handed | bubble_place) & ~completion_take;

    assign incoming_valid = (stage7_valid & ~miss_handed) | completion_take;
    assign incoming_data = completion_take ? {completion_tag, completion_status, completion_data} : {stage7_tag, response_status, response_data};
    assign incoming_key = stage7_key;
    // Found and not-found translate answers both come from the table, so
    // both are marked. Segment-op answers and retries are left alone.
    assign incoming_markable = completion_take ? (completion_status != RETRY) : ((response_translation | ((stage7_outcome == OUTCOME_STATUS) & (stage7_status == NOT_FOUND))) & ~stage7_marked);
    assign incoming_wildcard = completion_take;

    // ------------------------------------------------------------------------------
    // Predictor triggers
    // ------------------------------------------------------------------------------

    assign trigger_valid = miss_handed | (stage7_valid & (stage7_outcome == OUTCOME_PREFETCH) & ~stage7_cancelled);
    assign trigger_kind = ~miss_handed;
    assign trigger_vsid = stage7_key[65:16];
    assign trigger_page_index = stage7_key[15:0];
    assign trigger_page_size = stage7_key[67:66];

    // ------------------------------------------------------------------------------
    // Completion wait
    // ------------------------------------------------------------------------------

    reg [4:0] completion_wait;
    reg       completion_waited;

    always @(posedge clock[3]) begin
        if (reset | ~completion_valid | completion_take | completion_bubble_grant) begin
            completion_wait <= 5'd0;
            completion_waited <= 1'b0;
        end else begin
            completion_wait <= completion_wait + 5'd1;
            completion_waited <= (completion_wait == 5'd30) | completion_waited;
        end
    end

    assign completion_bubble_request = completion_waited & issue_allowed;

    // ------------------------------------------------------------------------------
    // Fill sequencer
    // ------------------------------------------------------------------------------

    reg [32:0] fill_group_held;
    reg [5:0]  fill_set_held;
    reg        fill_way_held;
    reg        fill_gap;
    reg [3:0]  fill_wait;
    reg        fill_waited;

    wire fill_start;
    wire fill_refuse;
    wire fill_cancel;
    wire fill_read_now;
    wire fill_invalidate_now;
    wire fill_second_now;
    wire fill_first_now;
    wire fill_progress;
    wire fill_stalled;
    wire clear_now;

    // A line of a candidate group offered while a broadcast is in progress
    // may hold data read before it, so it is refused with fill_done. This
    // also covers a line that the probe engine offers in the marking cycle.
    assign fill_refuse = invalidation_window & (fill_step == FILL_IDLE) & fill_valid & ((fill_group == invalidation_primary_group) | (fill_group == invalidation_secondary_group));
    assign fill_start = (fill_step == FILL_IDLE) & fill_valid & issue_allowed & ~invalidation_mark & ~fill_refuse;
    assign fill_cancel = invalidation_mark & (fill_step != FILL_IDLE) & (fill_step != FILL_DONE) & ((fill_group_held == invalidation_primary_group) | (fill_group_held == invalidation_secondary_group));

    assign fill_read_now = (fill_step == FILL_READ) & stage4_free & ~clear_now;
    assign fill_invalidate_now = (fill_step == FILL_INVALIDATE) & stage4_free & ~clear_now;
    assign fill_first_now = (fill_step == FILL_FIRST) & stage4_free & ~clear_now;

    // The first second-doubleword write waits two cycles after the victim tag
    // went invalid, so a lookup that read the old tag has read its data.
    assign fill_second_now = ((fill_step == FILL_SECOND_0) & ~fill_gap | (fill_step == FILL_SECOND_1)) & second_free;

    assign fill_progress = fill_read_now | fill_invalidate_now | fill_second_now | fill_first_now;
    assign fill_stalled = ((fill_step == FILL_READ) | (fill_step == FILL_INVALIDATE) | (fill_step == FILL_FIRST) | (fill_step == FILL_SECOND_1) | ((fill_step == FILL_SECOND_0) & ~fill_gap)) & ~fill_progress;

    always @(posedge clock[1]) begin
        if (reset) begin
            fill_step <= FILL_IDLE;
            fill_gap <= 1'b0;
        end else if (fill_cancel | fill_refuse) begin
            fill_step <= FILL_DONE;
        end else begin
            case (fill_step)
                FILL_IDLE: begin
                    if (fill_start) begin
                        fill_step <= FILL_READ;
                    end
                end
                FILL_READ: begin
                    if (fill_read_now) begin
                        fill_step <= FILL_CHOOSE;
                    end
                end
                FILL_CHOOSE: begin
                    fill_step <= FILL_INVALIDATE;
                end
                FILL_INVALIDATE: begin
                    if (fill_invalidate_now) begin
                        fill_step <= FILL_SECOND_0;
                        fill_gap <= 1'b1;
                    end
                end
                FILL_SECOND_0: begin
                    fill_gap <= 1'b0;
                    if (fill_second_now) begin
                        fill_step <= FILL_SECOND_1;
                    end
                end
                FILL_SECOND_1: begin
                    if (fill_second_now) begin
                        fill_step <= FILL_FIRST;
                    end
                end
                FILL_FIRST: begin
                    if (fill_first_now) begin
                        fill_step <= FILL_DONE;
                    end
                end
                default: begin
                    fill_step <= FILL_IDLE;
                end
            endcase
        end
    end

    always @(posedge clock[0]) begin
        if (fill_start) begin
            fill_group_held <= fill_group;
            fill_set_held <= fill_set;
        end
    end

    always @(posedge clock[0]) begin
        if (fill_step == FILL_CHOOSE) begin
            fill_way_held <= victim_way;
        end
    end

    // A step that has waited 16 cycles asks for one bubble
    always @(posedge clock[0]) begin
        if (reset | ~fill_stalled | fill_bubble_grant) begin
            fill_wait <= 4'd0;
            fill_waited <= 1'b0;
        end else begin
            fill_wait <= fill_wait + 4'd1;
            fill_waited <= (fill_wait == 4'd14) | fill_waited;
        end
    end

    assign fill_bubble_request = fill_waited & issue_allowed;

    assign fill_done = (fill_step == FILL_DONE);

    assign victim_read = fill_read_now;
    assign victim_invalidate = fill_invalidate_now;
    assign group_fill_write = fill_first_now;
    assign group_fill_set = fill_set_held;
    assign group_fill_way = fill_way_held;
    assign group_fill_tag = fill_group_held[32:6];
    assign second_write = fill_second_now;
    assign second_half = (fill_step == FILL_SECOND_1);

    // ------------------------------------------------------------------------------
    // Tag clear sequencer
    // ------------------------------------------------------------------------------

    reg [5:0] clear_count;
    reg       clear_running;

    // The invalidation bubble keeps stage 4 in its cycle and the sequence
    // resumes in the next one.
    assign clear_now = clear_running & ~stage4_invalidation;

    assign clear_write = clear_now | (stage4_invalidation & (mode != MODE_GRANT));
    assign clear_set = stage4_invalidation ? invalidation_set : clear_count;

    // ------------------------------------------------------------------------------
    // Mode control
    // ------------------------------------------------------------------------------

    reg  clear_pending;
    reg  segment_clear_pending;
    reg  flush_pulse;
    wire drained;
    wire clear_start;

    assign drained = request_idle & ~stage2_valid & ~stage3_valid & ~stage4_valid & ~stage5_valid & ~stage6_valid & ~stage7_valid & probe_idle & (fill_step == FILL_IDLE) & ~fill_valid & ~invalidation_busy;

    assign clear_start = (mode == MODE_DRAIN) & drained & ~bist_request & clear_pending & config_valid;

    always @(posedge clock[0]) begin
        if (reset) begin
            mode <= MODE_DRAIN;
        end else begin
            case (mode)
                MODE_RUN: begin
                    if (bist_request | clear_pending) begin
                        mode <= MODE_DRAIN;
                    end
                end
                MODE_DRAIN: begin
                    if (drained & bist_request) begin
                        mode <= MODE_GRANT;
                    end else if (clear_start) begin
                        mode <= MODE_CLEAR;
                    end else if (~bist_request & ~clear_pending) begin
                        mode <= MODE_RUN;
                    end
                end
                MODE_GRANT: begin
                    if (~bist_request) begin
                        mode <= MODE_DRAIN;
                    end
                end
                default: begin
                    if (clear_now & (clear_count == 6'd63)) begin
                        mode <= MODE_RUN;
                    end
                end
            endcase
        end
    end

    // The macros hold test patterns after a BIST run, so the run ends with
    // the same clear as a reset and also drops every segment.
    always @(posedge clock[1]) begin
        if (reset) begin
            clear_pending <= 1'b1;
            segment_clear_pending <= 1'b0;
        end else if (config_changed | ~config_valid | ((mode == MODE_GRANT) & (bist_done | ~bist_request))) begin
            clear_pending <= 1'b1;
            segment_clear_pending <= segment_clear_pending | (mode == MODE_GRANT);
        end else if (clear_start) begin
            clear_pending <= 1'b0;
            segment_clear_pending <= 1'b0;
        end
    end

    always @(posedge clock[1]) begin
        if (reset) begin
            clear_running <= 1'b0;
            clear_count <= 6'd0;
        end else if (clear_start) begin
            clear_running <= 1'b1;
            clear_count <= 6'd0;
        end else if (clear_now) begin
            clear_running <= (clear_count != 6'd63);
            clear_count <= clear_count + 6'd1;
        end
    end

    always @(posedge clock[3]) begin
        if (reset) begin
            flush_pulse <= 1'b0;
            segment_clear <= 1'b0;
        end else begin
            flush_pulse <= clear_start;
            segment_clear <= clear_start & segment_clear_pending;
        end
    end

    // ------------------------------------------------------------------------------
    // Active table
    // ------------------------------------------------------------------------------

    // Every hash uses this copy, which takes a new base or size only at the
    // start of the clear, so an op in flight never sees two tables.
    reg [51:35] active_base_high;
    reg [34:19] active_base_low;
    reg [5:0]   active_size;

    always @(posedge clock[1]) begin
        if (reset) begin
            active_base_high <= 17'd0;
        end else if (clear_start) begin
            active_base_high <= config_table_base[51:35];
        end
    end

    always @(posedge clock[3]) begin
        if (reset) begin
            active_base_low <= 16'd0;
        end else if (clear_start) begin
            active_base_low <= config_table_base[34:19];
        end
    end

    always @(posedge clock[0]) begin
        if (reset) begin
            active_size <= 6'd12;
        end else if (clear_start) begin
            active_size <= config_table_size;
        end
    end

    assign active_table_base = {active_base_high, active_base_low};
    assign active_table_size = active_size;

    // ------------------------------------------------------------------------------
    // Ready and grants
    // ------------------------------------------------------------------------------

    assign accept_enable = (mode == MODE_RUN) & config_valid & config_lookup_enable & ~bist_request & ~clear_pending & ~accept_hold;
    assign bist_grant = (mode == MODE_GRANT);
    assign flush = flush_pulse;
    assign prefetch_flush = flush_pulse;

    // ------------------------------------------------------------------------------
    // Counter pulses
    // ------------------------------------------------------------------------------

    reg accepted_pulse;
    reg group_hit_pulse;
    reg prefetch_hit_pulse;
    reg segment_miss_pulse;

    always @(posedge clock[0]) begin
        if (reset) begin
            accepted_pulse <= 1'b0;
            group_hit_pulse <= 1'b0;
            prefetch_hit_pulse <= 1'b0;
        end else begin
            accepted_pulse <= issue;
            group_hit_pulse <= stage7_valid & (stage7_outcome == OUTCOME_GROUP) & ~stage7_marked;
            prefetch_hit_pulse <= stage7_valid & (stage7_outcome == OUTCOME_PREFETCH) & ~stage7_marked;
        end
    end

    always @(posedge clock[1]) begin
        if (reset) begin
            segment_miss_pulse <= 1'b0;
        end else begin
            segment_miss_pulse <= stage7_valid & (stage7_outcome == OUTCOME_STATUS) & (stage7_status == SEGMENT_MISS);
        end
    end

    assign count_accepted = accepted_pulse;
    assign count_group_hit = group_hit_pulse;
    assign count_prefetch_hit = prefetch_hit_pulse;
    assign count_segment_miss = segment_miss_pulse;

endmodule
