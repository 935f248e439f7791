// Eight solve lanes and the crossbar, for size figures
module lane_group (
    input              clk,
    input              rst_n,

    // sequencer and register bus, flopped as they are in the solver
    input              start_fwd,
    input              start_bwd,
    input              halt,
    input      [95:0]  num_entries,
    input      [127:0] bwd_wait,
    input              plane_sel,
    input      [7:0]   host_en,
    input              host_we,
    input      [1:0]   host_plane,
    input              host_high,
    input      [10:0]  host_addr,
    input      [31:0]  host_wdata,
    input      [14:0]  host_inject,
    output     [255:0] host_rdata,
    output     [7:0]   host_ack,
    output     [7:0]   ecc_corrected,
    output     [7:0]   ecc_double,
    output     [7:0]   ecc_double_struct,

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
    // input flops
    reg         start_fwd_q, start_bwd_q, halt_q, plane_sel_q;
    reg [95:0]  num_entries_q;
    reg [127:0] bwd_wait_q;
    reg [7:0]   host_en_q;
    reg         host_we_q, host_high_q;
    reg [1:0]   host_plane_q;
    reg [10:0]  host_addr_q;
    reg [31:0]  host_wdata_q;
    reg [14:0]  host_inject_q;

    always @(posedge clk) begin
        start_fwd_q   <= start_fwd;
        start_bwd_q   <= start_bwd;
        halt_q        <= halt;
        num_entries_q <= num_entries;
        bwd_wait_q    <= bwd_wait;
        plane_sel_q   <= plane_sel;
        host_en_q     <= host_en;
        host_we_q     <= host_we;
        host_high_q   <= host_high;
        host_plane_q  <= host_plane;
        host_addr_q   <= host_addr;
        host_wdata_q  <= host_wdata;
        host_inject_q <= host_inject;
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

    wire [7:0]   lane_backward, op_rd_valid, row_rd_valid, wr_valid;
    wire [79:0]  op_rd_addr, row_rd_addr;
    wire [23:0]  wr_slice;
    wire [255:0] wr_data, op_rd_data, row_rd_data;

    xbar crossbar (
        .clk          (clk),
        .ce           (1'b1),
        .backward     (lane_backward),
        .op_rd_valid  (op_rd_valid),
        .op_rd_addr   (op_rd_addr),
        .row_rd_valid (row_rd_valid),
        .row_rd_addr  (row_rd_addr),
        .wr_valid     (wr_valid),
        .wr_slice     (wr_slice),
        .wr_data      (wr_data),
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

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : lane
            wire unused_busy, unused_fault;

            solve_lane #(.LANE(l)) u_lane (
                .clk               (clk),
                .ce                (1'b1),
                .rst_n             (rst_n),
                .start_fwd         (start_fwd_q),
                .start_bwd         (start_bwd_q),
                .halt              (halt_q),
                .num_entries       (num_entries_q[12*l +: 12]),
                .bwd_wait          (bwd_wait_q[16*l +: 16]),
                .plane_sel         (plane_sel_q),
                .busy              (unused_busy),
                .backward          (lane_backward[l]),
                .op_rd_valid       (op_rd_valid[l]),
                .op_rd_addr        (op_rd_addr[10*l +: 10]),
                .row_rd_valid      (row_rd_valid[l]),
                .row_rd_addr       (row_rd_addr[10*l +: 10]),
                .wr_valid          (wr_valid[l]),
                .wr_slice          (wr_slice[3*l +: 3]),
                .wr_data           (wr_data[32*l +: 32]),
                .op_rd_data        (op_rd_data[32*l +: 32]),
                .row_rd_data       (row_rd_data[32*l +: 32]),
                .host_en           (host_en_q[l]),
                .host_we           (host_we_q),
                .host_plane        (host_plane_q),
                .host_high         (host_high_q),
                .host_addr         (host_addr_q),
                .host_code         (host_code),
                .host_rdata        (host_rdata[32*l +: 32]),
                .host_ack          (host_ack[l]),
                .ecc_corrected     (ecc_corrected[l]),
                .ecc_double        (ecc_double[l]),
                .ecc_double_struct (ecc_double_struct[l]),
                .fault             (unused_fault)
            );
        end
    endgenerate
endmodule
