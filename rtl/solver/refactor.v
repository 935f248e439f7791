// Refactorization engine
module refactor (
    input              clk,
    input              rst_n,

    // sequencer
    input              start,
    input              cancel,
    input      [31:0]  sigma,
    input      [31:0]  rho,
    input      [31:0]  rho_e_inv,
    output     [31:0]  sigma_plus_rho,
    input              spare_plane,
    input              spare_copy,
    output             busy,
    output reg         done,
    output reg         fault_struct,
    output reg         fault_factor,
    output reg         ecc_corrected,
    output reg         ecc_double,
    output             loaded,
    output reg         table_double,

    // register bus, offset inside 0x01_0000..0x01_FFFF
    input              host_en,
    input              host_we,
    input      [15:2]  host_addr,
    input      [31:0]  host_wdata,
    input      [14:0]  host_inject,
    output reg [31:0]  host_rdata,
    output reg [1:0]   host_error,
    output reg         host_ack,

    // factor store port B of every lane, raw stored words
    output     [7:0]   rf_struct_en,
    output     [10:0]  rf_struct_addr,
    input      [359:0] rf_struct_rdata,
    output     [7:0]   rf_value_en,
    output             rf_value_we,
    output             rf_value_plane,
    output     [10:0]  rf_value_addr,
    output     [38:0]  rf_value_wdata,
    input      [311:0] rf_value_rdata,

    // D^-1 copy to the vector slices
    output reg         dinv_valid,
    output reg [9:0]   dinv_label,
    output             dinv_copy,
    output reg [31:0]  dinv_data,
    input              dinv_ready
);
    localparam [31:0] SIGN = 32'h80000000;

    localparam ERR_OK     = 2'd0;
    localparam ERR_DECODE = 2'd1;
    localparam ERR_BUSY   = 2'd2;

    // entry kinds, a mark entry also fetches the gather of its column
    localparam KIND_MARK   = 2'd0;
    localparam KIND_GATHER = 2'd1;
    localparam KIND_SCALE  = 2'd2;

    // Every sum has a context of its own, so up to four sums share the
    // adder. The credits of a context bound its product queue.
    localparam       CONTEXTS    = 4;
    localparam       QUEUE_BITS  = 5;
    localparam [5:0] CREDITS     = 6'd32;
    localparam [4:0] FRONT_DEPTH = 5'd16;
    localparam [3:0] DESCRIPTORS = 4'd8;

    localparam S_IDLE        = 4'd0;
    localparam S_CLEAR       = 4'd1;
    localparam S_ROW         = 4'd2;
    localparam S_ROW_RD      = 4'd3;
    localparam S_ROW_RET     = 4'd4;
    localparam S_GATHER      = 4'd5;
    localparam S_SCALE_START = 4'd6;
    localparam S_SCALE       = 4'd7;
    localparam S_FINISH      = 4'd8;

    localparam R_IDLE  = 2'd0;
    localparam R_RUN   = 2'd1;
    localparam R_STORE = 2'd2;
    localparam R_LAND  = 2'd3;

    reg [3:0] state;
    assign busy = state != S_IDLE;

    // ------------------------------------------------------------------
    // Tables

    reg         k_re, order_re, range_re, list_re, y_re, d_re;
    reg  [9:0]  k_raddr, order_raddr, range_raddr, y_raddr, d_raddr;
    reg  [12:0] list_raddr;
    reg         y_we, d_we;
    reg  [9:0]  y_waddr, d_waddr;
    reg  [32:0] y_wdata;
    reg  [31:0] d_wdata;

    wire [38:0] k_rdata;
    wire [20:0] order_rdata;
    wire [23:0] range_rdata;
    wire [27:0] list_rdata;
    wire [32:0] y_rdata;
    wire [31:0] d_rdata;

    // host table writes
    wire        host_table  = host_addr[15] || host_addr[14:12] != 3'd3;
    wire        host_write  = host_en && host_we && !busy;
    wire        k_we        = host_write && host_addr[15:12] == 4'd0;
    wire        order_we    = host_write && host_addr[15:12] == 4'd1;
    wire        range_we    = host_write && host_addr[15:12] == 4'd2;
    wire        list_we     = host_write && host_addr[15];

    wire [38:0] k_code;
    wire [31:0] unused_k_enc;
    wire        unused_k_enc_corrected, unused_k_enc_double;

    secded #(.DATA_WIDTH(32)) k_encoder (
        .enc_data      (host_wdata),
        .enc_word      (k_code),
        .dec_word      (39'd0),
        .dec_data      (unused_k_enc),
        .dec_corrected (unused_k_enc_corrected),
        .dec_double    (unused_k_enc_double)
    );

    // apply injected flips to a K table write
    wire [38:0] k_flip = ({38'd0, host_inject[6]}  << host_inject[5:0])
                       | ({38'd0, host_inject[14]} << host_inject[13:8]);
    wire unused_inject_bit = host_inject[7];

    mem_sdp #(.WIDTH(39), .DEPTH(1024), .AW(10)) k_table (
        .clk (clk), .ce (1'b1),
        .we (k_we), .waddr (host_addr[11:2]), .wdata (k_code ^ k_flip),
        .re (k_re), .raddr (k_raddr), .rdata (k_rdata)
    );

    mem_sdp #(.WIDTH(21), .DEPTH(1024), .AW(10)) order_table (
        .clk (clk), .ce (1'b1),
        .we (order_we), .waddr (host_addr[11:2]), .wdata ({host_wdata[25:16], host_wdata[10:0]}),
        .re (order_re), .raddr (order_raddr), .rdata (order_rdata)
    );

    mem_sdp #(.WIDTH(24), .DEPTH(1024), .AW(10)) range_table (
        .clk (clk), .ce (1'b1),
        .we (range_we), .waddr (host_addr[11:2]), .wdata ({host_wdata[25:16], host_wdata[13:0]}),
        .re (range_re), .raddr (range_raddr), .rdata (range_rdata)
    );

    mem_sdp #(.WIDTH(28), .DEPTH(8192), .AW(13)) list_table (
        .clk (clk), .ce (1'b1),
        .we (list_we), .waddr (host_addr[14:2]), .wdata ({host_wdata[29:16], host_wdata[13:0]}),
        .re (list_re), .raddr (list_raddr), .rdata (list_rdata)
    );

    mem_sdp #(.WIDTH(33), .DEPTH(1024), .AW(10)) row_buffer (
        .clk (clk), .ce (1'b1),
        .we (y_we), .waddr (y_waddr), .wdata (y_wdata),
        .re (y_re), .raddr (y_raddr), .rdata (y_rdata)
    );

    mem_sdp #(.WIDTH(32), .DEPTH(1024), .AW(10)) pivot_buffer (
        .clk (clk), .ce (1'b1),
        .we (d_we), .waddr (d_waddr), .wdata (d_wdata),
        .re (d_re), .raddr (d_raddr), .rdata (d_rdata)
    );

    // Hold the K word in a raw register ahead of its decoder, because the
    // block RAM clock-to-output leaves too little of the cycle for it.
    reg [38:0] k_raw;

    always @(posedge clk)
        k_raw <= k_rdata;

    // K table decoder, shared by the engine and host reads
    wire [31:0] k_value;
    wire        k_corrected, k_double;
    wire [38:0] unused_k_dec;

    secded #(.DATA_WIDTH(32)) k_decoder (
        .enc_data      (32'd0),
        .enc_word      (unused_k_dec),
        .dec_word      (k_raw),
        .dec_data      (k_value),
        .dec_corrected (k_corrected),
        .dec_double    (k_double)
    );

    // ------------------------------------------------------------------
    // Arithmetic

    reg  [31:0] mul_a_x, mul_a_y, mul_b_x, mul_b_y, add_x, add_y_in;
    wire [31:0] mul_a_out, mul_b_out, add_out;
    reg         recip_start;
    reg  [31:0] recip_in;
    wire        unused_recip_busy, recip_done;
    wire [31:0] recip_out;

    fp_mul u_mul_a (.clk (clk), .ce (1'b1), .a (mul_a_x), .b (mul_a_y), .y (mul_a_out));
    fp_mul u_mul_b (.clk (clk), .ce (1'b1), .a (mul_b_x), .b (mul_b_y), .y (mul_b_out));
    fp_add u_add   (.clk (clk), .ce (1'b1), .a (add_x), .b (add_y_in), .y (add_out));

    fp_recip u_recip (
        .clk   (clk),
        .rst_n (rst_n),
        .start (recip_start),
        .a     (recip_in),
        .busy  (unused_recip_busy),
        .done  (recip_done),
        .y     (recip_out)
    );

    // ------------------------------------------------------------------
    // Row state

    reg [9:0]  rows, position, stored;
    reg [9:0]  row_label;
    reg        row_equality;
    reg [13:0] row_first;
    reg [9:0]  row_count;
    reg [13:0] outer_ptr;
    reg [9:0]  outer_left;
    reg [31:0] pivot_init;
    reg        pivot_ready;
    reg        e_take;
    reg [10:0] clear_addr;
    reg [31:0] c_value, neg_rho_e_inv;
    reg [31:0] sigma_q, rho_q, e_value;
    reg        plane_q, copy_q;
    reg [31:0] cycles;
    reg        last_done, last_fault;
    reg [1:0]  recip_phase;
    reg [9:0]  recip_label;

    assign rf_value_plane = plane_q;
    assign sigma_plus_rho = c_value;
    assign dinv_copy      = copy_q;

    // ------------------------------------------------------------------
    // Sum contexts

    reg                  ctx_valid   [0:CONTEXTS-1];
    reg                  ctx_landing [0:CONTEXTS-1];
    reg                  ctx_pivot   [0:CONTEXTS-1];
    reg                  ctx_walked  [0:CONTEXTS-1];
    reg [9:0]            ctx_col     [0:CONTEXTS-1];
    reg [5:0]            credits     [0:CONTEXTS-1];
    reg [31:0]           accum       [0:CONTEXTS-1];
    reg [QUEUE_BITS-1:0] queue_head  [0:CONTEXTS-1];
    reg [QUEUE_BITS-1:0] queue_tail  [0:CONTEXTS-1];
    reg [QUEUE_BITS:0]   queue_count [0:CONTEXTS-1];

    // adder issue and its result tags
    reg        staged_valid;
    reg [1:0]  staged_ctx;
    wire [31:0] staged_value;
    reg        const_req;
    reg        tag_valid [0:2];
    reg        tag_const [0:2];
    reg [1:0]  tag_ctx   [0:2];

    // ------------------------------------------------------------------
    // Front end: list word, structure word and L value

    reg [13:0] walk_ptr;
    reg [9:0]  walk_left;
    reg [1:0]  walk_kind;
    reg [1:0]  walk_ctx;
    reg [4:0]  front_count;
    reg [3:0]  fetch_count;
    reg [5:0]  scale_count;

    reg        s1_valid, s1_half, s1_last;
    reg [1:0]  s1_kind, s1_ctx;
    reg        s2_valid, s2_last;
    reg [1:0]  s2_kind, s2_ctx;
    reg [2:0]  s2_lane;
    reg [10:0] s2_idx;
    reg        s3_valid, s3_last;
    reg [1:0]  s3_kind, s3_ctx;
    reg [2:0]  s3_lane;
    reg [10:0] s3_idx;
    reg        s4_valid, s4_last;
    reg [1:0]  s4_kind, s4_ctx;
    reg [2:0]  s4_lane;
    reg [10:0] s4_idx;
    reg [43:0] s4_struct_raw;
    reg [38:0] s4_value_raw;

    // list word halves
    wire [13:0] list_entry = s1_half ? list_rdata[27:14] : list_rdata[13:0];

    // pick the lane's words
    wire [44:0] lane_struct = rf_struct_rdata[45*s3_lane +: 45];
    wire [38:0] lane_value  = rf_value_rdata[39*s3_lane +: 39];
    wire        unused_struct_spare = lane_struct[44];

    // decode at stage 4
    wire [36:0] entry;
    wire [31:0] l_value;
    wire        struct_corrected, struct_double, value_corrected, value_double;
    wire [43:0] unused_struct_enc;
    wire [38:0] unused_value_enc;

    secded #(.DATA_WIDTH(37)) struct_decoder (
        .enc_data      (37'd0),
        .enc_word      (unused_struct_enc),
        .dec_word      (s4_struct_raw),
        .dec_data      (entry),
        .dec_corrected (struct_corrected),
        .dec_double    (struct_double)
    );

    secded #(.DATA_WIDTH(32)) value_decoder (
        .enc_data      (32'd0),
        .enc_word      (unused_value_enc),
        .dec_word      (s4_value_raw),
        .dec_data      (l_value),
        .dec_corrected (value_corrected),
        .dec_double    (value_double)
    );

    wire [9:0]  entry_col    = entry[9:0];
    wire [9:0]  entry_kidx   = entry[36:27];
    wire [16:0] unused_entry = entry[26:10];

    // port B requests, registered toward the lanes
    reg         struct_read;
    reg [2:0]   struct_lane;
    reg [10:0]  struct_idx;
    reg         value_read, value_write;
    reg [2:0]   value_lane;
    reg [10:0]  value_idx;
    reg [38:0]  value_wdata;

    assign rf_struct_en   = struct_read ? (8'd1 << struct_lane) : 8'd0;
    assign rf_struct_addr = struct_idx;
    assign rf_value_en    = (value_read || value_write) ? (8'd1 << value_lane) : 8'd0;
    assign rf_value_we    = value_write;
    assign rf_value_addr  = value_idx;
    assign rf_value_wdata = value_wdata;

    // ------------------------------------------------------------------
    // Entry queue between the front end and the row buffer reads

    reg  [3:0]  front_head, front_tail;
    reg  [4:0]  front_queued;
    wire [3:0]  front_next;
    wire        front_collide;
    reg         front_bypass;
    reg  [70:0] front_written;
    wire [70:0] front_read;

    wire [70:0] head       = front_bypass ? front_written : front_read;
    wire        head_last  = head[70];
    wire        head_valid = front_queued != 5'd0;
    wire [1:0]  head_kind  = head[69:68];
    wire [1:0]  head_ctx   = head[67:66];
    wire [9:0]  head_col   = head[65:56];
    wire [9:0]  head_kidx  = head[55:46];
    wire [31:0] head_value = head[45:14];
    wire [2:0]  head_lane  = head[13:11];
    wire [10:0] head_idx   = head[10:0];

    // stages 5 and 6, row buffer and table reads
    reg        s5_valid;
    reg [1:0]  s5_kind, s5_ctx;
    reg [2:0]  s5_lane;
    reg [10:0] s5_idx;
    reg [9:0]  s5_col;
    reg        s5_fill;
    reg [31:0] s5_value;
    reg        s5_forward;
    reg [31:0] s5_forward_y;
    reg        s6_valid;
    reg [1:0]  s6_kind, s6_ctx;
    reg [2:0]  s6_lane;
    reg [10:0] s6_idx;
    reg [9:0]  s6_col;
    reg        s6_fill;
    reg [31:0] s6_value;
    reg [32:0] s6_y;
    reg [31:0] s6_dinv;
    reg [23:0] s6_range;

    // Hold an entry whose column is a sum still in flight, until that sum
    // has written the row buffer or the pivot buffer. The entry may go in
    // the cycle its gather writes y back, and takes that y with it.
    reg                hazard, forward;
    reg [CONTEXTS-1:0] waited;
    integer            c;

    always @* begin
        waited = {CONTEXTS{1'b0}};
        for (c = 0; c < CONTEXTS; c = c + 1)
            if (ctx_valid[c] && ctx_col[c] == head_col
                && (head_kind == KIND_SCALE || (head_kind == KIND_GATHER && !ctx_pivot[c])))
                waited[c] = 1'b1;
    end

    // A gather or scale entry takes one of its sum's credits as it leaves the
    // queue, and gives it back as a miss or as its product enters the adder.
    wire head_counted = head_kind == KIND_GATHER || head_kind == KIND_SCALE;
    reg  head_room;

    always @* begin
        head_room = 1'b0;
        for (c = 0; c < CONTEXTS; c = c + 1)
            if (head_ctx == c[1:0] && credits[c] < CREDITS)
                head_room = 1'b1;
    end

    // A gather or scale read of the row buffer needs no wait for the mark
    // writes. A gather of j reads only columns whose mark entries left stage
    // 6 before that of j, and the scale pass starts after the last one.
    wire pop = head_valid && state != S_ROW_RD && !hazard && (!head_counted || head_room);

    // stage 6 writes of the row buffer
    wire s6_writes = s6_valid && (s6_kind == KIND_MARK || s6_kind == KIND_SCALE);

    // ------------------------------------------------------------------
    // Gather descriptors: column, list range and the starting y of each j

    reg  [2:0]  desc_head, desc_tail;
    reg  [3:0]  desc_count;
    wire [2:0]  desc_next;
    wire        desc_collide;
    reg         desc_bypass;
    reg  [65:0] desc_written;
    wire [65:0] desc_read;

    wire [65:0] next_desc  = desc_bypass ? desc_written : desc_read;
    wire [9:0]  next_col   = next_desc[65:56];
    wire [13:0] next_first = next_desc[45:32];
    wire [9:0]  next_count = next_desc[55:46];
    wire [31:0] next_y     = next_desc[31:0];

    // lowest free context
    reg       free_found;
    reg [1:0] free_ctx;

    always @* begin
        free_found = 1'b0;
        free_ctx   = 2'd0;
        for (c = CONTEXTS - 1; c >= 0; c = c - 1)
            if (!ctx_valid[c]) begin
                free_found = 1'b1;
                free_ctx   = c[1:0];
            end
    end

    // ------------------------------------------------------------------
    // Issue. The mark entry of the next j goes ahead of the present gather,
    // and a gather waits until the L values of the row before are written,
    // because its reads share port B with those writes.

    wire front_room   = front_count < FRONT_DEPTH;
    wire scale_clear  = scale_count == 6'd0 && !value_write;
    wire mark_issue   = state == S_GATHER && outer_left != 10'd0 && front_room
                     && {1'b0, desc_count} + {1'b0, fetch_count} < {1'b0, DESCRIPTORS};
    wire walk_issue   = walk_left != 10'd0 && front_room && !mark_issue
                     && (walk_kind != KIND_GATHER || scale_clear);
    wire issue        = mark_issue || walk_issue;
    wire [13:0] issue_ptr  = mark_issue ? outer_ptr : walk_ptr;
    wire [1:0]  issue_kind = mark_issue ? KIND_MARK : walk_kind;

    wire desc_skip    = state == S_GATHER && walk_left == 10'd0 && desc_count != 4'd0 && next_count == 10'd0;
    wire gather_start = state == S_GATHER && walk_left == 10'd0 && desc_count != 4'd0 && next_count != 10'd0
                     && free_found;
    wire gather_end   = state == S_GATHER && walk_left == 10'd0 && outer_left == 10'd0
                     && desc_count == 4'd0 && fetch_count == 4'd0;
    wire scale_start  = state == S_SCALE_START && free_found && pivot_ready;

    // stage 6 outcomes
    wire s6_hit  = s6_valid && s6_kind == KIND_GATHER && s6_y[32];
    wire s6_miss = s6_valid && s6_kind == KIND_GATHER && !s6_y[32];

    // Multiplier pipelines. The input register adds one cycle to the three
    // of fp_mul, so the valid chains are four long.
    reg [3:0]  mul_a_valid;
    reg [3:0]  mul_b_valid;
    reg        mul_a_scale [0:3];
    reg [1:0]  mul_a_ctx   [0:3];
    reg [1:0]  mul_b_ctx   [0:3];
    reg [2:0]  scale_lane  [0:3];
    reg [10:0] scale_idx   [0:3];
    reg [31:0] scale_y     [0:3];

    wire scale_out = mul_a_valid[3] && mul_a_scale[3];

    // L value code for the spare plane
    wire [38:0] l_code;
    wire [31:0] unused_l_dec;
    wire        unused_l_corrected, unused_l_double;

    secded #(.DATA_WIDTH(32)) l_encoder (
        .enc_data      (mul_a_out),
        .enc_word      (l_code),
        .dec_word      (39'd0),
        .dec_data      (unused_l_dec),
        .dec_corrected (unused_l_corrected),
        .dec_double    (unused_l_double)
    );

    // products into the queue of their context, one per cycle at most
    wire        push       = (mul_a_valid[3] && !mul_a_scale[3]) || mul_b_valid[3];
    wire [1:0]  push_ctx   = mul_b_valid[3] ? mul_b_ctx[3] : mul_a_ctx[3];
    wire [31:0] push_value = mul_b_valid[3] ? mul_b_out : mul_a_out;

    // Pick the next product, first for a sum that the queue head waited on
    // in the cycle before. The preference only orders independent sums, so
    // it is taken a cycle late to keep the hold test off the adder path. A
    // context issues at most every third cycle and then takes its own
    // result straight from the adder output.
    reg [CONTEXTS-1:0] waited_before;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            waited_before <= {CONTEXTS{1'b0}};
        else
            waited_before <= waited;

    reg       select;
    reg [1:0] select_ctx;
    reg       ready [0:CONTEXTS-1];

    always @* begin
        select     = 1'b0;
        select_ctx = 2'd0;
        for (c = CONTEXTS - 1; c >= 0; c = c - 1) begin
            ready[c] = queue_count[c] != {(QUEUE_BITS + 1){1'b0}} && !(staged_valid && staged_ctx == c[1:0])
                    && !(tag_valid[0] && !tag_const[0] && tag_ctx[0] == c[1:0]);
            if (ready[c]) begin
                select     = !const_req;
                select_ctx = c[1:0];
            end
        end
        for (c = CONTEXTS - 1; c >= 0; c = c - 1)
            if (ready[c] && waited_before[c])
                select_ctx = c[1:0];
    end

    wire        const_go    = const_req && !staged_valid;
    wire        bypass      = tag_valid[2] && !tag_const[2] && tag_ctx[2] == staged_ctx;
    wire [31:0] staged_base = bypass ? add_out : accum[staged_ctx];

    // c and the pivot start of a variable row use a free adder cycle
    always @* begin
        if (const_go && state == S_CLEAR) begin
            add_x    = sigma_q;
            add_y_in = rho_q;
        end else if (const_go) begin
            add_x    = e_value;
            add_y_in = c_value;
        end else begin
            add_x    = staged_base;
            add_y_in = staged_value;
        end
    end

    // finished sums
    reg       in_adder [0:CONTEXTS-1];
    reg       complete [0:CONTEXTS-1];
    reg       write_back, pivot_done;
    reg [1:0] write_ctx, pivot_ctx;
    integer   t;

    always @* begin
        write_back = 1'b0;
        write_ctx  = 2'd0;
        pivot_done = 1'b0;
        pivot_ctx  = 2'd0;
        for (c = CONTEXTS - 1; c >= 0; c = c - 1) begin
            in_adder[c] = staged_valid && staged_ctx == c[1:0];
            for (t = 0; t < 3; t = t + 1)
                if (tag_valid[t] && !tag_const[t] && tag_ctx[t] == c[1:0])
                    in_adder[c] = 1'b1;
            complete[c] = ctx_valid[c] && !ctx_landing[c] && ctx_walked[c] && credits[c] == 6'd0 && !in_adder[c];
            if (complete[c] && !ctx_pivot[c] && !s6_writes && state != S_CLEAR) begin
                write_back = 1'b1;
                write_ctx  = c[1:0];
            end
            if (complete[c] && ctx_pivot[c] && recip_phase == R_IDLE) begin
                pivot_done = 1'b1;
                pivot_ctx  = c[1:0];
            end
        end
    end

    // hold test of the queue head
    always @* begin
        hazard  = recip_phase != R_IDLE && recip_label == head_col && head_kind == KIND_SCALE;
        forward = 1'b0;
        for (c = 0; c < CONTEXTS; c = c + 1)
            if (waited[c]) begin
                if (write_back && write_ctx == c[1:0] && !ctx_pivot[c])
                    forward = 1'b1;
                else
                    hazard = 1'b1;
            end
    end

    // ------------------------------------------------------------------
    // ECC events and faults

    reg  k_check;
    reg  host_k_check;
    wire pivot_check  = e_take && !row_equality;
    wire struct_check = s4_valid;
    wire value_check  = s4_valid && s4_kind == KIND_GATHER;
    wire k_engine     = k_check || pivot_check;

    // Count corrected events a cycle late, to keep the counter adder off the
    // block RAM to decoder path.
    reg  [2:0] corrected_flags;
    wire [1:0] corrected_now = {1'b0, corrected_flags[0]} + {1'b0, corrected_flags[1]}
                             + {1'b0, corrected_flags[2]};
    wire       struct_error  = busy && ((struct_check && struct_double) || (k_engine && k_double));
    wire       factor_error  = busy && value_check && value_double;
    reg  [3:0] corrected_pending;
    wire [4:0] corrected_total = {1'b0, corrected_pending} + {3'd0, corrected_now};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            corrected_flags   <= 3'd0;
            corrected_pending <= 4'd0;
            ecc_corrected     <= 1'b0;
            ecc_double        <= 1'b0;
            table_double      <= 1'b0;
        end else begin
            corrected_flags <= {struct_check && struct_corrected, value_check && value_corrected,
                                (k_engine || host_k_check) && k_corrected};
            ecc_corrected <= corrected_total != 5'd0;
            if (corrected_total == 5'd0)
                corrected_pending <= 4'd0;
            else if (corrected_total > 5'd15)
                corrected_pending <= 4'd15;
            else
                corrected_pending <= corrected_total[3:0] - 4'd1;
            ecc_double   <= struct_error || factor_error || (host_k_check && k_double);
            table_double <= host_k_check && k_double;
        end

    // Register the decoder verdicts before they stop the engine, because the
    // stop fans out to every read address. The entry behind the error is
    // still in the engine then, and a stopped run is never swapped in.
    reg struct_fault, factor_fault;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            struct_fault <= 1'b0;
            factor_fault <= 1'b0;
        end else begin
            struct_fault <= struct_error;
            factor_fault <= factor_error;
        end

    wire stop  = busy && (cancel || struct_fault || factor_fault);
    wire flush = stop || state == S_CLEAR;

    // ------------------------------------------------------------------
    // Read ports, the engine's while busy and the host's while idle

    wire host_read = host_en && !host_we && host_table && !busy;

    always @* begin
        list_re     = issue;
        list_raddr  = issue_ptr[13:1];
        order_re    = state == S_ROW;
        order_raddr = position;
        range_re    = state == S_ROW_RD || (pop && head_kind == KIND_MARK);
        range_raddr = state == S_ROW_RD ? order_rdata[9:0] : head_col;
        k_re        = state == S_ROW_RD || (pop && head_kind == KIND_MARK);
        k_raddr     = state == S_ROW_RD ? order_rdata[20:11] : head_kidx;
        y_re        = pop && head_kind != KIND_MARK;
        y_raddr     = head_col;
        d_re        = pop && head_kind == KIND_SCALE;
        d_raddr     = head_col;
        if (!busy) begin
            list_re     = host_read && host_addr[15];
            list_raddr  = host_addr[14:2];
            order_re    = host_read && host_addr[15:12] == 4'd1;
            order_raddr = host_addr[11:2];
            range_re    = host_read && host_addr[15:12] == 4'd2;
            range_raddr = host_addr[11:2];
            k_re        = host_read && host_addr[15:12] == 4'd0;
            k_raddr     = host_addr[11:2];
        end
    end

    // ------------------------------------------------------------------
    // Front end pipeline

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            s1_valid      <= 1'b0;
            s1_half       <= 1'b0;
            s1_last       <= 1'b0;
            s2_last       <= 1'b0;
            s3_last       <= 1'b0;
            s4_last       <= 1'b0;
            s1_kind       <= KIND_MARK;
            s1_ctx        <= 2'd0;
            s2_valid      <= 1'b0;
            s2_kind       <= KIND_MARK;
            s2_ctx        <= 2'd0;
            s2_lane       <= 3'd0;
            s2_idx        <= 11'd0;
            s3_valid      <= 1'b0;
            s3_kind       <= KIND_MARK;
            s3_ctx        <= 2'd0;
            s3_lane       <= 3'd0;
            s3_idx        <= 11'd0;
            s4_valid      <= 1'b0;
            s4_kind       <= KIND_MARK;
            s4_ctx        <= 2'd0;
            s4_lane       <= 3'd0;
            s4_idx        <= 11'd0;
            s4_struct_raw <= 44'd0;
            s4_value_raw  <= 39'd0;
            struct_read   <= 1'b0;
            struct_lane   <= 3'd0;
            struct_idx    <= 11'd0;
            value_read    <= 1'b0;
            value_write   <= 1'b0;
            value_lane    <= 3'd0;
            value_idx     <= 11'd0;
            value_wdata   <= 39'd0;
        end else if (flush) begin
            s1_valid    <= 1'b0;
            s2_valid    <= 1'b0;
            s3_valid    <= 1'b0;
            s4_valid    <= 1'b0;
            struct_read <= 1'b0;
            value_read  <= 1'b0;
            value_write <= 1'b0;
        end else begin
            // stage 1, list word
            s1_valid <= issue;
            s1_half  <= issue_ptr[0];
            s1_kind  <= issue_kind;
            s1_last  <= walk_left == 10'd1;
            s1_ctx   <= walk_ctx;

            // stage 2, request the structure word and L value of the entry
            s2_valid    <= s1_valid;
            s2_kind     <= s1_kind;
            s2_last     <= s1_last;
            s2_ctx      <= s1_ctx;
            s2_lane     <= list_entry[13:11];
            s2_idx      <= list_entry[10:0];
            struct_read <= s1_valid;
            struct_lane <= list_entry[13:11];
            struct_idx  <= list_entry[10:0];

            // stage 3, the lane reads
            s3_valid <= s2_valid;
            s3_kind  <= s2_kind;
            s3_last  <= s2_last;
            s3_ctx   <= s2_ctx;
            s3_lane  <= s2_lane;
            s3_idx   <= s2_idx;

            // stage 4, hold the raw words
            s4_valid      <= s3_valid;
            s4_kind       <= s3_kind;
            s4_last       <= s3_last;
            s4_ctx        <= s3_ctx;
            s4_lane       <= s3_lane;
            s4_idx        <= s3_idx;
            s4_struct_raw <= lane_struct[43:0];
            s4_value_raw  <= lane_value;

            // value port, reads beside the structure in the gather pass and
            // the new L values of the scale pass
            value_read  <= s1_valid && s1_kind == KIND_GATHER;
            value_write <= scale_out;
            if (scale_out) begin
                value_lane  <= scale_lane[3];
                value_idx   <= scale_idx[3];
                value_wdata <= l_code;
            end else begin
                value_lane <= list_entry[13:11];
                value_idx  <= list_entry[10:0];
            end
        end

    // Decoded entries wait here for their column. The head is read a cycle
    // ahead, and a word written to that place in the same cycle is taken
    // from a register instead, because the macro leaves such a read undefined.
    wire [70:0] front_word = {s4_last, s4_kind, s4_ctx, entry_col, entry_kidx, l_value, s4_lane, s4_idx};

    assign front_next    = flush ? 4'd0 : front_head + {3'd0, pop};
    assign front_collide = s4_valid && front_tail == front_next;

    mem_sdp #(.WIDTH(71), .DEPTH(16), .AW(4)) front_queue (
        .clk (clk), .ce (1'b1),
        .we (s4_valid), .waddr (front_tail), .wdata (front_word),
        .re (!front_collide), .raddr (front_next), .rdata (front_read)
    );

    always @(posedge clk)
        if (front_collide)
            front_written <= front_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            front_bypass <= 1'b0;
        else
            front_bypass <= front_collide;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            front_head   <= 4'd0;
            front_tail   <= 4'd0;
            front_queued <= 5'd0;
            front_count  <= 5'd0;
            fetch_count  <= 4'd0;
            scale_count  <= 6'd0;
        end else if (flush) begin
            front_head   <= 4'd0;
            front_tail   <= 4'd0;
            front_queued <= 5'd0;
            front_count  <= 5'd0;
            fetch_count  <= 4'd0;
            scale_count  <= 6'd0;
        end else begin
            if (s4_valid)
                front_tail <= front_tail + 4'd1;
            if (pop)
                front_head <= front_head + 4'd1;
            front_queued <= front_queued + {4'd0, s4_valid} - {4'd0, pop};
            front_count  <= front_count + {4'd0, issue} - {4'd0, pop};
            fetch_count  <= fetch_count + {3'd0, mark_issue} - {3'd0, s6_valid && s6_kind == KIND_MARK};
            scale_count  <= scale_count + {5'd0, issue && issue_kind == KIND_SCALE} - {5'd0, scale_out};
        end

    // ------------------------------------------------------------------
    // Stages 5 and 6

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s5_kind  <= KIND_MARK;
            s5_ctx   <= 2'd0;
            s5_lane  <= 3'd0;
            s5_idx   <= 11'd0;
            s5_col   <= 10'd0;
            s5_fill  <= 1'b0;
            s5_value <= 32'd0;
            s5_forward   <= 1'b0;
            s5_forward_y <= 32'd0;
            s6_valid <= 1'b0;
            s6_kind  <= KIND_MARK;
            s6_ctx   <= 2'd0;
            s6_lane  <= 3'd0;
            s6_idx   <= 11'd0;
            s6_col   <= 10'd0;
            s6_fill  <= 1'b0;
            s6_value <= 32'd0;
            s6_y     <= 33'd0;
            s6_dinv  <= 32'd0;
            s6_range <= 24'd0;
            k_check  <= 1'b0;
        end else if (flush) begin
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            k_check  <= 1'b0;
        end else begin
            // stage 5, row buffer and table reads
            s5_valid <= pop;
            s5_kind  <= head_kind;
            s5_ctx   <= head_ctx;
            s5_lane  <= head_lane;
            s5_idx   <= head_idx;
            s5_col   <= head_col;
            s5_fill  <= head_kidx == 10'd0;
            s5_value <= head_value;
            s5_forward   <= forward;
            s5_forward_y <= accum[write_ctx];
            k_check  <= s5_valid && s5_kind == KIND_MARK && !s5_fill;

            // stage 6, registered read data
            s6_valid <= s5_valid;
            s6_kind  <= s5_kind;
            s6_ctx   <= s5_ctx;
            s6_lane  <= s5_lane;
            s6_idx   <= s5_idx;
            s6_col   <= s5_col;
            s6_fill  <= s5_fill;
            s6_value <= s5_value;
            s6_y     <= s5_forward ? {1'b1, s5_forward_y} : y_rdata;
            s6_dinv  <= d_rdata;
            s6_range <= range_rdata;
        end

    // ------------------------------------------------------------------
    // Gather descriptors from the fetches

    // read ahead with a bypass, as the entry queue
    wire        desc_push = s6_valid && s6_kind == KIND_MARK;
    wire [65:0] desc_word = {s6_col, s6_range, s6_fill ? 32'd0 : k_value};

    assign desc_next    = flush ? 3'd0 : desc_head + {2'd0, desc_skip || gather_start};
    assign desc_collide = desc_push && desc_tail == desc_next;

    mem_sdp #(.WIDTH(66), .DEPTH(8), .AW(3)) descriptors (
        .clk (clk), .ce (1'b1),
        .we (desc_push), .waddr (desc_tail), .wdata (desc_word),
        .re (!desc_collide), .raddr (desc_next), .rdata (desc_read)
    );

    always @(posedge clk)
        if (desc_collide)
            desc_written <= desc_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            desc_bypass <= 1'b0;
        else
            desc_bypass <= desc_collide;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            desc_head  <= 3'd0;
            desc_tail  <= 3'd0;
            desc_count <= 4'd0;
        end else if (flush) begin
            desc_head  <= 3'd0;
            desc_tail  <= 3'd0;
            desc_count <= 4'd0;
        end else begin
            if (s6_valid && s6_kind == KIND_MARK)
                desc_tail <= desc_tail + 3'd1;
            if (desc_skip || gather_start)
                desc_head <= desc_head + 3'd1;
            desc_count <= desc_count + {3'd0, s6_valid && s6_kind == KIND_MARK}
                        - {3'd0, desc_skip || gather_start};
        end

    // ------------------------------------------------------------------
    // Multipliers

    integer stage;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            mul_a_valid <= 4'd0;
            mul_b_valid <= 4'd0;
            mul_a_x     <= 32'd0;
            mul_a_y     <= 32'd0;
            mul_b_x     <= 32'd0;
            mul_b_y     <= 32'd0;
            for (stage = 0; stage < 4; stage = stage + 1) begin
                mul_a_scale[stage] <= 1'b0;
                mul_a_ctx[stage]   <= 2'd0;
                mul_b_ctx[stage]   <= 2'd0;
                scale_lane[stage]  <= 3'd0;
                scale_idx[stage]   <= 11'd0;
                scale_y[stage]     <= 32'd0;
            end
        end else begin
            if (flush) begin
                mul_a_valid <= 4'd0;
                mul_b_valid <= 4'd0;
            end else begin
                mul_a_valid <= {mul_a_valid[2:0], s6_hit || (s6_valid && s6_kind == KIND_SCALE)};
                mul_b_valid <= {mul_b_valid[2:0], scale_out};
            end
            mul_a_x <= s6_kind == KIND_SCALE ? s6_y[31:0] : s6_value;
            mul_a_y <= s6_kind == KIND_SCALE ? s6_dinv : s6_y[31:0];
            mul_b_x <= mul_a_out;
            mul_b_y <= scale_y[3];
            mul_a_scale[0] <= s6_kind == KIND_SCALE;
            mul_a_ctx[0]   <= s6_ctx;
            mul_b_ctx[0]   <= mul_a_ctx[3];
            scale_lane[0]  <= s6_lane;
            scale_idx[0]   <= s6_idx;
            scale_y[0]     <= s6_y[31:0];
            for (stage = 1; stage < 4; stage = stage + 1) begin
                mul_a_scale[stage] <= mul_a_scale[stage - 1];
                mul_a_ctx[stage]   <= mul_a_ctx[stage - 1];
                mul_b_ctx[stage]   <= mul_b_ctx[stage - 1];
                scale_lane[stage]  <= scale_lane[stage - 1];
                scale_idx[stage]   <= scale_idx[stage - 1];
                scale_y[stage]     <= scale_y[stage - 1];
            end
        end

    // ------------------------------------------------------------------
    // Product queues and the adder

    // One memory per context keeps each small enough for LUT RAM, because
    // a block RAM output is too slow for the adder's alignment stage. A
    // context never pushes to its own head, since its credits bound the
    // queue and the products in flight together.
    wire [32*CONTEXTS-1:0] queue_words;

    genvar q;
    generate
        for (q = 0; q < CONTEXTS; q = q + 1) begin : product
            mem_sdp #(.WIDTH(32), .DEPTH(1 << QUEUE_BITS), .AW(QUEUE_BITS)) queue (
                .clk (clk), .ce (1'b1),
                .we (push && push_ctx == q), .waddr (queue_tail[q]), .wdata (push_value),
                .re (select && select_ctx == q), .raddr (queue_head[q]), .rdata (queue_words[32*q +: 32])
            );
        end
    endgenerate

    assign staged_value = queue_words[32*staged_ctx +: 32] ^ SIGN;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            staged_valid <= 1'b0;
            staged_ctx   <= 2'd0;
            for (t = 0; t < 3; t = t + 1) begin
                tag_valid[t] <= 1'b0;
                tag_const[t] <= 1'b0;
                tag_ctx[t]   <= 2'd0;
            end
            for (c = 0; c < CONTEXTS; c = c + 1) begin
                queue_head[c]  <= {QUEUE_BITS{1'b0}};
                queue_tail[c]  <= {QUEUE_BITS{1'b0}};
                queue_count[c] <= {(QUEUE_BITS + 1){1'b0}};
                accum[c]       <= 32'd0;
            end
        end else if (stop) begin
            staged_valid <= 1'b0;
            for (t = 0; t < 3; t = t + 1)
                tag_valid[t] <= 1'b0;
            for (c = 0; c < CONTEXTS; c = c + 1) begin
                queue_head[c]  <= {QUEUE_BITS{1'b0}};
                queue_tail[c]  <= {QUEUE_BITS{1'b0}};
                queue_count[c] <= {(QUEUE_BITS + 1){1'b0}};
            end
        end else begin
            staged_valid <= select;
            staged_ctx   <= select_ctx;
            tag_valid[0] <= staged_valid || const_go;
            tag_const[0] <= const_go;
            tag_ctx[0]   <= staged_ctx;
            for (t = 1; t < 3; t = t + 1) begin
                tag_valid[t] <= tag_valid[t - 1];
                tag_const[t] <= tag_const[t - 1];
                tag_ctx[t]   <= tag_ctx[t - 1];
            end
            for (c = 0; c < CONTEXTS; c = c + 1) begin
                if (push && push_ctx == c[1:0])
                    queue_tail[c] <= queue_tail[c] + 1'b1;
                if (select && select_ctx == c[1:0])
                    queue_head[c] <= queue_head[c] + 1'b1;
                queue_count[c] <= queue_count[c] + {{QUEUE_BITS{1'b0}}, push && push_ctx == c[1:0]}
                                - {{QUEUE_BITS{1'b0}}, select && select_ctx == c[1:0]};
                if (tag_valid[2] && !tag_const[2] && tag_ctx[2] == c[1:0])
                    accum[c] <= add_out;
            end
            if (gather_start)
                accum[free_ctx] <= next_y;
            else if (scale_start)
                accum[free_ctx] <= pivot_init;
        end

    // context life: started by a gather or a scale pass, ended by its write
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            for (c = 0; c < CONTEXTS; c = c + 1) begin
                ctx_valid[c]   <= 1'b0;
                ctx_landing[c] <= 1'b0;
                ctx_pivot[c]   <= 1'b0;
                ctx_walked[c]  <= 1'b0;
                ctx_col[c]     <= 10'd0;
                credits[c]     <= 6'd0;
            end
        end else if (flush) begin
            for (c = 0; c < CONTEXTS; c = c + 1) begin
                ctx_valid[c]   <= 1'b0;
                ctx_landing[c] <= 1'b0;
                credits[c]     <= 6'd0;
            end
        end else begin
            for (c = 0; c < CONTEXTS; c = c + 1) begin
                credits[c] <= credits[c]
                            + {5'd0, pop && head_counted && head_ctx == c[1:0]}
                            - {5'd0, s6_miss && s6_ctx == c[1:0]}
                            - {5'd0, select && select_ctx == c[1:0]};
                if (pop && head_last && head_counted && head_ctx == c[1:0])
                    ctx_walked[c] <= 1'b1;
                if (ctx_landing[c]) begin
                    ctx_valid[c]   <= 1'b0;
                    ctx_landing[c] <= 1'b0;
                end
            end
            if (write_back)
                ctx_landing[write_ctx] <= 1'b1;
            if (pivot_done)
                ctx_valid[pivot_ctx] <= 1'b0;
            if (gather_start || scale_start) begin
                ctx_valid[free_ctx]  <= 1'b1;
                ctx_pivot[free_ctx]  <= scale_start;
                ctx_walked[free_ctx] <= scale_start && row_count == 10'd0;
                ctx_col[free_ctx]    <= gather_start ? next_col : row_label;
            end
        end

    // ------------------------------------------------------------------
    // Row sequence

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state         <= S_IDLE;
            position      <= 10'd0;
            stored        <= 10'd0;
            row_label     <= 10'd0;
            row_equality  <= 1'b0;
            row_first     <= 14'd0;
            row_count     <= 10'd0;
            outer_ptr     <= 14'd0;
            outer_left    <= 10'd0;
            walk_ptr      <= 14'd0;
            walk_left     <= 10'd0;
            walk_kind     <= KIND_GATHER;
            walk_ctx      <= 2'd0;
            pivot_init    <= 32'd0;
            pivot_ready   <= 1'b0;
            e_take        <= 1'b0;
            const_req     <= 1'b0;
            clear_addr    <= 11'd0;
            c_value       <= 32'd0;
            sigma_q       <= 32'd0;
            rho_q         <= 32'd0;
            e_value       <= 32'd0;
            neg_rho_e_inv <= 32'd0;
            plane_q       <= 1'b0;
            copy_q        <= 1'b0;
            recip_phase   <= R_IDLE;
            recip_label   <= 10'd0;
            recip_start   <= 1'b0;
            recip_in      <= 32'd0;
            y_we          <= 1'b0;
            y_waddr       <= 10'd0;
            y_wdata       <= 33'd0;
            d_we          <= 1'b0;
            d_waddr       <= 10'd0;
            d_wdata       <= 32'd0;
            dinv_valid    <= 1'b0;
            dinv_label    <= 10'd0;
            dinv_data     <= 32'd0;
            done          <= 1'b0;
            fault_struct  <= 1'b0;
            fault_factor  <= 1'b0;
            cycles        <= 32'd0;
            last_done     <= 1'b0;
            last_fault    <= 1'b0;
        end else begin
            done         <= 1'b0;
            fault_struct <= 1'b0;
            fault_factor <= 1'b0;
            recip_start  <= 1'b0;
            e_take       <= 1'b0;
            y_we         <= 1'b0;
            d_we         <= 1'b0;

            if (busy)
                cycles <= cycles + 32'd1;
            if (dinv_valid && dinv_ready)
                dinv_valid <= 1'b0;
            if (const_go)
                const_req <= 1'b0;

            // constant sums
            if (tag_valid[2] && tag_const[2]) begin
                if (state == S_CLEAR) begin
                    c_value <= add_out;
                end else begin
                    pivot_init  <= add_out;
                    pivot_ready <= 1'b1;
                end
            end

            // Stage 6 writes the row buffer. A mark holds K_kj as the start
            // of y_j, and the scale pass drops the mark after its last use.
            // A finished gather writes its y in a cycle that stage 6 leaves free.
            if (s6_valid && s6_kind == KIND_MARK) begin
                y_we      <= 1'b1;
                y_waddr   <= s6_col;
                y_wdata   <= {1'b1, s6_fill ? 32'd0 : k_value};
            end else if (s6_valid && s6_kind == KIND_SCALE) begin
                y_we    <= 1'b1;
                y_waddr <= s6_col;
                y_wdata <= 33'd0;
            end else if (write_back) begin
                y_we    <= 1'b1;
                y_waddr <= ctx_col[write_ctx];
                y_wdata <= {1'b1, accum[write_ctx]};
            end

            // take E of the row, and start E + c for a variable row
            if (e_take) begin
                e_value <= k_value;
                if (row_equality) begin
                    pivot_init  <= neg_rho_e_inv;
                    pivot_ready <= 1'b1;
                end else begin
                    const_req <= 1'b1;
                end
            end

            // walk steps
            if (walk_issue) begin
                walk_ptr  <= walk_ptr + 14'd1;
                walk_left <= walk_left - 10'd1;
            end
            if (mark_issue) begin
                outer_ptr  <= outer_ptr + 14'd1;
                outer_left <= outer_left - 10'd1;
            end

            // reciprocal of a finished pivot, then D^-1 to the buffer and slice
            case (recip_phase)
                R_IDLE:
                    if (pivot_done) begin
                        recip_start <= 1'b1;
                        recip_in    <= accum[pivot_ctx];
                        recip_label <= ctx_col[pivot_ctx];
                        recip_phase <= R_RUN;
                    end
                R_RUN:
                    if (recip_done) begin
                        recip_in    <= recip_out;
                        recip_phase <= R_STORE;
                    end
                R_STORE:
                    if (!dinv_valid) begin
                        d_we        <= 1'b1;
                        d_waddr     <= recip_label;
                        d_wdata     <= recip_in;
                        dinv_valid  <= 1'b1;
                        dinv_label  <= recip_label;
                        dinv_data   <= recip_in;
                        stored      <= stored + 10'd1;
                        recip_phase <= R_LAND;
                    end
                default:
                    recip_phase <= R_IDLE;
            endcase

            case (state)
                S_IDLE:
                    if (start) begin
                        state         <= S_CLEAR;
                        clear_addr    <= 11'd0;
                        position      <= 10'd0;
                        stored        <= 10'd0;
                        const_req     <= 1'b1;
                        sigma_q       <= sigma;
                        rho_q         <= rho;
                        neg_rho_e_inv <= rho_e_inv ^ SIGN;
                        plane_q       <= spare_plane;
                        copy_q        <= spare_copy;
                        cycles        <= 32'd0;
                        last_done     <= 1'b0;
                        last_fault    <= 1'b0;
                        walk_left     <= 10'd0;
                        outer_left    <= 10'd0;
                        recip_phase   <= R_IDLE;
                    end

                // drop every mark left from an earlier run, and form c
                S_CLEAR: begin
                    y_we       <= 1'b1;
                    y_waddr    <= clear_addr[9:0];
                    y_wdata    <= 33'd0;
                    clear_addr <= clear_addr + 11'd1;
                    if (clear_addr == 11'd1023)
                        state <= rows == 10'd0 ? S_FINISH : S_ROW;
                end

                // read label, kind and E index of the next row
                S_ROW: begin
                    pivot_ready <= 1'b0;
                    state       <= S_ROW_RD;
                end

                // read its list range and E
                S_ROW_RD: begin
                    row_label    <= order_rdata[9:0];
                    row_equality <= order_rdata[10];
                    state        <= S_ROW_RET;
                end

                // take the range
                S_ROW_RET: begin
                    row_first  <= range_rdata[13:0];
                    row_count  <= range_rdata[23:14];
                    outer_ptr  <= range_rdata[13:0];
                    outer_left <= range_rdata[23:14];
                    e_take     <= 1'b1;
                    state      <= S_GATHER;
                end

                // mark the row and run its gathers, one walk after another
                S_GATHER:
                    if (gather_start) begin
                        walk_ptr  <= next_first;
                        walk_left <= next_count;
                        walk_kind <= KIND_GATHER;
                        walk_ctx  <= free_ctx;
                    end else if (gather_end) begin
                        state <= S_SCALE_START;
                    end

                S_SCALE_START:
                    if (scale_start) begin
                        walk_ptr  <= row_first;
                        walk_left <= row_count;
                        walk_kind <= KIND_SCALE;
                        walk_ctx  <= free_ctx;
                        state     <= S_SCALE;
                    end

                S_SCALE:
                    if (walk_left == 10'd0) begin
                        position <= position + 10'd1;
                        state    <= position + 10'd1 == rows ? S_FINISH : S_ROW;
                    end

                S_FINISH:
                    if (stored == rows && recip_phase == R_IDLE && !dinv_valid) begin
                        done      <= 1'b1;
                        last_done <= 1'b1;
                        state     <= S_IDLE;
                    end

                default:
                    state <= S_IDLE;
            endcase

            if (stop) begin
                state        <= S_IDLE;
                dinv_valid   <= 1'b0;
                recip_phase  <= R_IDLE;
                const_req    <= 1'b0;
                walk_left    <= 10'd0;
                outer_left   <= 10'd0;
                fault_struct <= struct_fault;
                fault_factor <= factor_fault;
                last_fault   <= struct_fault || factor_fault;
            end
        end

    // ------------------------------------------------------------------
    // Register bus. Every request is answered three cycles later, because a
    // K value passes the raw register before its decoder.

    reg        h1_valid, h1_we, h1_table, h1_busy, h1_decode;
    reg [15:12] h1_space;
    reg [3:2]   h1_offset;
    reg        h2_valid, h2_k, h2_error_busy, h2_error_decode;
    reg [31:0] h2_data;

    wire host_reg     = !host_table;
    wire host_bad     = (!host_addr[15] && host_addr[14]) || (host_reg && host_addr[11:2] > 10'd2);
    wire rows_written = host_en && host_we && host_reg && !host_bad && !busy && host_addr[11:2] == 10'd0;
    wire h1_read      = h1_valid && !h1_we && !h1_decode && !h1_busy;

    assign loaded = rows != 10'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rows <= 10'd0;
        end else if (rows_written) begin
            rows <= host_wdata[9:0];
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            h1_valid        <= 1'b0;
            h1_we           <= 1'b0;
            h1_table        <= 1'b0;
            h1_busy         <= 1'b0;
            h1_decode       <= 1'b0;
            h1_space        <= 4'd0;
            h1_offset       <= 2'd0;
            h2_valid        <= 1'b0;
            h2_k            <= 1'b0;
            h2_error_busy   <= 1'b0;
            h2_error_decode <= 1'b0;
            h2_data         <= 32'd0;
            host_k_check    <= 1'b0;
            host_ack        <= 1'b0;
            host_rdata      <= 32'd0;
            host_error      <= ERR_OK;
        end else begin
            // request
            h1_valid  <= host_en;
            h1_we     <= host_we;
            h1_table  <= host_table;
            h1_busy   <= busy && (host_table || (host_we && host_addr[11:2] == 10'd0));
            h1_decode <= host_bad;
            h1_space  <= host_addr[15:12];
            h1_offset <= host_addr[3:2];

            // table word or register
            h2_valid        <= h1_valid;
            h2_error_busy   <= h1_busy;
            h2_error_decode <= h1_decode;
            h2_k            <= h1_read && h1_table && h1_space == 4'd0;
            host_k_check    <= h1_read && h1_table && h1_space == 4'd0;
            h2_data         <= 32'd0;
            if (h1_read) begin
                if (h1_table && h1_space[15])
                    h2_data <= {2'd0, list_rdata[27:14], 2'd0, list_rdata[13:0]};
                else if (h1_table && h1_space == 4'd1)
                    h2_data <= {6'd0, order_rdata[20:11], 5'd0, order_rdata[10:0]};
                else if (h1_table && h1_space == 4'd2)
                    h2_data <= {6'd0, range_rdata[23:14], 2'd0, range_rdata[13:0]};
                else if (!h1_table && h1_offset == 2'd0)
                    h2_data <= {22'd0, rows};
                else if (!h1_table && h1_offset == 2'd1)
                    h2_data <= cycles;
                else if (!h1_table)
                    h2_data <= {position, 6'd0, 13'd0, last_fault, last_done, busy};
            end

            // answer
            host_ack   <= h2_valid;
            host_error <= h2_error_decode ? ERR_DECODE : h2_error_busy ? ERR_BUSY : ERR_OK;
            host_rdata <= h2_k ? k_value : h2_data;
        end
endmodule
