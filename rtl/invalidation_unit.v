// ==============================================================================
// invalidation_unit.v : invalidation broadcast intake, ordering and acknowledge
// ==============================================================================

module invalidation_unit (
    input  wire [3:0]   clock,
    input  wire         reset,

    // Broadcast port
    input  wire         inv_valid,
    input  wire [67:0]  inv_data,
    output wire         inv_ack,

    // Table size for the hash
    input  wire [5:0]   config_table_size,
    input  wire [51:19] config_table_base,

    // Bubble towards stage 4
    output wire         bubble_request,
    input  wire         bubble_grant,
    input  wire         invalidation_slot,
    input  wire         response_hold,

    // Held broadcast
    output wire         window,
    output wire         busy,
    output wire [67:0]  key,
    output wire [5:0]   set,

    // Marking, in the cycle the bubble holds stage 4
    output wire         invalidate_valid,
    output wire [49:0]  invalidate_vsid,
    output wire [15:0]  invalidate_page_index,
    output wire [1:0]   invalidate_page_size,
    output wire [32:0]  invalidate_primary_group,
    output wire [32:0]  invalidate_secondary_group,

    output wire         count_invalidation
);

    // ------------------------------------------------------------------------------
    // Broadcast port flops
    // ------------------------------------------------------------------------------

    reg        inv_valid_q;
    reg [67:0] inv_data_q;
    reg        inv_ack_q;

    always @(posedge clock[0]) begin
        if (reset) begin
            inv_valid_q <= 1'b0;
        end else begin
            inv_valid_q <= inv_valid;
        end
    end

    always @(posedge clock[0]) begin
        inv_data_q <= inv_data;
    end

    // ------------------------------------------------------------------------------
    // Hash of the named page
    // ------------------------------------------------------------------------------

    wire [15:0] page_index;
    wire [32:0] primary_group;
    wire [32:0] secondary_group;
    wire [5:0]  page_set;
    wire [26:0] primary_tag;
    wire [26:0] secondary_tag;
    wire [44:0] primary_address;
    wire [44:0] secondary_address;

    hash_unit u_hash_unit (
        .vsid              (inv_data_q[48:16]),
        .address           (inv_data_q[15:0]),
        .page_size         (inv_data_q[67:66]),
        .table_size        (config_table_size),
        .table_base        (config_table_base),
        .page_index        (page_index),
        .primary_group     (primary_group),
        .secondary_group   (secondary_group),
        .set               (page_set),
        .primary_tag       (primary_tag),
        .secondary_tag     (secondary_tag),
        .primary_address   (primary_address),
        .secondary_address (secondary_address)
    );

    // ------------------------------------------------------------------------------
    // Held broadcast
    // ------------------------------------------------------------------------------

    reg [1:0]  held_page_size;
    reg [49:0] held_vsid;
    reg [15:0] held_page_index;
    reg [32:0] held_primary_group;
    reg [32:0] held_secondary_group;
    reg [5:0]  held_set;

    localparam IDLE    = 2'd0;
    localparam REQUEST = 2'd1;
    localparam WAIT    = 2'd2;
    localparam ACK     = 2'd3;

    reg [1:0] state;
    wire      capture;

    assign capture = (state == IDLE) & inv_valid_q;

    always @(posedge clock[3]) begin
        if (capture) begin
            held_page_size <= inv_data_q[67:66];
            held_vsid <= inv_data_q[65:16];
        end
    end

    always @(posedge clock[1]) begin
        if (capture) begin
            held_page_index <= page_index;
        end
    end

    always @(posedge clock[2]) begin
        if (capture) begin
            held_primary_group <= primary_group;
            held_secondary_group <= secondary_group;
            held_set <= page_set;
        end
    end

    // ------------------------------------------------------------------------------
    // Ordering sequence
    // ------------------------------------------------------------------------------

    // The window opens the cycle after capture and stays open until the
    // acknowledge, so that prefetch writes read before the broadcast are
    // dropped and matching entries are removed in every cycle of it.
    always @(posedge clock[3]) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (inv_valid_q) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (bubble_grant) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (invalidation_slot) begin
                        state <= ACK;
                    end
                end
                default: begin
                    if (~response_hold) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign invalidate_valid = (state == WAIT) & invalidation_slot;

    // The hold falls in the cycle after the core took the named answer, so
    // the acknowledge follows that handshake by at least two cycles.
    always @(posedge clock[0]) begin
        if (reset) begin
            inv_ack_q <= 1'b0;
        end else begin
            inv_ack_q <= (state == ACK) & ~response_hold;
        end
    end

    // ------------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------------

    assign inv_ack = inv_ack_q;
    assign count_invalidation = inv_ack_q;

    assign bubble_request = (state == REQUEST);
    assign window = (state != IDLE);
    assign busy = (state != IDLE) | inv_valid_q;

    assign key = {held_page_size, held_vsid, held_page_index};
    assign set = held_set;

    assign invalidate_vsid = held_vsid;
    assign invalidate_page_index = held_page_index;
    assign invalidate_page_size = held_page_size;
    assign invalidate_primary_group = held_primary_group;
    assign invalidate_secondary_group = held_secondary_group;

endmodule
