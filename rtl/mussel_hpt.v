// ==============================================================================
// mussel_hpt.v : hashed-page-table translation prefetcher top level
// ==============================================================================

module mussel_hpt #(
    parameter STREAMS = 8
) (
    // Core clock and reset
    input  wire         core_clk,
    input  wire         core_rst_n,

    // Core request and response
    input  wire         core_req_valid,
    output wire         core_req_ready,
    input  wire [79:0]  core_req_data,
    output wire         core_rsp_valid,
    input  wire         core_rsp_ready,
    output wire [71:0]  core_rsp_data,

    // L2 request and fill
    output wire         l2_req_valid,
    output wire [44:0]  l2_req_addr,
    output wire [2:0]   l2_req_id,
    input  wire         l2_req_credit,
    input  wire         l2_fill_valid,
    input  wire [2:0]   l2_fill_id,
    input  wire [1:0]   l2_fill_beat,
    input  wire [255:0] l2_fill_data,
    output wire         l2_fill_credit,

    // Invalidation
    input  wire         inv_valid,
    input  wire [67:0]  inv_data,
    output wire         inv_ack,

    // AHB-Lite
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,

    // Test
    input  wire         test_clk,
    input  wire         test_mode,
    input  wire         scan_enable,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // ------------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------------

    wire [3:0] core_clock;
    wire [3:0] bus_clock;
    wire       core_reset;
    wire       bus_reset;
    wire       core_reset_in_bus;
    wire       bus_reset_in_core;

    clock_reset u_clock_reset (
        .core_clk          (core_clk),
        .hclk              (hclk),
        .test_clk          (test_clk),
        .test_mode         (test_mode),
        .scan_enable       (scan_enable),
        .core_rst_n        (core_rst_n),
        .hresetn           (hresetn),
        .core_clock        (core_clock),
        .bus_clock         (bus_clock),
        .core_reset        (core_reset),
        .bus_reset         (bus_reset),
        .core_reset_in_bus (core_reset_in_bus),
        .bus_reset_in_core (bus_reset_in_core)
    );

    // The flow stitches the chains, so the RTL has no scan path
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------------
    // Configuration, counters and BIST control
    // ------------------------------------------------------------------------------

    wire         config_valid;
    wire         config_lookup_enable;
    wire         config_prefetch_enable;
    wire [51:19] config_table_base;
    wire [5:0]   config_table_size;
    wire [3:0]   config_retry_limit;
    wire         config_changed;

    wire         count_accepted;
    wire         count_group_hit;
    wire         count_prefetch_hit;
    wire         count_segment_miss;
    wire         count_not_found;
    wire         count_retry;
    wire         count_invalidation;
    wire         count_l2_read;

    wire         bist_start;
    wire [31:0]  bist_seed;
    wire         bist_finished;
    wire [11:0]  bist_result;

    ahb_registers u_ahb_registers (
        .bus_clock              (bus_clock),
        .bus_reset              (bus_reset),
        .core_reset_in_bus      (core_reset_in_bus),
        .core_clock             (core_clock),
        .core_reset             (core_reset),
        .bus_reset_in_core      (bus_reset_in_core),
        .scan_enable            (scan_enable),
        .hsel                   (hsel),
        .haddr                  (haddr),
        .htrans                 (htrans),
        .hwrite                 (hwrite),
        .hsize                  (hsize),
        .hwdata                 (hwdata),
        .hready                 (hready),
        .hrdata                 (hrdata),
        .hreadyout              (hreadyout),
        .hresp                  (hresp),
        .config_valid           (config_valid),
        .config_lookup_enable   (config_lookup_enable),
        .config_prefetch_enable (config_prefetch_enable),
        .config_table_base      (config_table_base),
        .config_table_size      (config_table_size),
        .config_retry_limit     (config_retry_limit),
        .config_changed         (config_changed),
        .count_accepted         (count_accepted),
        .count_group_hit        (count_group_hit),
        .count_prefetch_hit     (count_prefetch_hit),
        .count_segment_miss     (count_segment_miss),
        .count_not_found        (count_not_found),
        .count_retry            (count_retry),
        .count_invalidation     (count_invalidation),
        .count_l2_read          (count_l2_read),
        .bist_start             (bist_start),
        .bist_seed              (bist_seed),
        .bist_finished          (bist_finished),
        .bist_result            (bist_result)
    );

    // ------------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------------

    wire         bist_request;
    wire         bist_grant;
    wire         bist_done;
    wire         bist_select;
    wire         bist_clear;
    wire [11:0]  bist_fail;

    wire         bist_vsid_enable;
    wire         bist_vsid_write;
    wire [4:0]   bist_vsid_address;
    wire [45:0]  bist_vsid_data;
    wire [45:0]  bist_vsid_expect;
    wire         bist_vsid_compare;
    wire         bist_tag_enable;
    wire         bist_tag_write;
    wire [5:0]   bist_tag_address;
    wire [27:0]  bist_tag_data;
    wire [27:0]  bist_tag_expect;
    wire         bist_tag_compare;
    wire         bist_first_enable;
    wire         bist_first_write;
    wire [5:0]   bist_first_address;
    wire [255:0] bist_first_data;
    wire [255:0] bist_first_expect;
    wire         bist_first_compare;
    wire         bist_second_enable;
    wire         bist_second_write;
    wire [7:0]   bist_second_address;
    wire [63:0]  bist_second_data;
    wire [63:0]  bist_second_expect;
    wire         bist_second_compare;

    memory_bist u_memory_bist (
        .clock               (core_clock),
        .reset               (core_reset),
        .bist_start          (bist_start),
        .bist_seed           (bist_seed),
        .bist_finished       (bist_finished),
        .bist_result         (bist_result),
        .bist_request        (bist_request),
        .bist_grant          (bist_grant),
        .bist_done           (bist_done),
        .bist_select         (bist_select),
        .bist_clear          (bist_clear),
        .bist_vsid_enable    (bist_vsid_enable),
        .bist_vsid_write     (bist_vsid_write),
        .bist_vsid_address   (bist_vsid_address),
        .bist_vsid_data      (bist_vsid_data),
        .bist_vsid_expect    (bist_vsid_expect),
        .bist_vsid_compare   (bist_vsid_compare),
        .bist_tag_enable     (bist_tag_enable),
        .bist_tag_write      (bist_tag_write),
        .bist_tag_address    (bist_tag_address),
        .bist_tag_data       (bist_tag_data),
        .bist_tag_expect     (bist_tag_expect),
        .bist_tag_compare    (bist_tag_compare),
        .bist_first_enable   (bist_first_enable),
        .bist_first_write    (bist_first_write),
        .bist_first_address  (bist_first_address),
        .bist_first_data     (bist_first_data),
        .bist_first_expect   (bist_first_expect),
        .bist_first_compare  (bist_first_compare),
        .bist_second_enable  (bist_second_enable),
        .bist_second_write   (bist_second_write),
        .bist_second_address (bist_second_address),
        .bist_second_data    (bist_second_data),
        .bist_second_expect  (bist_second_expect),
        .bist_second_compare (bist_second_compare),
        .bist_fail           (bist_fail)
    );

    // ------------------------------------------------------------------------------
    // Core port
    // ------------------------------------------------------------------------------

    wire        accept_enable;
    wire        head_valid;
    wire [79:0] head_data;
    wire        issue;
    wire        request_idle;
    wire        incoming_valid;
    wire [71:0] incoming_data;
    wire [67:0] incoming_key;
    wire        incoming_markable;
    wire        incoming_wildcard;
    wire        release_unused;
    wire        completion_extra;
    wire        completion_reserve;
    wire [3:0]  response_credits;
    wire        response_skid_empty;

    wire        invalidate_valid;
    wire [67:0] invalidation_key;
    wire        response_hold;

    wire [51:19] active_table_base;
    wire [5:0]   active_table_size;

    core_port u_core_port (
        .clock             (core_clock),
        .reset             (core_reset),
        .test_enable       (scan_enable),
        .core_req_valid    (core_req_valid),
        .core_req_ready    (core_req_ready),
        .core_req_data     (core_req_data),
        .core_rsp_valid    (core_rsp_valid),
        .core_rsp_ready    (core_rsp_ready),
        .core_rsp_data     (core_rsp_data),
        .accept_enable     (accept_enable),
        .head_valid        (head_valid),
        .head_data         (head_data),
        .issue             (issue),
        .request_idle      (request_idle),
        .incoming_valid    (incoming_valid),
        .incoming_data     (incoming_data),
        .incoming_key      (incoming_key),
        .incoming_markable (incoming_markable),
        .incoming_wildcard (incoming_wildcard),
        .release_unused    (release_unused),
        .completion_extra  (completion_extra),
        .completion_reserve (completion_reserve),
        .response_credits  (response_credits),
        .response_skid_empty (response_skid_empty),
        .mark_valid        (invalidate_valid),
        .mark_key          (invalidation_key),
        .response_hold     (response_hold),
        .count_not_found   (count_not_found),
        .count_retry       (count_retry)
    );

    // ------------------------------------------------------------------------------
    // Segment buffer
    // ------------------------------------------------------------------------------

    wire        segment_compare_valid;
    wire [35:0] segment_compare_esid;
    wire        segment_tag_write;
    wire [4:0]  segment_tag_index;
    wire        segment_tag_valid;
    wire [35:0] segment_tag_esid;
    wire        segment_invalidate_all;
    wire        segment_data_write;
    wire [4:0]  segment_data_index;
    wire [55:0] segment_data_word;
    wire        segment_hit;
    wire [49:0] segment_vsid;
    wire [1:0]  segment_page_size;

    segment_buffer u_segment_buffer (
        .clock             (core_clock),
        .reset             (core_reset),
        .test_enable       (scan_enable),
        .compare_valid     (segment_compare_valid),
        .compare_esid      (segment_compare_esid),
        .tag_write         (segment_tag_write),
        .tag_index         (segment_tag_index),
        .tag_valid         (segment_tag_valid),
        .tag_esid          (segment_tag_esid),
        .invalidate_all    (segment_invalidate_all),
        .data_write        (segment_data_write),
        .data_index        (segment_data_index),
        .data_word         (segment_data_word),
        .segment_hit       (segment_hit),
        .segment_vsid      (segment_vsid),
        .segment_page_size (segment_page_size),
        .bist_vsid_select  (bist_select),
        .bist_vsid_enable  (bist_vsid_enable),
        .bist_vsid_write   (bist_vsid_write),
        .bist_vsid_address (bist_vsid_address),
        .bist_vsid_data    (bist_vsid_data),
        .bist_vsid_expect  (bist_vsid_expect),
        .bist_vsid_compare (bist_vsid_compare),
        .bist_vsid_clear   (bist_clear),
        .bist_vsid_fail    (bist_fail[1:0])
    );

    // ------------------------------------------------------------------------------
    // Lookup hash
    // ------------------------------------------------------------------------------

    wire [15:0] hash_address;
    wire [15:0] hash_page_index;
    wire [32:0] hash_primary_group;
    wire [32:0] hash_secondary_group;
    wire [5:0]  hash_set;
    wire [26:0] hash_primary_tag;
    wire [26:0] hash_secondary_tag;
    wire [44:0] hash_primary_address;
    wire [44:0] hash_secondary_address;

    hash_unit u_hash_unit (
        .vsid              (segment_vsid[32:0]),
        .address           (hash_address),
        .page_size         (segment_page_size),
        .table_size        (active_table_size),
        .table_base        (active_table_base),
        .page_index        (hash_page_index),
        .primary_group     (hash_primary_group),
        .secondary_group   (hash_secondary_group),
        .set               (hash_set),
        .primary_tag       (hash_primary_tag),
        .secondary_tag     (hash_secondary_tag),
        .primary_address   (hash_primary_address),
        .secondary_address (hash_secondary_address)
    );

    // ------------------------------------------------------------------------------
    // Prefetch buffer
    // ------------------------------------------------------------------------------

    wire        prefetch_lookup_valid;
    wire        prefetch_hit;
    wire [61:0] prefetch_data;
    wire        prefetch_flush;

    wire        prefetch_write_valid;
    wire [49:0] prefetch_write_vsid;
    wire [15:0] prefetch_write_page_index;
    wire [1:0]  prefetch_write_page_size;
    wire [61:0] prefetch_write_data;

    wire        invalidation_window;

    prefetch_buffer u_prefetch_buffer (
        .clock            (core_clock),
        .reset            (core_reset),
        .test_enable      (scan_enable),
        .lookup_valid     (prefetch_lookup_valid),
        .lookup_address   (hash_address),
        .lookup_vsid      (segment_vsid),
        .lookup_page_size (segment_page_size),
        .lookup_hit       (prefetch_hit),
        .lookup_data      (prefetch_data),
        .write_valid      (prefetch_write_valid),
        .write_key        ({prefetch_write_page_size, prefetch_write_vsid, prefetch_write_page_index}),
        .write_data       (prefetch_write_data),
        .remove_valid     (invalidation_window),
        .remove_key       (invalidation_key),
        .flush            (prefetch_flush)
    );

    // ------------------------------------------------------------------------------
    // Group buffer
    // ------------------------------------------------------------------------------

    wire          lookup_read;
    wire [5:0]    lookup_set;
    wire [54:0]   lookup_avpn;
    wire [1:0]    lookup_page_size;
    wire [26:0]   lookup_primary_tag;
    wire [26:0]   lookup_secondary_tag;
    wire          select_hit;
    wire          select_primary_cached;
    wire          select_secondary_cached;
    wire          select_primary_locked;
    wire          select_secondary_locked;
    wire          second_free;
    wire [61:0]   second_data;
    wire          victim_read;
    wire          victim_invalidate;
    wire          group_fill_write;
    wire          clear_write;
    wire [5:0]    clear_set;
    wire [5:0]    group_fill_set;
    wire          group_fill_way;
    wire [26:0]   group_fill_tag;
    wire          victim_way;
    wire          second_write;
    wire          second_half;
    wire [1023:0] fill_data;

    group_buffer u_group_buffer (
        .clock                   (core_clock),
        .reset                   (core_reset),
        .lookup_read             (lookup_read),
        .lookup_set              (lookup_set),
        .lookup_avpn             (lookup_avpn),
        .lookup_page_size        (lookup_page_size),
        .lookup_primary_tag      (lookup_primary_tag),
        .lookup_secondary_tag    (lookup_secondary_tag),
        .select_hit              (select_hit),
        .select_primary_cached   (select_primary_cached),
        .select_secondary_cached (select_secondary_cached),
        .select_primary_locked   (select_primary_locked),
        .select_secondary_locked (select_secondary_locked),
        .second_free             (second_free),
        .second_data             (second_data),
        .victim_read             (victim_read),
        .victim_invalidate       (victim_invalidate),
        .fill_write              (group_fill_write),
        .clear_write             (clear_write),
        .clear_set               (clear_set),
        .fill_set                (group_fill_set),
        .fill_way                (group_fill_way),
        .fill_tag                (group_fill_tag),
        .fill_data               (fill_data),
        .victim_way              (victim_way),
        .second_write            (second_write),
        .second_half             (second_half),
        .bist_tag_select         (bist_select),
        .bist_tag_enable         (bist_tag_enable),
        .bist_tag_write          (bist_tag_write),
        .bist_tag_address        (bist_tag_address),
        .bist_tag_data           (bist_tag_data),
        .bist_tag_expect         (bist_tag_expect),
        .bist_tag_compare        (bist_tag_compare),
        .bist_tag_clear          (bist_clear),
        .bist_tag_fail           (bist_fail[3:2]),
        .bist_first_select       (bist_select),
        .bist_first_enable       (bist_first_enable),
        .bist_first_write        (bist_first_write),
        .bist_first_address      (bist_first_address),
        .bist_first_data         (bist_first_data),
        .bist_first_expect       (bist_first_expect),
        .bist_first_compare      (bist_first_compare),
        .bist_first_clear        (bist_clear),
        .bist_first_fail         (bist_fail[7:4]),
        .bist_second_select      (bist_select),
        .bist_second_enable      (bist_second_enable),
        .bist_second_write       (bist_second_write),
        .bist_second_address     (bist_second_address),
        .bist_second_data        (bist_second_data),
        .bist_second_expect      (bist_second_expect),
        .bist_second_compare     (bist_second_compare),
        .bist_second_clear       (bist_clear),
        .bist_second_fail        (bist_fail[11:8])
    );

    // ------------------------------------------------------------------------------
    // Invalidation
    // ------------------------------------------------------------------------------

    wire        invalidation_request;
    wire        invalidation_grant;
    wire        invalidation_slot;
    wire        invalidation_busy;
    wire [5:0]  invalidation_set;
    wire [49:0] invalidate_vsid;
    wire [15:0] invalidate_page_index;
    wire [1:0]  invalidate_page_size;
    wire [32:0] invalidate_primary_group;
    wire [32:0] invalidate_secondary_group;

    invalidation_unit u_invalidation_unit (
        .clock                      (core_clock),
        .reset                      (core_reset),
        .inv_valid                  (inv_valid),
        .inv_data                   (inv_data),
        .inv_ack                    (inv_ack),
        .config_table_size          (active_table_size),
        .config_table_base          (active_table_base),
        .bubble_request             (invalidation_request),
        .bubble_grant               (invalidation_grant),
        .invalidation_slot          (invalidation_slot),
        .response_hold              (response_hold),
        .window                     (invalidation_window),
        .busy                       (invalidation_busy),
        .key                        (invalidation_key),
        .set                        (invalidation_set),
        .invalidate_valid           (invalidate_valid),
        .invalidate_vsid            (invalidate_vsid),
        .invalidate_page_index      (invalidate_page_index),
        .invalidate_page_size       (invalidate_page_size),
        .invalidate_primary_group   (invalidate_primary_group),
        .invalidate_secondary_group (invalidate_secondary_group),
        .count_invalidation         (count_invalidation)
    );

    // ------------------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------------------

    wire        miss_valid;
    wire [7:0]  miss_tag;
    wire [49:0] miss_vsid;
    wire [15:0] miss_page_index;
    wire [1:0]  miss_page_size;
    wire [32:0] miss_primary_group;
    wire [32:0] miss_secondary_group;
    wire        miss_need_primary;
    wire        miss_need_secondary;
    wire        miss_slot_free;

    wire        completion_valid;
    wire [7:0]  completion_tag;
    wire [1:0]  completion_status;
    wire [61:0] completion_data;
    wire        completion_taken;

    wire        fill_valid;
    wire [32:0] fill_group;
    wire [5:0]  fill_set;
    wire        fill_done;

    wire        trigger_valid;
    wire        trigger_kind;
    wire [49:0] trigger_vsid;
    wire [15:0] trigger_page_index;
    wire [1:0]  trigger_page_size;
    wire        probe_idle;
    wire        flush;

    lookup_pipeline u_lookup_pipeline (
        .clock                        (core_clock),
        .reset                        (core_reset),
        .config_valid                 (config_valid),
        .config_lookup_enable         (config_lookup_enable),
        .config_changed               (config_changed),
        .config_table_base            (config_table_base),
        .config_table_size            (config_table_size),
        .active_table_base            (active_table_base),
        .active_table_size            (active_table_size),
        .head_valid                   (head_valid),
        .head_data                    (head_data),
        .response_credits             (response_credits),
        .response_skid_empty          (response_skid_empty),
        .request_idle                 (request_idle),
        .accept_enable                (accept_enable),
        .issue                        (issue),
        .incoming_valid               (incoming_valid),
        .incoming_data                (incoming_data),
        .incoming_key                 (incoming_key),
        .incoming_markable            (incoming_markable),
        .incoming_wildcard            (incoming_wildcard),
        .release_unused               (release_unused),
        .completion_extra             (completion_extra),
        .completion_reserve           (completion_reserve),
        .segment_compare_valid        (segment_compare_valid),
        .segment_compare_esid         (segment_compare_esid),
        .segment_tag_write            (segment_tag_write),
        .segment_tag_index            (segment_tag_index),
        .segment_tag_valid            (segment_tag_valid),
        .segment_tag_esid             (segment_tag_esid),
        .segment_invalidate_all       (segment_invalidate_all),
        .segment_data_write           (segment_data_write),
        .segment_data_index           (segment_data_index),
        .segment_data_word            (segment_data_word),
        .segment_hit                  (segment_hit),
        .segment_vsid                 (segment_vsid),
        .segment_page_size            (segment_page_size),
        .hash_address                 (hash_address),
        .hash_page_index              (hash_page_index),
        .hash_primary_group           (hash_primary_group),
        .hash_secondary_group         (hash_secondary_group),
        .hash_set                     (hash_set),
        .hash_primary_tag             (hash_primary_tag),
        .hash_secondary_tag           (hash_secondary_tag),
        .prefetch_lookup_valid        (prefetch_lookup_valid),
        .prefetch_hit                 (prefetch_hit),
        .prefetch_data                (prefetch_data),
        .prefetch_flush               (prefetch_flush),
        .lookup_read                  (lookup_read),
        .lookup_set                   (lookup_set),
        .lookup_avpn                  (lookup_avpn),
        .lookup_page_size             (lookup_page_size),
        .lookup_primary_tag           (lookup_primary_tag),
        .lookup_secondary_tag         (lookup_secondary_tag),
        .select_hit                   (select_hit),
        .select_primary_cached        (select_primary_cached),
        .select_secondary_cached      (select_secondary_cached),
        .select_primary_locked        (select_primary_locked),
        .select_secondary_locked      (select_secondary_locked),
        .second_free                  (second_free),
        .second_data                  (second_data),
        .victim_read                  (victim_read),
        .victim_invalidate            (victim_invalidate),
        .group_fill_write             (group_fill_write),
        .clear_write                  (clear_write),
        .clear_set                    (clear_set),
        .group_fill_set               (group_fill_set),
        .group_fill_way               (group_fill_way),
        .group_fill_tag               (group_fill_tag),
        .victim_way                   (victim_way),
        .second_write                 (second_write),
        .second_half                  (second_half),
        .miss_valid                   (miss_valid),
        .miss_tag                     (miss_tag),
        .miss_vsid                    (miss_vsid),
        .miss_page_index              (miss_page_index),
        .miss_page_size               (miss_page_size),
        .miss_primary_group           (miss_primary_group),
        .miss_secondary_group         (miss_secondary_group),
        .miss_need_primary            (miss_need_primary),
        .miss_need_secondary          (miss_need_secondary),
        .miss_slot_free               (miss_slot_free),
        .completion_valid             (completion_valid),
        .completion_tag               (completion_tag),
        .completion_status            (completion_status),
        .completion_data              (completion_data),
        .completion_taken             (completion_taken),
        .fill_valid                   (fill_valid),
        .fill_group                   (fill_group),
        .fill_set                     (fill_set),
        .fill_done                    (fill_done),
        .trigger_valid                (trigger_valid),
        .trigger_kind                 (trigger_kind),
        .trigger_vsid                 (trigger_vsid),
        .trigger_page_index           (trigger_page_index),
        .trigger_page_size            (trigger_page_size),
        .probe_idle                   (probe_idle),
        .flush                        (flush),
        .invalidation_request         (invalidation_request),
        .invalidation_grant           (invalidation_grant),
        .invalidation_slot            (invalidation_slot),
        .invalidation_mark            (invalidate_valid),
        .invalidation_window          (invalidation_window),
        .invalidation_key             (invalidation_key),
        .invalidation_set             (invalidation_set),
        .invalidation_primary_group   (invalidate_primary_group),
        .invalidation_secondary_group (invalidate_secondary_group),
        .invalidation_busy            (invalidation_busy),
        .bist_request                 (bist_request),
        .bist_done                    (bist_done),
        .bist_grant                   (bist_grant),
        .count_accepted               (count_accepted),
        .count_group_hit              (count_group_hit),
        .count_prefetch_hit           (count_prefetch_hit),
        .count_segment_miss           (count_segment_miss)
    );

    // ------------------------------------------------------------------------------
    // Probe engine
    // ------------------------------------------------------------------------------

    wire        prefetch_request_valid;
    wire [49:0] prefetch_request_vsid;
    wire [15:0] prefetch_request_page_index;
    wire [1:0]  prefetch_request_page_size;
    wire [32:0] prefetch_request_primary_group;
    wire [32:0] prefetch_request_secondary_group;
    wire        prefetch_request_ready;
    wire        predictor_busy;

    probe_engine u_probe_engine (
        .clock                            (core_clock),
        .reset                            (core_reset),
        .test_enable                      (scan_enable),
        .config_table_base                (active_table_base),
        .config_table_size                (active_table_size),
        .config_retry_limit               (config_retry_limit),
        .l2_req_valid                     (l2_req_valid),
        .l2_req_addr                      (l2_req_addr),
        .l2_req_id                        (l2_req_id),
        .l2_req_credit                    (l2_req_credit),
        .l2_fill_valid                    (l2_fill_valid),
        .l2_fill_id                       (l2_fill_id),
        .l2_fill_beat                     (l2_fill_beat),
        .l2_fill_data                     (l2_fill_data),
        .l2_fill_credit                   (l2_fill_credit),
        .miss_valid                       (miss_valid),
        .miss_tag                         (miss_tag),
        .miss_vsid                        (miss_vsid),
        .miss_page_index                  (miss_page_index),
        .miss_page_size                   (miss_page_size),
        .miss_primary_group               (miss_primary_group),
        .miss_secondary_group             (miss_secondary_group),
        .miss_need_primary                (miss_need_primary),
        .miss_need_secondary              (miss_need_secondary),
        .miss_slot_free                   (miss_slot_free),
        .prefetch_request_valid           (prefetch_request_valid),
        .prefetch_request_vsid            (prefetch_request_vsid),
        .prefetch_request_page_index      (prefetch_request_page_index),
        .prefetch_request_page_size       (prefetch_request_page_size),
        .prefetch_request_primary_group   (prefetch_request_primary_group),
        .prefetch_request_secondary_group (prefetch_request_secondary_group),
        .prefetch_request_ready           (prefetch_request_ready),
        .completion_valid                 (completion_valid),
        .completion_tag                   (completion_tag),
        .completion_status                (completion_status),
        .completion_data                  (completion_data),
        .completion_taken                 (completion_taken),
        .prefetch_write_valid             (prefetch_write_valid),
        .prefetch_write_vsid              (prefetch_write_vsid),
        .prefetch_write_page_index        (prefetch_write_page_index),
        .prefetch_write_page_size         (prefetch_write_page_size),
        .prefetch_write_data              (prefetch_write_data),
        .fill_valid                       (fill_valid),
        .fill_group                       (fill_group),
        .fill_set                         (fill_set),
        .fill_data                        (fill_data),
        .fill_done                        (fill_done),
        .invalidate_valid                 (invalidate_valid),
        .invalidate_vsid                  (invalidate_vsid),
        .invalidate_page_index            (invalidate_page_index),
        .invalidate_page_size             (invalidate_page_size),
        .invalidate_primary_group         (invalidate_primary_group),
        .invalidate_secondary_group       (invalidate_secondary_group),
        .probe_idle                       (probe_idle),
        .flush                            (flush),
        .predictor_busy                   (predictor_busy),
        .count_l2_read                    (count_l2_read)
    );

    // ------------------------------------------------------------------------------
    // Stream predictor
    // ------------------------------------------------------------------------------

    stream_predictor #(
        .STREAMS (STREAMS)
    ) u_stream_predictor (
        .clock                            (core_clock),
        .reset                            (core_reset),
        .test_enable                      (scan_enable),
        .config_prefetch_enable           (config_prefetch_enable),
        .config_table_base                (active_table_base),
        .config_table_size                (active_table_size),
        .trigger_valid                    (trigger_valid),
        .trigger_kind                     (trigger_kind),
        .trigger_vsid                     (trigger_vsid),
        .trigger_page_index               (trigger_page_index),
        .trigger_page_size                (trigger_page_size),
        .flush                            (flush),
        .prefetch_request_valid           (prefetch_request_valid),
        .prefetch_request_vsid            (prefetch_request_vsid),
        .prefetch_request_page_index      (prefetch_request_page_index),
        .prefetch_request_page_size       (prefetch_request_page_size),
        .prefetch_request_primary_group   (prefetch_request_primary_group),
        .prefetch_request_secondary_group (prefetch_request_secondary_group),
        .prefetch_request_ready           (prefetch_request_ready),
        .busy                             (predictor_busy)
    );

endmodule
