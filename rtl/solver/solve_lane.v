// Triangular solve lane
module solve_lane #(
    // Instance number, kept so that testbenches and messages can name the lane
    /* verilator lint_off UNUSEDPARAM */
    parameter LANE = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input             clk,
    input             ce,
    input             rst_n,

    // stream control
    input             start_fwd,
    input             start_bwd,
    input             halt,
    input      [11:0] num_entries,
    input      [15:0] bwd_wait,
    input             plane_sel,
    output reg        busy,
    output reg        backward,

    // crossbar ports
    output reg        op_rd_valid,
    output reg [9:0]  op_rd_addr,
    output reg        row_rd_valid,
    output reg [9:0]  row_rd_addr,
    output reg        wr_valid,
    output reg [2:0]  wr_slice,
    output reg [31:0] wr_data,
    input      [31:0] op_rd_data,
    input      [31:0] row_rd_data,

    // host port
    input             host_en,
    input             host_we,
    input      [1:0]  host_plane,
    input             host_high,
    input      [10:0] host_addr,
    input      [43:0] host_code,
    output     [31:0] host_rdata,
    output            host_ack,

    // refactorization engine, factor store port B
    input             rf_struct_en,
    input      [10:0] rf_struct_addr,
    output     [44:0] rf_struct_rdata,
    input             rf_value_en,
    input             rf_value_we,
    input             rf_value_plane,
    input      [10:0] rf_value_addr,
    input      [38:0] rf_value_wdata,
    output     [38:0] rf_value_rdata,

    // errors
    output            ecc_corrected,
    output            ecc_double,
    output            ecc_double_struct,
    output reg        fault
);
    wire start = start_fwd || start_bwd;

    // Stream timing. The first entry is read in the start cycle c, passes the
    // memory, raw and decode stages, and slot t issues in cycle c + 3 + t.
    // The stages below are counted in cycles after the issue.
    localparam FWD_DRAIN = 15;
    localparam BWD_DRAIN = 12;

    // counters
    reg [10:0] fetch_addr;
    reg        fetch_more;
    reg        issued_all;
    reg [3:0]  drain;

    // Fetch stages: the memory output register and the raw register of the
    // store. The last entry of the stream is tagged on its way to issue.
    reg  fetch_valid, fetch_last;
    reg  raw_valid, raw_last;

    // decode stage
    reg        decode_valid;
    reg [9:0]  decode_col, decode_row;
    reg        decode_close;
    reg [5:0]  decode_gap;
    reg        decode_double;
    reg [31:0] decode_value;
    reg [15:0] decode_wait;
    reg        decode_ready;
    reg        decode_first;
    reg        decode_last;

    wire issue     = decode_valid && decode_ready;
    wire take      = raw_valid && (!decode_valid || issue);
    wire load      = fetch_valid && (!raw_valid || take);
    wire stream_en = fetch_more && (!fetch_valid || load);

    // Read the first entry in the start cycle, from an address taken one
    // enabled cycle ahead. The sequencer enables the slice clock two cycles
    // before the first phase, so num_entries has settled by then.
    reg  [10:0] last_entry;
    wire        first_read  = start && num_entries != 12'd0;
    wire        read_now    = first_read || (!start && stream_en);
    wire        read_back   = start ? start_bwd : backward;
    wire [10:0] read_addr   = !start ? fetch_addr : start_bwd ? last_entry : 11'd0;
    wire        read_last   = read_addr == (read_back ? 11'd0 : last_entry);

    always @(posedge clk)
        if (ce)
            last_entry <= num_entries[10:0] - 11'd1;

    wire [36:0] entry;
    wire [31:0] value;
    wire        entry_double;
    wire [9:0]  unused_kidx = entry[36:27];

    // factor store
    factor_store #(.ENCODE(0)) store (
        .clk               (clk),
        .ce                (ce),
        .rst_n             (rst_n),
        .stream_active     (busy || start),
        .stream_en         (start ? first_read : stream_en),
        .stream_addr       (read_addr),
        .stream_plane      (plane_sel),
        .stream_load       (load),
        .stream_take       (take && !halt),
        .entry             (entry),
        .value             (value),
        .entry_double      (entry_double),
        .host_en           (host_en),
        .host_we           (host_we),
        .host_plane        (host_plane),
        .host_high         (host_high),
        .host_addr         (host_addr),
        .host_wdata        (32'd0),
        .host_inject       (15'd0),
        .host_code         (host_code),
        .host_rdata        (host_rdata),
        .host_ack          (host_ack),
        .rf_struct_en      (rf_struct_en),
        .rf_struct_addr    (rf_struct_addr),
        .rf_struct_rdata   (rf_struct_rdata),
        .rf_value_en       (rf_value_en),
        .rf_value_we       (rf_value_we),
        .rf_value_plane    (rf_value_plane),
        .rf_value_addr     (rf_value_addr),
        .rf_value_wdata    (rf_value_wdata),
        .rf_value_rdata    (rf_value_rdata),
        .ecc_corrected     (ecc_corrected),
        .ecc_double        (ecc_double),
        .ecc_double_struct (ecc_double_struct)
    );

    // Wait before each entry. A backward entry waits the gap of the entry
    // taken before it, which the decode stage still holds after its issue.
    // The gap of a structure word with a double error is taken as 0, so
    // that a corrupted gap cannot stretch the stream past its phase.
    wire [5:0]  entry_gap  = entry_double ? 6'd0 : entry[26:21];
    wire [15:0] entry_wait = !backward    ? {10'd0, entry_gap}
                           : decode_first ? bwd_wait
                           :                {10'd0, decode_gap};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            busy         <= 1'b0;
            backward     <= 1'b0;
            fetch_addr   <= 11'd0;
            fetch_more   <= 1'b0;
            issued_all   <= 1'b0;
            drain        <= 4'd0;
            fetch_valid  <= 1'b0;
            raw_valid    <= 1'b0;
            decode_valid <= 1'b0;
            decode_ready <= 1'b0;
            decode_first <= 1'b0;
            decode_wait  <= 16'd0;
        end else if (ce) begin
            // step the read address
            if (start || stream_en)
                fetch_addr <= read_back ? read_addr - 11'd1 : read_addr + 11'd1;

            // Drop the stream when the run stops, so that nothing is left to
            // resume when the slice clock next runs for another unit.
            if (halt) begin
                busy         <= 1'b0;
                fetch_more   <= 1'b0;
                issued_all   <= 1'b1;
                drain        <= 4'd0;
                fetch_valid  <= 1'b0;
                raw_valid    <= 1'b0;
                decode_valid <= 1'b0;
                decode_ready <= 1'b0;
            end else if (start) begin
                busy         <= 1'b1;
                backward     <= start_bwd;
                fetch_more   <= first_read && !read_last;
                issued_all   <= !first_read;
                drain        <= start_bwd ? BWD_DRAIN[3:0] : FWD_DRAIN[3:0];
                fetch_valid  <= first_read;
                raw_valid    <= 1'b0;
                decode_valid <= 1'b0;
                decode_ready <= 1'b0;
                decode_first <= 1'b1;
            end else begin
                // count the tail after the last issue
                if (issued_all && drain <= 4'd1)
                    busy <= 1'b0;
                if (!issued_all) begin
                    if (issue && decode_last)
                        issued_all <= 1'b1;
                end else if (drain != 4'd0)
                    drain <= drain - 4'd1;

                // read the next entry
                if (stream_en)
                    fetch_more <= !read_last;
                if (stream_en)
                    fetch_valid <= 1'b1;
                else if (load)
                    fetch_valid <= 1'b0;
                if (load)
                    raw_valid <= 1'b1;
                else if (take)
                    raw_valid <= 1'b0;

                // load the decode stage or count down its wait
                if (take) begin
                    decode_valid <= 1'b1;
                    decode_first <= 1'b0;
                    decode_wait  <= entry_wait;
                    decode_ready <= entry_wait == 16'd0;
                end else begin
                    if (issue)
                        decode_valid <= 1'b0;
                    if (decode_valid && !decode_ready) begin
                        decode_wait  <= decode_wait - 16'd1;
                        decode_ready <= decode_wait == 16'd1;
                    end
                end
            end
        end

    // tag the last entry
    always @(posedge clk)
        if (ce) begin
            if (read_now)
                fetch_last <= read_last;
            if (load)
                raw_last <= fetch_last;
            if (take)
                decode_last <= raw_last;
        end

    // decoded entry fields
    always @(posedge clk)
        if (ce && take) begin
            decode_col    <= entry[9:0];
            decode_row    <= entry[19:10];
            decode_close  <= entry[20];
            decode_gap    <= entry_gap;
            decode_double <= entry_double;
            decode_value  <= value;
        end

    // A filler takes its slot and nothing else. An entry with a double error
    // in its structure word is turned into a filler so that its labels never
    // reach the crossbar, and so is every later entry of the stream, because
    // they no longer keep their slots.
    reg  struct_lost;
    wire active = issue && decode_row != decode_col && !decode_double && !struct_lost;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            struct_lost <= 1'b0;
        else if (ce) begin
            if (start)
                struct_lost <= 1'b0;
            else if (issue && decode_double)
                struct_lost <= 1'b1;
        end

    // segment state per accumulator phase
    reg  [2:0] open_ring;
    wire       phase_open = open_ring[2];
    wire       seg_start  = active && !phase_open;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            open_ring <= 3'd0;
        else if (ce) begin
            if (start)
                open_ring <= 3'd0;
            else
                open_ring <= {open_ring[1:0], active ? !decode_close : phase_open};
        end

    // Issue pipeline, bit k is the state k + 1 cycles after the issue. From
    // the seventh cycle on only the slice of the label is kept, for the write.
    reg [13:0]  pipe_active, pipe_close, pipe_backward;
    reg [9:0]   pipe_start;
    reg [59:0]  pipe_label;
    reg [23:0]  pipe_slice;
    reg [159:0] pipe_value;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pipe_active <= 14'd0;
        end else if (ce) begin
            pipe_active <= halt ? 14'd0 : {pipe_active[12:0], active};
        end

    always @(posedge clk)
        if (ce) begin
            pipe_close    <= {pipe_close[12:0], decode_close};
            pipe_start    <= {pipe_start[8:0], seg_start};
            pipe_backward <= {pipe_backward[12:0], backward};
            pipe_label    <= {pipe_label[49:0], backward ? decode_col : decode_row};
            pipe_slice    <= {pipe_slice[20:0], pipe_label[52:50]};
            pipe_value    <= {pipe_value[127:0], decode_value};
        end

    // Decode the datapath selects one cycle ahead, so that each is a flop
    // in front of its 32-bit mux.
    reg fwd_operand;      // mul input at issue + 5
    reg bwd_close;        // x register load at issue + 5
    reg bwd_update;       // adder inputs at issue + 8
    reg fwd_seg_start;    // ring load at issue + 8
    reg fwd_close_sub;    // adder inputs at issue + 11
    reg fwd_accumulated;  // sum source at issue + 11

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fwd_operand     <= 1'b0;
            bwd_close       <= 1'b0;
            bwd_update      <= 1'b0;
            fwd_seg_start   <= 1'b0;
            fwd_close_sub   <= 1'b0;
            fwd_accumulated <= 1'b0;
        end else if (ce) begin
            fwd_operand     <= pipe_active[3] && !pipe_backward[3];
            bwd_close       <= pipe_active[3] && pipe_backward[3] && pipe_close[3];
            bwd_update      <= pipe_active[6] && pipe_backward[6];
            fwd_seg_start   <= pipe_active[6] && !pipe_backward[6] && pipe_start[6];
            fwd_close_sub   <= pipe_active[9] && !pipe_backward[9] && pipe_close[9];
            fwd_accumulated <= pipe_active[9] && !pipe_backward[9] && !pipe_start[9];
        end

    wire [31:0] value_at5 = pipe_value[159:128];

    // backward x registers, one per phase
    reg  [95:0] x_ring;
    wire [31:0] x_now = bwd_close ? row_rd_data : x_ring[95:64];

    always @(posedge clk)
        if (ce)
            x_ring <= {x_ring[63:0], x_now};

    // multiplier
    wire [31:0] mul_y, add_y;
    wire [31:0] mul_a = value_at5;
    wire [31:0] mul_b = fwd_operand ? op_rd_data : x_now;

    fp_mul multiplier (
        .clk (clk),
        .ce  (ce),
        .a   (mul_a),
        .b   (mul_b),
        .y   (mul_y)
    );

    // Forward partial sums circulate in a three-deep ring, one per phase. A
    // sum that was accumulated three cycles ago comes from the adder, every
    // other one from the ring.
    reg  [95:0] sum_ring;
    wire [31:0] sum_now = fwd_accumulated ? add_y : sum_ring[95:64];

    always @(posedge clk)
        if (ce)
            sum_ring <= {sum_ring[63:0], fwd_seg_start ? mul_y : sum_now};

    // adder
    reg [31:0] solve_add_a, solve_add_b;

    always @* begin
        if (fwd_close_sub) begin
            solve_add_a = row_rd_data;
            solve_add_b = {!sum_now[31], sum_now[30:0]};
        end else if (bwd_update) begin
            solve_add_a = op_rd_data;
            solve_add_b = {!mul_y[31], mul_y[30:0]};
        end else begin
            solve_add_a = sum_now;
            solve_add_b = mul_y;
        end
    end

    wire [31:0] add_a = solve_add_a;
    wire [31:0] add_b = solve_add_b;

    fp_add adder (
        .clk (clk),
        .ce  (ce),
        .a   (add_a),
        .b   (add_b),
        .y   (add_y)
    );

    // port requests, one cycle ahead of the slice memory
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            op_rd_valid  <= 1'b0;
            row_rd_valid <= 1'b0;
            wr_valid     <= 1'b0;
        end else if (ce) begin
            op_rd_valid  <= !halt && ((active && !backward) || (pipe_active[2] && pipe_backward[2]));
            row_rd_valid <= !halt && ((active && backward && decode_close)
                                   || (pipe_active[5] && !pipe_backward[5] && pipe_close[5]));
            wr_valid     <= !halt && ((pipe_active[13] && !pipe_backward[13] && pipe_close[13])
                                   || (pipe_active[10] && pipe_backward[10]));
        end

    // Select each address by the valid request of its stage. A stage's
    // direction bit alone still holds the last stream's direction for the
    // first cycles after a start.
    always @(posedge clk)
        if (ce) begin
            op_rd_addr  <= pipe_active[2]  && pipe_backward[2]  ? pipe_label[29:20] : decode_col;
            row_rd_addr <= pipe_active[5]  && !pipe_backward[5] ? pipe_label[59:50] : decode_row;
            wr_slice    <= pipe_active[10] && pipe_backward[10] ? pipe_slice[14:12] : pipe_slice[23:21];
            wr_data     <= add_y;
        end

    // fault, held from a double error to the next start
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            fault <= 1'b0;
        else if (ce) begin
            if (start)
                fault <= 1'b0;
            else if (ecc_double || ecc_double_struct)
                fault <= 1'b1;
        end
endmodule
