// Trace packer, triggers and throttle
module trace_packer (
    input             clk,
    input             rst_n,
    input      [63:0] cycle,

    input             sol_ev_valid,
    input      [7:0]  sol_ev_code,
    input      [31:0] sol_ev_data,

    input             mon_valid,
    input             mon_master,
    input             mon_write,
    input      [23:2] mon_addr,
    input      [31:0] mon_data,
    input      [1:0]  mon_error,

    input             smp_valid,
    input      [63:0] smp_data,

    input             capture_enable,
    input      [2:0]  source_enable,
    input      [2:0]  trigger_enable,
    input      [7:0]  trigger_code,
    input      [7:0]  trigger_code_mask,
    input      [23:2] trigger_addr,
    input      [23:2] trigger_addr_mask,
    input      [1:0]  trigger_channel,
    input             trigger_below,
    input      [15:0] trigger_threshold,
    input      [23:0] post_count,
    input      [7:0]  rate,
    input      [3:0]  depth,
    input      [15:0] flush_time,
    input             arm,
    input             manual_trigger,
    input             flush,

    output reg [1:0]  capture_state,
    output reg [3:0]  trigger_cause,
    output            loss_pending,
    output reg [31:0] stored_count,
    output reg [31:0] lost_count,
    output reg [31:0] burst_count,

    input             wr_up,
    input             wr_room,
    output reg        wr_en,
    output reg [6:0]  wr_word,
    output reg [31:0] wr_data,
    output            wr_commit
);
    localparam [1:0] ARMED     = 2'd0;
    localparam [1:0] TRIGGERED = 2'd1;
    localparam [1:0] STOPPED   = 2'd2;

    localparam [3:0] TYPE_BURST   = 4'd1;
    localparam [3:0] TYPE_TIME    = 4'd2;
    localparam [3:0] TYPE_EVENT   = 4'd3;
    localparam [3:0] TYPE_BUS     = 4'd4;
    localparam [3:0] TYPE_SAMPLE  = 4'd5;
    localparam [3:0] TYPE_LOSS    = 4'd6;
    localparam [3:0] TYPE_TRIGGER = 4'd7;

    localparam [7:0] ORIGIN_PACKER = 8'd1;

    localparam [19:0] BURST_TOKENS = 20'd65536;

    localparam [2:0] S_IDLE  = 3'd0;
    localparam [2:0] S_OPEN  = 3'd1;
    localparam [2:0] S_EMIT  = 3'd2;
    localparam [2:0] S_CLOSE = 3'd3;
    localparam [2:0] S_PICK  = 3'd4;

    wire capturing = capture_enable && capture_state != STOPPED;

    // bus monitor leaves out the trace window itself
    wire mon_own = (mon_addr[23:12] == 12'h500);

    wire ev_in  = sol_ev_valid && capturing && source_enable[0];
    wire bus_in = mon_valid && !mon_own && capturing && source_enable[1];
    wire smp_in = smp_valid && capturing && source_enable[2];

    // trigger conditions
    reg  [15:0] channel_value;

    always @(*)
        case (trigger_channel)
            2'd0:    channel_value = smp_data[15:0];
            2'd1:    channel_value = smp_data[31:16];
            2'd2:    channel_value = smp_data[47:32];
            default: channel_value = smp_data[63:48];
        endcase

    wire signed [15:0] sample_signed    = channel_value;
    wire signed [15:0] threshold_signed = trigger_threshold;

    wire sample_cross = trigger_below ? (sample_signed <= threshold_signed)
                                      : (sample_signed >= threshold_signed);

    wire ev_hit  = trigger_enable[0] && sol_ev_valid
                   && (((sol_ev_code ^ trigger_code) & trigger_code_mask) == 8'd0);
    wire bus_hit = trigger_enable[1] && mon_valid && !mon_own
                   && (((mon_addr ^ trigger_addr) & trigger_addr_mask) == 22'd0);
    wire smp_hit = trigger_enable[2] && smp_valid && sample_cross;

    // source holding registers
    reg        ev_full;
    reg [7:0]  ev_code;
    reg [31:0] ev_data;
    reg [15:0] ev_time;

    reg        bus_full;
    reg [3:0]  bus_info;
    reg [21:0] bus_addr;
    reg [31:0] bus_data;
    reg [15:0] bus_time;

    reg        smp_full;
    reg [63:0] smp_word;
    reg [15:0] smp_time;

    reg        trig_pending;
    reg [3:0]  trig_bits;
    reg [15:0] trig_time;

    // burst state
    reg [2:0]  state;
    reg        open;
    reg [7:0]  used;
    reg [15:0] burst_number;
    reg        ref_current;
    reg        ref_previous;
    reg [31:0] open_time;
    reg [7:0]  burst_packets;
    reg [19:0] tokens;
    reg [15:0] idle_count;
    reg        flush_request;
    reg [23:0] post_left;
    reg [23:0] loss_total;
    reg [23:0] loss_deferred;
    reg [8:0]  loss_inc;
    reg [1:0]  overruns_q;

    // packet being emitted
    reg [31:0] emit_w0;
    reg [31:0] emit_w1;
    reg [31:0] emit_w2;
    reg [31:0] time_w0;
    reg [31:0] time_w1;
    reg [31:0] time_w2;
    reg        emit_time;
    reg [1:0]  emit_len;
    reg [2:0]  emit_index;
    reg        emit_data;

    // A marker counts every loss not yet reported except those that trail a
    // held packet. Overruns always trail one, so only the drops and abandons
    // in loss_inc are due at once.
    wire [23:0] loss_count = loss_total - loss_deferred;
    wire        loss_due   = loss_inc != {7'd0, overruns_q};

    assign loss_pending = (loss_total != loss_deferred) || loss_due;

    // candidate packet, highest priority first
    reg        sel_valid;
    reg [2:0]  sel_kind;
    reg [15:0] sel_time;
    reg [1:0]  sel_len;

    localparam [2:0] KIND_TRIGGER = 3'd0;
    localparam [2:0] KIND_EVENT   = 3'd1;
    localparam [2:0] KIND_BUS     = 3'd2;
    localparam [2:0] KIND_SAMPLE  = 3'd3;
    localparam [2:0] KIND_LOSS    = 3'd4;

    // A source that lost a packet gets a loss marker before its next one.
    reg [2:0] gap_next;

    wire data_valid = ev_full || bus_full || smp_full;
    wire data_gap   = ev_full ? gap_next[0] : bus_full ? gap_next[1] : gap_next[2];
    wire mark_first = open && loss_pending && (!data_valid || data_gap);

    always @(*) begin
        sel_valid = 1'b1;
        sel_kind  = KIND_TRIGGER;
        sel_time  = trig_time;
        sel_len   = 2'd2;
        if (trig_pending) begin
            sel_kind = KIND_TRIGGER;
        end else if (mark_first) begin
            sel_kind = KIND_LOSS;
            sel_time = cycle[15:0];
        end else if (ev_full) begin
            sel_kind = KIND_EVENT;
            sel_time = ev_time;
        end else if (bus_full) begin
            sel_kind = KIND_BUS;
            sel_time = bus_time;
            sel_len  = 2'd3;
        end else if (smp_full) begin
            sel_kind = KIND_SAMPLE;
            sel_time = smp_time;
            sel_len  = 2'd3;
        end else begin
            sel_valid = 1'b0;
        end
    end

    // packet words of the selected source
    reg [31:0] sel_w0;
    reg [31:0] sel_w1;
    reg [31:0] sel_w2;

    always @(*) begin
        sel_w0 = {TYPE_TRIGGER, 4'd2, 4'd0, trig_bits, trig_time};
        sel_w1 = {8'd0, post_count};
        sel_w2 = 32'd0;
        case (sel_kind)
            KIND_LOSS: begin
                sel_w0 = {TYPE_LOSS, 4'd2, ORIGIN_PACKER, cycle[15:0]};
                sel_w1 = {8'd0, loss_count};
            end
            KIND_EVENT: begin
                sel_w0 = {TYPE_EVENT, 4'd2, ev_code, ev_time};
                sel_w1 = ev_data;
            end
            KIND_BUS: begin
                sel_w0 = {TYPE_BUS, 4'd3, bus_info, 4'd0, bus_time};
                sel_w1 = {8'd0, bus_addr, 2'b00};
                sel_w2 = bus_data;
            end
            KIND_SAMPLE: begin
                sel_w0 = {TYPE_SAMPLE, 4'd3, 8'd0, smp_time};
                sel_w1 = smp_word[63:32];
                sel_w2 = smp_word[31:0];
            end
            default: ;
        endcase
    end

    // Rebuild the capture time from its low half. A packet waits far less
    // than 65,536 cycles, so one borrow is enough.
    wire        sel_borrow = sel_time > cycle[15:0];
    wire [47:0] sel_high   = sel_borrow ? cycle[63:16] - 48'd1 : cycle[63:16];

    // The last full time written is tracked as equal to the current or the
    // previous high half of the cycle count, which avoids a 48-bit compare.
    wire        wrap_now       = (cycle[15:0] == 16'hFFFF);
    wire        sel_needs_time = sel_borrow ? !ref_previous : !ref_current;

    // The pick is registered and acted on in the next cycle, to keep the
    // source selection out of the dispatch timing path.
    reg        cand_valid;
    reg        cand_needs_time;
    reg        cand_borrow;
    reg        cand_wrap;
    reg [2:0]  cand_kind;
    reg [15:0] cand_time;
    reg [1:0]  cand_len;
    reg [47:0] cand_high;
    reg [31:0] cand_w0;
    reg [31:0] cand_w1;
    reg [31:0] cand_w2;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_needs_time <= 1'b0;
            cand_borrow     <= 1'b0;
            cand_wrap       <= 1'b0;
            cand_kind  <= KIND_TRIGGER;
            cand_time  <= 16'd0;
            cand_len   <= 2'd2;
            cand_high  <= 48'd0;
            cand_w0    <= 32'd0;
            cand_w1    <= 32'd0;
            cand_w2    <= 32'd0;
        end else if (state == S_IDLE) begin
            cand_valid <= sel_valid;
            cand_needs_time <= sel_needs_time;
            cand_borrow     <= sel_borrow;
            cand_wrap       <= wrap_now;
            cand_kind  <= sel_kind;
            cand_time  <= sel_time;
            cand_len   <= sel_len;
            cand_high  <= sel_high;
            cand_w0    <= sel_w0;
            cand_w1    <= sel_w1;
            cand_w2    <= sel_w2;
        end

    // drop a pick whose source went away in the meantime
    reg cand_live;

    always @(*)
        case (cand_kind)
            KIND_TRIGGER: cand_live = trig_pending;
            KIND_LOSS:    cand_live = open && loss_pending;
            KIND_EVENT:   cand_live = ev_full;
            KIND_BUS:     cand_live = bus_full;
            default:      cand_live = smp_full;
        endcase

    wire        cand_ok = cand_valid && cand_live;
    wire [3:0]  cand_words = {2'd0, cand_len} + (cand_needs_time ? 4'd3 : 4'd0);
    wire [8:0]  space      = 9'd128 - {1'b0, used};
    wire        cand_fits  = {5'd0, cand_words} <= space;

    // registered, the bucket and the FIFO level move only between picks
    reg  can_open;
    wire [19:0] depth_tokens = {depth, 16'd0};

    // a waiting packet or marker goes in first unless it does not fit
    wire close_now = open && (flush_request
                              || (cand_ok ? !cand_fits : (!capturing || idle_count >= flush_time)));

    // dispatch decisions on the registered pick
    wire deciding  = (state == S_PICK);
    wire do_close  = deciding && close_now;
    wire do_open   = deciding && !open && can_open && (cand_ok || loss_pending);
    wire do_drop   = deciding && !open && !can_open && cand_ok;
    wire do_emit   = deciding && open && !close_now && cand_ok;
    wire take      = do_drop || do_emit;
    wire take_data = take && cand_kind != KIND_TRIGGER && cand_kind != KIND_LOSS;
    wire take_loss = take && cand_kind == KIND_LOSS;

    wire take_ev  = take && cand_kind == KIND_EVENT;
    wire take_bus = take && cand_kind == KIND_BUS;
    wire take_smp = take && cand_kind == KIND_SAMPLE;

    // Events wait in a queue of eight behind their holding register,
    // because the sequencer gives up to eight in consecutive cycles and the
    // packer takes one in four cycles at best.
    localparam EVENT_SLOTS = 8;

    reg  [2:0]  event_head;
    reg  [2:0]  event_tail;
    reg  [3:0]  event_queued;
    wire [63:0] event_out;

    wire event_empty = (event_queued == 4'd0);
    wire event_full  = (event_queued == EVENT_SLOTS[3:0]);

    // An event waits in the holding register with its loss count already
    // released. Counts above 255 are never stored with an event, and the
    // event is lost instead, so the queue's count field cannot wrap.
    reg [23:0] ev_behind;

    wire ev_pop    = take_ev && !event_empty;
    wire ev_direct = ev_in && event_empty && (!ev_full || take_ev);
    wire ev_push   = ev_in && !ev_direct && (!event_full || ev_pop) && ev_behind[23:8] == 16'd0;

    // a packet that finds its holding register, or the event queue, full is lost
    wire overrun_ev  = ev_in && !ev_direct && !ev_push;
    wire overrun_bus = bus_in && bus_full && !take_bus;
    wire overrun_smp = smp_in && smp_full && !take_smp;

    wire [1:0] overruns = {1'b0, overrun_ev} + {1'b0, overrun_bus} + {1'b0, overrun_smp};

    // A packet lost behind a held one is newer than the held one. Its loss
    // is counted apart and released for a marker only when the held packet
    // is taken, or when capture stops and the held packet is discarded. An
    // event carries the count of the events lost just before it through the
    // queue, and the count is released when the event reaches the holding
    // register.
    reg [23:0] bus_behind;
    reg [23:0] smp_behind;
    reg [11:0] event_lost;

    wire       discard   = !capturing;
    wire       abandon   = open && !wr_up;
    wire [7:0] head_lost = event_out[63:56];

    // The count that a take releases is chosen by the registered pick, and
    // the take itself selects among finished sums, to keep the take
    // decision off the adders.
    wire [23:0] cand_behind = (cand_kind == KIND_EVENT) ? (event_empty ? ev_behind : {16'd0, head_lost})
                            : (cand_kind == KIND_BUS)   ? bus_behind : smp_behind;

    wire take_release = take_data && !discard;

    wire [2:0] discard_released = {smp_behind != 24'd0, bus_behind != 24'd0,
                                   ev_behind != 24'd0 || event_lost != 12'd0};

    function [23:0] behind_next(input [23:0] count, input clear, input lost);
        if (clear)
            behind_next = 24'd0;
        else if (lost && count != 24'hFF_FFFF)
            behind_next = count + 24'd1;
        else
            behind_next = count;
    endfunction

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ev_behind  <= 24'd0;
            bus_behind <= 24'd0;
            smp_behind <= 24'd0;
        end else begin
            ev_behind  <= behind_next(ev_behind, (take_ev && event_empty) || ev_push || discard, overrun_ev);
            bus_behind <= behind_next(bus_behind, take_bus || discard, overrun_bus);
            smp_behind <= behind_next(smp_behind, take_smp || discard, overrun_smp);
        end

    // event queue, the count of events lost ahead of each one stored with it
    wire [11:0] lost_pushed = event_lost + {4'd0, ev_behind[7:0]};
    wire [11:0] lost_popped = event_lost - {4'd0, head_lost};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            event_head   <= 3'd0;
            event_tail   <= 3'd0;
            event_queued <= 4'd0;
            event_lost   <= 12'd0;
        end else if (discard) begin
            event_head   <= 3'd0;
            event_tail   <= 3'd0;
            event_queued <= 4'd0;
            event_lost   <= 12'd0;
        end else begin
            if (ev_push)
                event_tail <= event_tail + 3'd1;
            if (ev_pop)
                event_head <= event_head + 3'd1;
            event_queued <= event_queued + {3'd0, ev_push} - {3'd0, ev_pop};
            case ({ev_push, ev_pop})
                2'b10:   event_lost <= lost_pushed;
                2'b01:   event_lost <= lost_popped;
                2'b11:   event_lost <= lost_pushed - {4'd0, head_lost};
                default: ;
            endcase
        end

    mem_dist #(
        .WIDTH (64),
        .DEPTH (EVENT_SLOTS),
        .AW    (3)
    ) u_event_queue (
        .clk   (clk),
        .ce    (1'b1),
        .we    (ev_push),
        .waddr (event_tail),
        .wdata ({ev_behind[7:0], sol_ev_code, sol_ev_data, cycle[15:0]}),
        .raddr (event_head),
        .rdata (event_out)
    );

    // gap bookkeeping per source
    wire [2:0] taken    = {take_smp, take_bus, take_ev};
    wire [2:0] released = discard ? discard_released : (cand_behind != 24'd0 ? taken : 3'd0);

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            gap_next <= 3'd0;
        else if (take_loss)
            gap_next <= 3'd0;
        else if (open && !wr_up)
            gap_next <= 3'b111;
        else
            gap_next <= gap_next | released | (do_drop ? taken : 3'd0);

    // holding registers
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ev_full  <= 1'b0;
            bus_full <= 1'b0;
            smp_full <= 1'b0;
        end else if (!capturing) begin
            ev_full  <= 1'b0;
            bus_full <= 1'b0;
            smp_full <= 1'b0;
        end else begin
            if (ev_pop || ev_direct)
                ev_full <= 1'b1;
            else if (take_ev)
                ev_full <= 1'b0;

            if (bus_in && (!bus_full || take_bus))
                bus_full <= 1'b1;
            else if (take_bus)
                bus_full <= 1'b0;

            if (smp_in && (!smp_full || take_smp))
                smp_full <= 1'b1;
            else if (take_smp)
                smp_full <= 1'b0;
        end

    always @(posedge clk) begin
        if (ev_pop) begin
            ev_code <= event_out[55:48];
            ev_data <= event_out[47:16];
            ev_time <= event_out[15:0];
        end else if (ev_direct) begin
            ev_code <= sol_ev_code;
            ev_data <= sol_ev_data;
            ev_time <= cycle[15:0];
        end
        if (bus_in && (!bus_full || take_bus)) begin
            bus_info <= {mon_master, mon_write, mon_error};
            bus_addr <= mon_addr;
            bus_data <= mon_data;
            bus_time <= cycle[15:0];
        end
        if (smp_in && (!smp_full || take_smp)) begin
            smp_word <= smp_data;
            smp_time <= cycle[15:0];
        end
    end

    // trigger and capture state
    wire armed_idle = capture_enable && capture_state == ARMED && !trig_pending;
    wire [3:0] hits = {manual_trigger, smp_hit, bus_hit, ev_hit};
    wire take_trig  = take && cand_kind == KIND_TRIGGER;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            capture_state <= ARMED;
            trigger_cause <= 4'd0;
            trig_pending  <= 1'b0;
            trig_bits     <= 4'd0;
            trig_time     <= 16'd0;
            post_left     <= 24'd0;
        end else if (arm) begin
            capture_state <= ARMED;
            trig_pending  <= 1'b0;
        end else begin
            if (armed_idle && hits != 4'd0) begin
                trig_pending <= 1'b1;
                trig_bits    <= hits;
                trig_time    <= cycle[15:0];
            end

            if (take_trig) begin
                trig_pending  <= 1'b0;
                trigger_cause <= trig_bits;
                post_left     <= post_count;
                capture_state <= (post_count == 24'd0) ? STOPPED : TRIGGERED;
            end else if (take_data && capture_state == TRIGGERED) begin
                post_left <= post_left - 24'd1;
                if (post_left == 24'd1)
                    capture_state <= STOPPED;
            end
        end

    // token bucket, one burst costs 512 bytes in 1/128 byte units
    wire [20:0] tokens_sum  = {1'b0, tokens} + {13'd0, rate};
    wire [19:0] tokens_fill = (tokens_sum > {1'b0, depth_tokens}) ? depth_tokens : tokens_sum[19:0];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            can_open <= 1'b0;
        else
            can_open <= wr_room && (tokens >= BURST_TOKENS) && !do_open;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            tokens <= BURST_TOKENS;
        else if (do_open)
            tokens <= tokens_fill - BURST_TOKENS;
        else
            tokens <= tokens_fill;

    // commit with the header write, so the next open sees the new level
    assign wr_commit = (state == S_CLOSE) && !abandon;

    // Loss accounting. The losses of one cycle are summed first and added a
    // cycle later. No marker decision can fall in that cycle, because a drop
    // or an abandon closes the burst. An overrun enters the deferred count
    // in the same cycle as the total, and a release leaves it at once.
    wire [24:0] loss_add  = {1'b0, loss_total} + {16'd0, loss_inc};
    wire [23:0] loss_next = loss_add[24] ? 24'hFF_FFFF : loss_add[23:0];

    wire [23:0] deferred_add  = loss_deferred + {22'd0, overruns_q};
    wire [23:0] deferred_take = deferred_add - cand_behind;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            loss_inc      <= 9'd0;
            overruns_q    <= 2'd0;
            loss_total    <= 24'd0;
            loss_deferred <= 24'd0;
            lost_count    <= 32'd0;
        end else begin
            loss_inc   <= {7'd0, overruns} + {8'd0, do_drop} + (abandon ? {1'b0, burst_packets} : 9'd0);
            overruns_q <= overruns;
            lost_count <= lost_count + {23'd0, loss_inc};

            // capture stopping discards the held packets and releases all
            if (discard)
                loss_deferred <= 24'd0;
            else if (take_release)
                loss_deferred <= deferred_take;
            else
                loss_deferred <= deferred_add;

            // the marker takes the count so far, later losses stay pending
            if (take_loss)
                loss_total <= loss_next - cand_w1[23:0];
            else
                loss_total <= loss_next;
        end

    // packer state machine
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state           <= S_IDLE;
            open            <= 1'b0;
            used            <= 8'd0;
            burst_number    <= 16'd0;
            ref_current     <= 1'b0;
            ref_previous    <= 1'b0;
            open_time       <= 32'd0;
            burst_packets   <= 8'd0;
            idle_count      <= 16'd0;
            flush_request   <= 1'b0;
            emit_w0         <= 32'd0;
            emit_w1         <= 32'd0;
            emit_w2         <= 32'd0;
            time_w0         <= 32'd0;
            time_w1         <= 32'd0;
            time_w2         <= 32'd0;
            emit_time       <= 1'b0;
            emit_len        <= 2'd0;
            emit_index      <= 3'd0;
            emit_data       <= 1'b0;
            stored_count    <= 32'd0;
            burst_count     <= 32'd0;
            wr_en           <= 1'b0;
            wr_word         <= 7'd0;
            wr_data         <= 32'd0;
        end else begin
            wr_en <= 1'b0;

            // age the full-time reference when the high half steps
            if (wrap_now) begin
                ref_previous <= ref_current;
                ref_current  <= 1'b0;
            end

            if (flush && open)
                flush_request <= 1'b1;

            if (abandon) begin
                // the crossing went down, the open burst is gone
                state         <= S_IDLE;
                open          <= 1'b0;
                burst_packets <= 8'd0;
            end else
                case (state)
                    S_IDLE:
                        state <= S_PICK;

                    S_PICK: begin
                        state <= S_IDLE;
                        if (open && !cand_ok && idle_count != 16'hFFFF)
                            idle_count <= idle_count + 16'd2;

                        if (do_close) begin
                            // write the header last, with the used length
                            wr_en         <= 1'b1;
                            wr_word       <= 7'd0;
                            wr_data       <= {TYPE_BURST, 4'd3, used - 8'd1, burst_number};
                            state         <= S_CLOSE;
                        end else if (do_open) begin
                            open          <= 1'b1;
                            open_time     <= cycle[31:0];
                            ref_current   <= !wrap_now;
                            ref_previous  <= wrap_now;
                            used          <= 8'd3;
                            burst_packets <= 8'd0;
                            idle_count    <= 16'd0;
                            wr_en         <= 1'b1;
                            wr_word       <= 7'd1;
                            wr_data       <= cycle[63:32];
                            state         <= S_OPEN;
                        end else if (do_emit) begin
                            emit_w0    <= cand_w0;
                            emit_w1    <= cand_w1;
                            emit_w2    <= cand_w2;
                            time_w0    <= {TYPE_TIME, 4'd3, 8'd0, cand_time};
                            time_w1    <= cand_high[47:16];
                            time_w2    <= {cand_high[15:0], cand_time};
                            emit_time  <= cand_needs_time;
                            emit_len   <= cand_len;
                            emit_index <= 3'd0;
                            emit_data  <= take_data;
                            idle_count <= 16'd0;
                            if (cand_needs_time) begin
                                ref_current  <= !wrap_now && !cand_borrow && !cand_wrap;
                                ref_previous <= wrap_now ? (!cand_borrow && !cand_wrap)
                                                         : (cand_borrow != cand_wrap);
                            end
                            state      <= S_EMIT;
                        end
                    end

                    S_OPEN: begin
                        // second time word
                        wr_en   <= 1'b1;
                        wr_word <= 7'd2;
                        wr_data <= open_time;
                        state   <= S_IDLE;
                    end

                    S_EMIT: begin
                        wr_en      <= 1'b1;
                        wr_word    <= used[6:0];
                        used       <= used + 8'd1;
                        emit_index <= emit_index + 3'd1;
                        if (emit_time && emit_index < 3'd3)
                            case (emit_index[1:0])
                                2'd0:    wr_data <= time_w0;
                                2'd1:    wr_data <= time_w1;
                                default: wr_data <= time_w2;
                            endcase
                        else
                            case (emit_index - (emit_time ? 3'd3 : 3'd0))
                                3'd0:    wr_data <= emit_w0;
                                3'd1:    wr_data <= emit_w1;
                                default: wr_data <= emit_w2;
                            endcase
                        if (emit_index + 3'd1 == {1'b0, emit_len} + (emit_time ? 3'd3 : 3'd0)) begin
                            state <= S_IDLE;
                            if (emit_data) begin
                                burst_packets <= burst_packets + 8'd1;
                                stored_count  <= stored_count + 32'd1;
                            end
                        end
                    end

                    default: begin
                        // S_CLOSE: the header is written and committed in this cycle
                        open          <= 1'b0;
                        flush_request <= 1'b0;
                        burst_number  <= burst_number + 16'd1;
                        burst_count   <= burst_count + 32'd1;
                        state         <= S_IDLE;
                    end
                endcase

            if (!open)
                idle_count <= 16'd0;
        end
endmodule
