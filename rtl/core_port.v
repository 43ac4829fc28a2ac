// ==============================================================================
// core_port.v : core request and response port registers
// ==============================================================================

module core_port (
    input  wire [3:0]  clock,
    input  wire        reset,
    input  wire        test_enable,

    // Core request port
    input  wire        core_req_valid,
    output wire        core_req_ready,
    input  wire [79:0] core_req_data,

    // Core response port
    output wire        core_rsp_valid,
    input  wire        core_rsp_ready,
    output wire [71:0] core_rsp_data,

    // Request head towards the pipeline
    input  wire        accept_enable,
    output wire        head_valid,
    output wire [79:0] head_data,
    input  wire        issue,
    output wire        request_idle,

    // Responses from stage 7
    input  wire        incoming_valid,
    input  wire [71:0] incoming_data,
    input  wire [67:0] incoming_key,
    input  wire        incoming_markable,
    input  wire        incoming_wildcard,
    input  wire        release_unused,
    input  wire        completion_extra,
    input  wire        completion_reserve,
    output wire [3:0]  response_credits,
    output wire        response_skid_empty,

    // Invalidation marking
    input  wire        mark_valid,
    input  wire [67:0] mark_key,
    output wire        response_hold,

    // Counter pulses of answers taken by the core
    output wire        count_not_found,
    output wire        count_retry
);

    genvar entry;

    // ------------------------------------------------------------------------------
    // Request port flops
    // ------------------------------------------------------------------------------

    // The pins go straight into flops, so the handshake is formed one cycle
    // later from the registered valid and the registered ready. Only the
    // ready copy is reset, which keeps even a reset gate off the input pins.
    reg        request_valid;
    reg        request_ready;
    reg [79:0] request_data;
    reg        ready;

    always @(posedge clock[1]) begin
        if (reset) begin
            request_ready <= 1'b0;
        end else begin
            request_ready <= ready;
        end
    end

    always @(posedge clock[1]) begin
        request_valid <= core_req_valid;
        request_data <= core_req_data;
    end

    wire port_valid;

    assign port_valid = request_valid & request_ready;

    // ------------------------------------------------------------------------------
    // Request skid buffer
    // ------------------------------------------------------------------------------

    reg  [1:0]  skid_count;
    wire [79:0] skid_data [0:1];
    wire [1:0]  skid_load;
    wire [79:0] skid_next [0:1];
    wire        skid_empty;
    wire [1:0]  skid_count_next;

    assign skid_empty = (skid_count == 2'd0);

    assign head_valid = ~skid_empty | port_valid;
    assign head_data = skid_empty ? request_data : skid_data[0];

    // Entry 0 is the oldest. An issue from the skid buffer shifts entry 1
    // down, and the port flop joins behind whatever remains.
    assign skid_load[0] = (skid_empty & port_valid & ~issue) | (~skid_empty & issue);
    assign skid_load[1] = ((skid_count == 2'd1) & port_valid & ~issue) | ((skid_count == 2'd2) & issue & port_valid);

    assign skid_next[0] = (skid_count == 2'd2) ? skid_data[1] : request_data;
    assign skid_next[1] = request_data;

    assign skid_count_next = skid_count + {1'b0, port_valid} - {1'b0, issue};

    // The two entries sit on groups 2 and 3, because the port flops and the
    // response register already load groups 1 and 0.
    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : skid
            wire       gated_clock;
            reg [79:0] data;

            clock_gate u_skid_gate (
                .clock       (clock[entry + 2]),
                .enable      (skid_load[entry]),
                .test_enable (test_enable),
                .gated_clock (gated_clock)
            );

            always @(posedge gated_clock) begin
                data <= skid_next[entry];
            end

            assign skid_data[entry] = data;
        end
    endgenerate

    always @(posedge clock[0]) begin
        if (reset) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count_next;
        end
    end

    // ------------------------------------------------------------------------------
    // Request ready
    // ------------------------------------------------------------------------------

    // The core may complete a handshake in every cycle that ready is shown,
    // so ready is given only while the skid buffer can take that request and
    // the one after it without an issue.
    always @(posedge clock[0]) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= accept_enable & ((skid_count_next + {1'b0, ready}) <= 2'd1);
        end
    end

    assign core_req_ready = ready;
    assign request_idle = skid_empty & ~port_valid & ~ready & ~request_ready;

    // ------------------------------------------------------------------------------
    // Response buffer
    // ------------------------------------------------------------------------------

    // An op reserves its place in the response buffer when it is issued in
    // its stage-1 cycle, and the place returns to the issue logic in the
    // cycle after its response leaves the stage-8 register. At one op per
    // cycle seven ops hold places while the eighth is issued, so the response
    // register and seven skid entries sustain the rate, and every op in
    // flight when core_rsp_ready falls still finds a place.
    localparam DEPTH        = 7;

    localparam KEY_BIT      = 72;
    localparam MARK_BIT     = 140;
    localparam WILDCARD_BIT = 141;
    localparam WIDTH        = 142;

    reg                   output_valid;
    reg [71:0]            output_data;
    reg [WIDTH-1:KEY_BIT] output_side;
    reg [2:0]             fifo_count;
    reg [2:0]             read_pointer;
    reg [2:0]             write_pointer;
    reg [3:0]             credits;

    wire [WIDTH-1:0] output_word;
    wire [WIDTH-1:0] fifo_marked [0:DEPTH-1];
    wire [WIDTH-1:0] incoming_word;
    wire [WIDTH-1:0] incoming_marked;
    wire [WIDTH-1:0] head_marked;
    wire             fifo_empty;
    wire [2:0]       read_pointer_next;
    wire [2:0]       write_pointer_next;

    assign output_word = {output_side, output_data};
    assign fifo_empty = (fifo_count == 3'd0);
    assign read_pointer_next = (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
    assign write_pointer_next = (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;

    assign incoming_word = {incoming_wildcard, incoming_markable, incoming_key, incoming_data};

    // ------------------------------------------------------------------------------
    // Invalidation marking
    // ------------------------------------------------------------------------------

    // A marked translation turns into a retry answer with zero data and is
    // no longer compared. Completions arrive without their page, so every
    // held completion answer is marked by any invalidation.
    function [WIDTH-1:0] marked;
        input [WIDTH-1:0] word;
        input             enable;
        input [67:0]      key;
        begin
            if (enable & word[MARK_BIT] & (word[WILDCARD_BIT] | (word[MARK_BIT-1:KEY_BIT] == key))) begin
                marked = {2'b00, word[MARK_BIT-1:KEY_BIT], word[71:64], 2'b10, 62'd0};
            end else begin
                marked = word;
            end
        end
    endfunction

    assign incoming_marked = marked(incoming_word, mark_valid, mark_key);

    // ------------------------------------------------------------------------------
    // Response skid entries
    // ------------------------------------------------------------------------------

    // An incoming response is written at the write pointer whenever it is
    // valid. The credits keep that place free, so only the pointer move
    // depends on core_rsp_ready.
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : response_entry
            wire             gated_clock;
            wire             write_here;
            wire             load;
            wire [WIDTH-1:0] current_marked;
            reg  [WIDTH-1:0] word;

            assign write_here = incoming_valid & (write_pointer == entry);
            assign current_marked = marked(word, mark_valid, mark_key);
            assign load = write_here | (mark_valid & word[MARK_BIT]);

            clock_gate u_entry_gate (
                .clock       (clock[entry % 4]),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clock (gated_clock)
            );

            always @(posedge gated_clock) begin
                if (write_here) begin
                    word <= incoming_marked;
                end else begin
                    word <= current_marked;
                end
            end

            assign fifo_marked[entry] = current_marked;
        end
    endgenerate

    // ------------------------------------------------------------------------------
    // Response register
    // ------------------------------------------------------------------------------

    // The response register loads whenever the core takes its word or it is
    // empty, and holds otherwise. An empty register means an empty skid, so
    // the next word never depends on core_rsp_ready, which reaches only the
    // load select of each bit. The register is placed against the core port
    // pins, which keeps that select inside the 650 ps input budget. The
    // next word and the load term without core_rsp_ready are kept nets, so
    // that synthesis cannot merge the word's own select (skid or incoming)
    // into each bit's load select: core_rsp_ready then reaches a bit through
    // the load OR, the buffer tree and the bit's hold mux only.
    wire             taken_valid;
    (* keep *) wire [WIDTH-1:0] taken_word;
    (* keep *) wire             output_refill;
    wire             output_load;

    // Each entry compares its own key, so the head needs only the select
    assign head_marked = fifo_marked[read_pointer];

    assign taken_valid = ~fifo_empty | incoming_valid;
    assign taken_word = fifo_empty ? incoming_marked : head_marked;
    assign output_refill = ~output_valid | reset;
    assign output_load = core_rsp_ready | output_refill;

    always @(posedge clock[0]) begin
        if (reset) begin
            output_valid <= 1'b0;
        end else if (output_load) begin
            output_valid <= taken_valid;
        end
    end

    always @(posedge clock[0]) begin
        if (output_load) begin
            output_data <= taken_word[71:0];
        end
    end

    // The page key only serves the marking and is kept on another group clock
    always @(posedge clock[3]) begin
        if (output_load) begin
            output_side <= taken_word[WIDTH-1:KEY_BIT];
        end
    end

    assign core_rsp_valid = output_valid;
    assign core_rsp_data = output_data;

    // ------------------------------------------------------------------------------
    // Shown answer hold
    // ------------------------------------------------------------------------------

    // A shown answer is never changed. When a broadcast names it, the
    // acknowledge waits until the core has taken it, and a handshake in the
    // marking cycle itself needs no hold.
    reg  shown_hold;
    wire shown_match;

    assign shown_match = mark_valid & output_valid & output_side[MARK_BIT] & (output_side[WILDCARD_BIT] | (output_side[MARK_BIT-1:KEY_BIT] == mark_key));

    always @(posedge clock[1]) begin
        if (reset) begin
            shown_hold <= 1'b0;
        end else if (core_rsp_ready) begin
            shown_hold <= 1'b0;
        end else begin
            shown_hold <= shown_hold | shown_match;
        end
    end

    assign response_hold = shown_hold;

    // ------------------------------------------------------------------------------
    // Response pointers
    // ------------------------------------------------------------------------------

    // As for the credits, each next count and pointer is a kept net, so
    // that core_rsp_ready only selects between them
    wire       taken_push;
    wire       held_push;
    (* keep *) wire [2:0] taken_count;
    (* keep *) wire [2:0] held_count;
    (* keep *) wire [2:0] taken_write_pointer;
    (* keep *) wire [2:0] held_write_pointer;

    assign taken_push = incoming_valid & ~fifo_empty;
    assign held_push = incoming_valid & output_valid;
    assign taken_count = fifo_count - {2'd0, ~fifo_empty} + {2'd0, taken_push};
    assign held_count = fifo_count + {2'd0, held_push};
    assign taken_write_pointer = taken_push ? write_pointer_next : write_pointer;
    assign held_write_pointer = held_push ? write_pointer_next : write_pointer;

    always @(posedge clock[2]) begin
        if (reset) begin
            fifo_count <= 3'd0;
            read_pointer <= 3'd0;
        end else if (core_rsp_ready) begin
            fifo_count <= taken_count;
            read_pointer <= fifo_empty ? read_pointer : read_pointer_next;
        end else begin
            fifo_count <= held_count;
        end
    end

    always @(posedge clock[3]) begin
        if (reset) begin
            write_pointer <= 3'd0;
        end else if (core_rsp_ready) begin
            write_pointer <= taken_write_pointer;
        end else begin
            write_pointer <= held_write_pointer;
        end
    end

    // ------------------------------------------------------------------------------
    // Response credits
    // ------------------------------------------------------------------------------

    // Both sums are kept as nets of their own, so that synthesis cannot
    // fold core_rsp_ready into the adder: the port input, which arrives
    // 650 ps into the cycle, then only selects between them.
    (* keep *) wire [3:0] credits_base;
    (* keep *) wire [3:0] credits_taken;

    assign credits_base = credits - {3'd0, issue} - {3'd0, completion_reserve} + {3'd0, release_unused} - {3'd0, completion_extra};
    assign credits_taken = credits_base + {3'd0, output_valid};

    always @(posedge clock[3]) begin
        if (reset) begin
            credits <= DEPTH + 1;
        end else if (core_rsp_ready) begin
            credits <= credits_taken;
        end else begin
            credits <= credits_base;
        end
    end

    assign response_credits = credits;
    assign response_skid_empty = fifo_empty;

    // ------------------------------------------------------------------------------
    // Answer counters
    // ------------------------------------------------------------------------------

    // Counted as the core takes them, so that answers turned into retries
    // inside the buffer are counted as retries.
    reg not_found_pulse;
    reg retry_pulse;

    always @(posedge clock[1]) begin
        if (reset) begin
            not_found_pulse <= 1'b0;
            retry_pulse <= 1'b0;
        end else if (core_rsp_ready) begin
            not_found_pulse <= output_valid & (output_data[63:62] == 2'b01);
            retry_pulse <= output_valid & (output_data[63:62] == 2'b10);
        end else begin
            not_found_pulse <= 1'b0;
            retry_pulse <= 1'b0;
        end
    end

    assign count_not_found = not_found_pulse;
    assign count_retry = retry_pulse;

endmodule
