// Solve lane out-of-context harness
module lane_ooc (
    input              clk,
    input              rst_n,

    // lane control and host port, flopped as they are in the solver
    input              start_fwd,
    input              start_bwd,
    input              halt,
    input      [11:0]  num_entries,
    input      [15:0]  bwd_wait,
    input              plane_sel,
    input              host_en,
    input              host_we,
    input      [1:0]   host_plane,
    input              host_high,
    input      [10:0]  host_addr,
    input      [31:0]  host_wdata,
    input      [14:0]  host_inject,
    output             busy,
    output     [31:0]  host_rdata,
    output             host_ack,
    output             ecc_corrected,
    output             ecc_double,
    output             ecc_double_struct,
    output             fault,

    // requests of the other seven lanes, flopped as lane outputs are
    input      [6:0]   other_op_valid,
    input      [69:0]  other_op_addr,
    input      [6:0]   other_row_valid,
    input      [69:0]  other_row_addr,
    input      [6:0]   other_backward,
    input      [6:0]   other_wr_valid,
    input      [20:0]  other_wr_slice,
    input      [223:0] other_wr_data,
    output     [223:0] other_op_data,
    output     [223:0] other_row_data,

    // slice ports
    output     [7:0]   s_op_en,
    output     [55:0]  s_op_addr,
    input      [255:0] s_op_data,
    output     [7:0]   s_row_en,
    output     [55:0]  s_row_addr,
    input      [255:0] s_row_data,
    output     [7:0]   s_wr_en,
    output     [55:0]  s_wr_addr,
    output     [255:0] s_wr_data
);
    wire ce = 1'b1;

    // input flops
    reg        start_fwd_q, start_bwd_q, halt_q, plane_sel_q;
    reg [11:0] num_entries_q;
    reg [15:0] bwd_wait_q;
    reg        host_en_q, host_we_q, host_high_q;
    reg [1:0]  host_plane_q;
    reg [10:0] host_addr_q;
    reg [31:0] host_wdata_q;
    reg [14:0] host_inject_q;
    reg [6:0]   other_op_valid_q, other_row_valid_q, other_wr_valid_q;
    reg [6:0]   other_backward_q;
    reg [69:0]  other_op_addr_q, other_row_addr_q;
    reg [20:0]  other_wr_slice_q;
    reg [223:0] other_wr_data_q;

    always @(posedge clk) begin
        start_fwd_q       <= start_fwd;
        start_bwd_q       <= start_bwd;
        halt_q            <= halt;
        num_entries_q     <= num_entries;
        bwd_wait_q        <= bwd_wait;
        plane_sel_q       <= plane_sel;
        host_en_q         <= host_en;
        host_we_q         <= host_we;
        host_high_q       <= host_high;
        host_plane_q      <= host_plane;
        host_addr_q       <= host_addr;
        host_wdata_q      <= host_wdata;
        host_inject_q     <= host_inject;
        other_op_valid_q  <= other_op_valid;
        other_op_addr_q   <= other_op_addr;
        other_row_valid_q <= other_row_valid;
        other_row_addr_q  <= other_row_addr;
        other_wr_valid_q  <= other_wr_valid;
        other_wr_slice_q  <= other_wr_slice;
        other_backward_q  <= other_backward;
        other_wr_data_q   <= other_wr_data;
    end

    // shared write encoder
    wire [43:0] host_code;

    lane_encode encoder (
        .host_plane  (host_plane_q),
        .host_high   (host_high_q),
        .host_wdata  (host_wdata_q),
        .host_inject (host_inject_q),
        .host_code   (host_code)
    );

    wire        backward, op_rd_valid, row_rd_valid, wr_valid;
    wire [9:0]  op_rd_addr, row_rd_addr;
    wire [2:0]  wr_slice;
    wire [31:0] wr_data;
    wire [255:0] op_rd_data, row_rd_data;

    solve_lane #(.LANE(0)) lane (
        .clk               (clk),
        .ce                (ce),
        .rst_n             (rst_n),
        .start_fwd         (start_fwd_q),
        .start_bwd         (start_bwd_q),
        .halt              (halt_q),
        .num_entries       (num_entries_q),
        .bwd_wait          (bwd_wait_q),
        .plane_sel         (plane_sel_q),
        .busy              (busy),
        .backward          (backward),
        .op_rd_valid       (op_rd_valid),
        .op_rd_addr        (op_rd_addr),
        .row_rd_valid      (row_rd_valid),
        .row_rd_addr       (row_rd_addr),
        .wr_valid          (wr_valid),
        .wr_slice          (wr_slice),
        .wr_data           (wr_data),
        .op_rd_data        (op_rd_data[31:0]),
        .row_rd_data       (row_rd_data[31:0]),
        .host_en           (host_en_q),
        .host_we           (host_we_q),
        .host_plane        (host_plane_q),
        .host_high         (host_high_q),
        .host_addr         (host_addr_q),
        .host_code         (host_code),
        .host_rdata        (host_rdata),
        .host_ack          (host_ack),
        .ecc_corrected     (ecc_corrected),
        .ecc_double        (ecc_double),
        .ecc_double_struct (ecc_double_struct),
        .fault             (fault),
        .rf_struct_en      (1'b0),
        .rf_struct_addr    (11'd0),
        .rf_struct_rdata   (),
        .rf_value_en       (1'b0),
        .rf_value_we       (1'b0),
        .rf_value_plane    (1'b0),
        .rf_value_addr     (11'd0),
        .rf_value_wdata    (39'd0),
        .rf_value_rdata    ()
    );

    xbar crossbar (
        .clk          (clk),
        .ce           (ce),
        .backward     ({other_backward_q, backward}),
        .op_rd_valid  ({other_op_valid_q, op_rd_valid}),
        .op_rd_addr   ({other_op_addr_q, op_rd_addr}),
        .row_rd_valid ({other_row_valid_q, row_rd_valid}),
        .row_rd_addr  ({other_row_addr_q, row_rd_addr}),
        .wr_valid     ({other_wr_valid_q, wr_valid}),
        .wr_slice     ({other_wr_slice_q, wr_slice}),
        .wr_data      ({other_wr_data_q, wr_data}),
        .op_rd_data   (op_rd_data),
        .row_rd_data  (row_rd_data),
        .s_op_en      (s_op_en),
        .s_op_addr    (s_op_addr),
        .s_op_data    (s_op_data),
        .s_row_en     (s_row_en),
        .s_row_addr   (s_row_addr),
        .s_row_data   (s_row_data),
        .s_wr_en      (s_wr_en),
        .s_wr_addr    (s_wr_addr),
        .s_wr_data    (s_wr_data)
    );

    assign other_op_data  = op_rd_data[255:32];
    assign other_row_data = row_rd_data[255:32];
endmodule
