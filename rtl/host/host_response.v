// Host response builder
module host_response (
    input             clk,
    input             rst_n,

    input             frame_valid,
    input      [1:0]  frame_kind,
    input      [7:0]  frame_count,
    input             frame_lost,
    output            frame_ready,

    input             link_up,

    input             rsp_valid,
    input      [33:0] rsp_data,
    output reg        rsp_ready,

    input      [7:0]  trace_data,
    input             trace_valid,
    input             trace_last,
    output            trace_ready,

    output            tx_valid,
    output     [7:0]  tx_data,
    output            tx_flush,
    input             tx_ready
);
    /* verilator lint_off UNUSEDPARAM */
    `include "host_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    // frame queue
    reg [3:0] queue_lost;
    reg [1:0] queue_wptr;
    reg [1:0] queue_rptr;
    reg [2:0] queue_level;
    reg       queue_pop;

    assign frame_ready = (queue_level != 3'd4);

    wire queue_push = frame_valid && frame_ready;

    wire [1:0] head_kind;
    wire [7:0] head_count;

    mem_dist #(.WIDTH(10), .DEPTH(4), .AW(2)) frame_queue (
        .clk   (clk),
        .ce    (1'b1),
        .we    (queue_push),
        .waddr (queue_wptr),
        .wdata ({frame_kind, frame_count}),
        .raddr (queue_rptr),
        .rdata ({head_kind, head_count})
    );

    // Every frame queued while the link drops is lost, even after it returns.
    integer i;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            queue_wptr  <= 2'd0;
            queue_rptr  <= 2'd0;
            queue_level <= 3'd0;
            queue_lost  <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1)
                if (!link_up)
                    queue_lost[i] <= 1'b1;
            if (queue_push) begin
                queue_lost[queue_wptr] <= frame_lost || !link_up;
                queue_wptr <= queue_wptr + 1'b1;
            end
            if (queue_pop)
                queue_rptr <= queue_rptr + 1'b1;
            queue_level <= queue_level + {2'd0, queue_push} - {2'd0, queue_pop};
        end

    wire       head_valid = (queue_level != 3'd0);
    wire       head_lost  = queue_lost[queue_rptr] || !link_up;

    // byte sequencer
    localparam [2:0] START  = 3'd0;
    localparam [2:0] CODE   = 3'd1;
    localparam [2:0] WORD   = 3'd2;
    localparam [2:0] NEXT   = 3'd3;
    localparam [2:0] STATUS = 3'd4;

    reg [2:0]  step;
    reg [7:0]  code;
    reg [7:0]  status;
    reg [31:0] word;
    reg [1:0]  byte_index;
    reg [7:0]  words_left;

    reg        out_valid;
    reg [7:0]  out_data;
    reg        out_last;
    wire       out_ready;

    wire can_start = (step == START) && head_valid
                     && (head_kind == KIND_FRAME || head_lost || rsp_valid);

    // The next word is taken with the last byte of the current one, so a
    // read streams one byte per clock.
    wire word_end  = (step == WORD) && (byte_index == 2'd3) && out_ready;
    wire want_word = (step == NEXT) || (word_end && words_left != 8'd0);

    always @(*) begin
        out_valid = 1'b0;
        out_data  = code;
        out_last  = 1'b0;
        rsp_ready = 1'b0;
        queue_pop = 1'b0;
        case (step)
            START:
                rsp_ready = head_valid && head_kind == KIND_WRITE && !head_lost;
            CODE:
                out_valid = 1'b1;
            WORD: begin
                out_valid = 1'b1;
                out_data  = word[7:0];
                rsp_ready = want_word && !head_lost;
            end
            NEXT:
                rsp_ready = !head_lost;
            STATUS: begin
                out_valid = 1'b1;
                out_data  = status;
                out_last  = 1'b1;
                queue_pop = out_ready;
            end
            default: ;
        endcase
    end

    wire word_ready = want_word && (head_lost || rsp_valid);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step       <= START;
            code       <= 8'd0;
            status     <= 8'd0;
            word       <= 32'd0;
            byte_index <= 2'd0;
            words_left <= 8'd0;
        end else begin
            case (step)
                // Wait for the first word or the status, so that the response
                // holds the port only while its bytes can flow.
                START:
                    if (can_start)
                        case (head_kind)
                            KIND_WRITE: begin
                                code   <= RSP_WRITE;
                                status <= head_lost ? STATUS_RESET : {6'd0, rsp_data[33:32]};
                                step   <= CODE;
                            end
                            KIND_READ: begin
                                code       <= RSP_READ;
                                status     <= STATUS_OK;
                                words_left <= head_count;
                                step       <= CODE;
                            end
                            default: begin
                                code   <= RSP_FRAME;
                                status <= STATUS_FRAME;
                                step   <= CODE;
                            end
                        endcase

                CODE:
                    if (out_ready)
                        step <= (code == RSP_READ) ? NEXT : STATUS;

                WORD:
                    if (out_ready) begin
                        word       <= {8'd0, word[31:8]};
                        byte_index <= byte_index + 1'b1;
                        if (byte_index == 2'd3) begin
                            words_left <= words_left - 1'b1;
                            if (words_left == 8'd0)
                                step <= STATUS;
                            else if (!word_ready)
                                step <= NEXT;
                        end
                    end

                STATUS:
                    if (out_ready)
                        step <= START;

                default: ;
            endcase

            // take the next word, a lost frame reads as zero
            if (word_ready) begin
                step       <= WORD;
                byte_index <= 2'd0;
                word       <= (head_lost || status != STATUS_OK) ? 32'd0 : rsp_data[31:0];
                if (status == STATUS_OK)
                    status <= head_lost ? STATUS_RESET : {6'd0, rsp_data[33:32]};
            end
        end

    // Register responses win at frame boundaries, trace frames run to
    // their last byte.
    localparam [1:0] OWNER_NONE  = 2'd0;
    localparam [1:0] OWNER_REG   = 2'd1;
    localparam [1:0] OWNER_TRACE = 2'd2;

    reg [1:0] owner;

    wire reg_pending = out_valid || can_start;
    wire pick_reg    = (owner == OWNER_REG) || (owner == OWNER_NONE && out_valid);
    wire pick_trace  = (owner == OWNER_TRACE) || (owner == OWNER_NONE && !reg_pending);

    assign tx_valid    = pick_reg ? out_valid : (pick_trace && trace_valid);
    assign tx_data     = pick_reg ? out_data : trace_data;
    assign tx_flush    = pick_reg && out_last;
    assign out_ready   = pick_reg && tx_ready;
    assign trace_ready = pick_trace && tx_ready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            owner <= OWNER_NONE;
        else if (pick_reg && out_valid && tx_ready)
            owner <= out_last ? OWNER_NONE : OWNER_REG;
        else if (pick_trace && trace_valid && tx_ready)
            owner <= trace_last ? OWNER_NONE : OWNER_TRACE;
endmodule
