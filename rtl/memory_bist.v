// =============================================================================
// memory_bist.v : March C- controller for all twelve macros
// =============================================================================

module memory_bist (
    input  wire [3:0]   clock,
    input  wire         reset,
    input  wire         bist_start,
    input  wire [31:0]  bist_seed,
    output reg          bist_finished,
    output reg  [11:0]  bist_result,
    output reg          bist_request,
    input  wire         bist_grant,
    output reg          bist_done,
    output reg          bist_select,
    output reg          bist_clear,
    output wire         bist_vsid_enable,
    output wire         bist_vsid_write,
    output wire [4:0]   bist_vsid_address,
    output wire [45:0]  bist_vsid_data,
    output wire [45:0]  bist_vsid_expect,
    output wire         bist_vsid_compare,
    output wire         bist_tag_enable,
    output wire         bist_tag_write,
    output wire [5:0]   bist_tag_address,
    output wire [27:0]  bist_tag_data,
    output wire [27:0]  bist_tag_expect,
    output wire         bist_tag_compare,
    output wire         bist_first_enable,
    output wire         bist_first_write,
    output wire [5:0]   bist_first_address,
    output wire [255:0] bist_first_data,
    output wire [255:0] bist_first_expect,
    output wire         bist_first_compare,
    output wire         bist_second_enable,
    output wire         bist_second_write,
    output wire [7:0]   bist_second_address,
    output wire [63:0]  bist_second_data,
    output wire [63:0]  bist_second_expect,
    output wire         bist_second_compare,
    input  wire [11:0]  bist_fail
);

    // -------------------------------------------------------------------------
    // Controller states and macro kinds
    // -------------------------------------------------------------------------

    localparam [3:0] STATE_IDLE     = 4'd0;
    localparam [3:0] STATE_REQUEST  = 4'd1;
    localparam [3:0] STATE_CLEAR    = 4'd2;
    localparam [3:0] STATE_RUN      = 4'd3;
    localparam [3:0] STATE_DRAIN_1  = 4'd4;
    localparam [3:0] STATE_DRAIN_2  = 4'd5;
    localparam [3:0] STATE_DONE     = 4'd6;
    localparam [3:0] STATE_RELEASE  = 4'd7;
    localparam [3:0] STATE_FINISHED = 4'd8;

    localparam [1:0] KIND_VSID   = 2'd0;
    localparam [1:0] KIND_TAG    = 2'd1;
    localparam [1:0] KIND_FIRST  = 2'd2;
    localparam [1:0] KIND_SECOND = 2'd3;

    reg [3:0] state;
    reg [3:0] state_next;
    reg       aborted;
    reg       aborted_next;
    reg       request_next;
    reg       done_next;
    reg       select_next;
    reg       clear_next;
    reg       finished_next;

    // -------------------------------------------------------------------------
    // March sequence position
    // -------------------------------------------------------------------------

    // Elements: 0 {w0}, 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 {r0}. One operation is issued every cycle.
    reg [1:0] kind;
    reg [7:0] stripe;
    reg [2:0] element;
    reg       write_step;
    reg [7:0] address;

    reg [1:0] kind_next;
    reg [7:0] stripe_next;
    reg [2:0] element_next;
    reg       write_step_next;
    reg [7:0] address_next;

    wire       running;
    wire       running_next;
    wire       direction_down;
    wire       two_step;
    wire       word_done;
    wire       element_done;
    wire       background_done;
    wire       kind_done;
    wire       sequence_done;
    wire       two_step_next;
    wire       operation_write_next;
    wire       write_value_next;
    wire       read_value_next;
    wire [3:0] enable_next;
    reg        operation_write;
    reg        write_value;
    reg        read_value;
    reg  [3:0] enable;
    reg  [7:0] last_word;
    reg  [7:0] first_stripe;
    wire       last_address;

    assign running         = (state == STATE_RUN);
    assign direction_down  = (element == 3'd3) || (element == 3'd4);
    assign two_step        = (element != 3'd0) && (element != 3'd5);
    assign word_done       = ~two_step | write_step;
    assign last_address    = direction_down ? (address == 8'd0) : (address == last_word);
    assign element_done    = word_done & last_address;
    assign background_done = element_done & (element == 3'd5);
    assign kind_done       = background_done & stripe[0];
    assign sequence_done   = kind_done & (kind == KIND_SECOND);

    // Operation decode, registered with the position it belongs to
    assign running_next         = (state_next == STATE_RUN);
    assign two_step_next        = (element_next != 3'd0) && (element_next != 3'd5);
    assign operation_write_next = (element_next == 3'd0) | (two_step_next & write_step_next);
    assign write_value_next     = (element_next == 3'd1) | (element_next == 3'd3);
    assign read_value_next      = (element_next == 3'd2) | (element_next == 3'd4);
    assign enable_next[0]       = running_next & (kind_next == KIND_VSID);
    assign enable_next[1]       = running_next & (kind_next == KIND_TAG);
    assign enable_next[2]       = running_next & (kind_next == KIND_FIRST);
    assign enable_next[3]       = running_next & (kind_next == KIND_SECOND);

    // Word count and the first stripe, at half the next power of two
    always @(*) begin
        case (kind)
            KIND_VSID: begin
                last_word    = 8'd31;
                first_stripe = 8'b0010_0000;
            end
            KIND_TAG: begin
                last_word    = 8'd63;
                first_stripe = 8'b0001_0000;
            end
            KIND_FIRST: begin
                last_word    = 8'd63;
                first_stripe = 8'b1000_0000;
            end
            default: begin
                last_word    = 8'd255;
                first_stripe = 8'b0010_0000;
            end
        endcase
    end

    // Step through words, elements, backgrounds and kinds
    always @(*) begin
        kind_next       = kind;
        stripe_next     = stripe;
        element_next    = element;
        write_step_next = write_step;
        address_next    = address;

        if (state == STATE_CLEAR) begin
            kind_next       = KIND_VSID;
            stripe_next     = 8'd0;
            element_next    = 3'd0;
            write_step_next = 1'b0;
            address_next    = 8'd0;
        end else if (running) begin
            write_step_next = ~word_done;

            if (word_done && !element_done && direction_down)
                address_next = address - 8'd1;
            else if (word_done && !element_done)
                address_next = address + 8'd1;
            else if (element_done && (element == 3'd2 || element == 3'd3))
                address_next = last_word;
            else if (element_done)
                address_next = 8'd0;

            if (element_done && element == 3'd5)
                element_next = 3'd0;
            else if (element_done)
                element_next = element + 3'd1;

            if (background_done && stripe == 8'd0)
                stripe_next = first_stripe;
            else if (background_done)
                stripe_next = stripe >> 1;

            if (kind_done)
                kind_next = kind + 2'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Controller
    // -------------------------------------------------------------------------

    always @(*) begin
        state_next    = state;
        aborted_next  = aborted;
        request_next  = bist_request;
        done_next     = 1'b0;
        select_next   = bist_select;
        clear_next    = 1'b0;
        finished_next = bist_finished;

        case (state)
            STATE_IDLE: begin
                aborted_next = 1'b0;
                if (bist_start) begin
                    state_next   = STATE_REQUEST;
                    request_next = 1'b1;
                end
            end
            STATE_REQUEST: begin
                if (!bist_start) begin
                    state_next   = STATE_RELEASE;
                    aborted_next = 1'b1;
                    request_next = 1'b0;
                end else if (bist_grant) begin
                    state_next  = STATE_CLEAR;
                    select_next = 1'b1;
                    clear_next  = 1'b1;
                end
            end
            STATE_CLEAR: begin
                state_next = STATE_RUN;
            end
            STATE_RUN: begin
                if (!bist_start) begin
                    state_next   = STATE_DRAIN_1;
                    aborted_next = 1'b1;
                end else if (sequence_done) begin
                    state_next = STATE_DRAIN_1;
                end
            end
            STATE_DRAIN_1: begin
                state_next = STATE_DRAIN_2;
            end
            STATE_DRAIN_2: begin
                state_next  = STATE_DONE;
                done_next   = 1'b1;
                select_next = 1'b0;
            end
            STATE_DONE: begin
                state_next   = STATE_RELEASE;
                request_next = 1'b0;
            end
            STATE_RELEASE: begin
                if (!bist_grant && (aborted || !bist_start)) begin
                    state_next = STATE_IDLE;
                end else if (!bist_grant) begin
                    state_next    = STATE_FINISHED;
                    finished_next = 1'b1;
                end
            end
            STATE_FINISHED: begin
                if (!bist_start) begin
                    state_next    = STATE_IDLE;
                    finished_next = 1'b0;
                end
            end
            default: begin
                state_next    = STATE_IDLE;
                request_next  = 1'b0;
                select_next   = 1'b0;
                finished_next = 1'b0;
            end
        endcase
    end

    // -------------------------------------------------------------------------
    // Data backgrounds
    // -------------------------------------------------------------------------

    // The backgrounds are the complementary pairs of the optimal controlled
    // random test ("Optimal controlled random tests", Table 1), built at 256
    // bits and cut to the word. Bit j of a stripe pattern is bit s of j,
    // where the one-hot stripe names s, and no stripe gives all zeros. The
    // seed repeats every 32 bits. The expected word follows its read by one
    // cycle, so it has its own copy of the stripe.
    reg  [7:0]   expect_stripe;
    reg          expect_value;
    reg  [3:0]   compare;
    reg  [255:0] write_background;
    reg  [255:0] expect_background;
    wire [255:0] write_word;
    wire [255:0] expect_word;

    integer bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin
            write_background[bit_index]  = (|(stripe & bit_index[7:0])) ^ bist_seed[bit_index % 32];
            expect_background[bit_index] = (|(expect_stripe & bit_index[7:0])) ^ bist_seed[bit_index % 32];
        end
    end

    assign write_word  = write_background ^ {256{write_value}};
    assign expect_word = expect_background ^ {256{expect_value}};

    // -------------------------------------------------------------------------
    // Macro buses
    // -------------------------------------------------------------------------

    assign bist_vsid_enable    = enable[0];
    assign bist_vsid_write     = operation_write;
    assign bist_vsid_address   = address[4:0];
    assign bist_vsid_data      = write_word[45:0];
    assign bist_vsid_expect    = expect_word[45:0];
    assign bist_vsid_compare   = compare[0];

    assign bist_tag_enable     = enable[1];
    assign bist_tag_write      = operation_write;
    assign bist_tag_address    = address[5:0];
    assign bist_tag_data       = write_word[27:0];
    assign bist_tag_expect     = expect_word[27:0];
    assign bist_tag_compare    = compare[1];

    assign bist_first_enable   = enable[2];
    assign bist_first_write    = operation_write;
    assign bist_first_address  = address[5:0];
    assign bist_first_data     = write_word;
    assign bist_first_expect   = expect_word;
    assign bist_first_compare  = compare[2];

    assign bist_second_enable  = enable[3];
    assign bist_second_write   = operation_write;
    assign bist_second_address = address;
    assign bist_second_data    = write_word[63:0];
    assign bist_second_expect  = expect_word[63:0];
    assign bist_second_compare = compare[3];

    // -------------------------------------------------------------------------
    // Registers, group 0
    // -------------------------------------------------------------------------

    always @(posedge clock[0]) begin
        if (reset) begin
            state           <= STATE_IDLE;
            aborted         <= 1'b0;
            bist_request    <= 1'b0;
            bist_done       <= 1'b0;
            bist_select     <= 1'b0;
            bist_clear      <= 1'b0;
            compare         <= 4'd0;
            expect_value    <= 1'b0;
            operation_write <= 1'b0;
            write_value     <= 1'b0;
        end else begin
            state           <= state_next;
            aborted         <= aborted_next;
            bist_request    <= request_next;
            bist_done       <= done_next;
            bist_select     <= select_next;
            bist_clear      <= clear_next;
            compare         <= enable & {4{~operation_write}};
            expect_value    <= read_value;
            operation_write <= operation_write_next;
            write_value     <= write_value_next;
        end
    end

    // -------------------------------------------------------------------------
    // Registers, group 1
    // -------------------------------------------------------------------------

    always @(posedge clock[1]) begin
        if (reset) begin
            kind          <= KIND_VSID;
            element       <= 3'd0;
            write_step    <= 1'b0;
            address       <= 8'd0;
            read_value    <= 1'b0;
            bist_finished <= 1'b0;
        end else begin
            kind          <= kind_next;
            element       <= element_next;
            write_step    <= write_step_next;
            address       <= address_next;
            read_value    <= read_value_next;
            bist_finished <= finished_next;
        end
    end

    // -------------------------------------------------------------------------
    // Registers, group 2
    // -------------------------------------------------------------------------

    always @(posedge clock[2]) begin
        if (reset) begin
            stripe        <= 8'd0;
            expect_stripe <= 8'd0;
        end else begin
            stripe        <= stripe_next;
            expect_stripe <= stripe;
        end
    end

    // -------------------------------------------------------------------------
    // Registers, group 3
    // -------------------------------------------------------------------------

    always @(posedge clock[3]) begin
        if (reset) begin
            enable      <= 4'd0;
            bist_result <= 12'd0;
        end else begin
            enable      <= enable_next;
            if (state == STATE_DONE)
                bist_result <= bist_fail;
        end
    end

endmodule
