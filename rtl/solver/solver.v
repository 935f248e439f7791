// Solver top
module solver (
    input             clk,
    input             rst_n,

    // register bus target
    input             bus_valid,
    input             bus_write,
    input      [23:2] bus_addr,
    input      [31:0] bus_wdata,
    output reg        bus_ready,
    output reg [31:0] bus_rdata,
    output reg [1:0]  bus_error,

    // control period, from motor_io
    input             period_start,
    input      [16:0] period_cycle,
    input             sample_valid,
    output            period_valid,

    // trace events
    output            event_valid,
    output     [7:0]  event_code,
    output     [31:0] event_data
);
    localparam ERR_OK     = 2'd0;
    localparam ERR_DECODE = 2'd1;
    localparam ERR_BUSY   = 2'd2;

    // ------------------------------------------------------------------
    // Address decode

    wire is_regs   = bus_addr[23:12] == 12'h001;
    wire is_period = bus_addr[11:8] != 4'd0;
    wire is_store  = bus_addr[23:20] == 4'h1 && !bus_addr[19] && !bus_addr[15];
    wire is_slice  = bus_addr[23:16] == 8'h20;
    wire is_engine = bus_addr[23:16] == 8'h01;
    wire [2:0] target = is_store ? bus_addr[18:16] : bus_addr[15:13];

    // factor store windows: structure, L plane A, L plane B
    wire [1:0]  store_plane = bus_addr[14] ? (bus_addr[13] ? 2'd2 : 2'd1) : 2'd0;
    wire        store_high  = !bus_addr[14] && bus_addr[2];
    wire [10:0] store_entry = bus_addr[14] ? bus_addr[12:2] : bus_addr[13:3];

    // ------------------------------------------------------------------
    // Bus target. Registers answer in the cycle after the request, period
    // registers one cycle later. A store or slice access turns on the clock of
    // its slice in the request cycle, so the unit sees it one cycle later and
    // answers three cycles after that.

    localparam S_IDLE   = 2'd0;
    localparam S_WAIT   = 2'd1;
    localparam S_DONE   = 2'd2;
    localparam S_PERIOD = 2'd3;

    reg [1:0]  state;
    reg        issued;
    reg        unit_slice, unit_engine;
    reg [2:0]  unit_index;
    reg [7:0]  host_lane_en, host_slice_en;

    wire        seq_busy;
    wire [31:0] reg_rdata;
    wire [1:0]  reg_error;
    wire        reg_en        = bus_valid && state == S_IDLE && is_regs && !is_period;
    wire        period_reg_en = bus_valid && state == S_IDLE && is_regs && is_period;
    wire [31:0] period_rdata;
    wire [1:0]  period_error;

    // A host access to a store or slice waits while a slice request of the
    // period controller is in flight, because both use the slice's ports.
    // The stores and the D^-1 words are refused while a new factor is
    // being written or waits for its swap.
    wire side_hold;
    wire refactoring;
    wire slice_dinv_word = bus_addr[5:2] == 4'd1 || bus_addr[5:2] == 4'd2 || bus_addr[5:2] == 4'd14;
    wire factor_hold  = refactoring && (is_store || (is_slice && slice_dinv_word));
    wire unit_request = bus_valid && state == S_IDLE && (is_store || is_slice);
    wire unit_wait    = unit_request && !seq_busy && !factor_hold && side_hold;
    wire unit_access  = unit_request && !seq_busy && !factor_hold && !side_hold;

    // The engine answers its own window, busy or not.
    wire        engine_request = bus_valid && state == S_IDLE && is_engine;
    wire [31:0] engine_rdata;
    wire [1:0]  engine_error;
    wire        engine_ack;
    wire inject_used;
    wire slices_written;

    wire struct_written;

    wire [255:0] lane_host_rdata;
    wire [7:0]   lane_host_ack;
    wire [255:0] slice_ext_rdata;
    wire [7:0]   slice_host_ack;
    wire [14:0]  ecc_inject;

    // One encoder serves the host writes of every slice. A D^-1 word gets its
    // check bits and the flips of ECC_INJECT, any other word goes as written.
    wire [38:0] dinv_code;
    wire [31:0] unused_code_data;
    wire        unused_code_corrected, unused_code_double;

    secded #(.DATA_WIDTH(32)) slice_encoder (
        .enc_data      (bus_wdata),
        .enc_word      (dinv_code),
        .dec_word      (39'd0),
        .dec_data      (unused_code_data),
        .dec_corrected (unused_code_corrected),
        .dec_double    (unused_code_double)
    );

    wire [38:0] slice_flips = ({38'd0, ecc_inject[6]}  << ecc_inject[5:0])
                            | ({38'd0, ecc_inject[14]} << ecc_inject[13:8]);
    wire        slice_dinv  = bus_addr[5:2] == 4'd1 || bus_addr[5:2] == 4'd2;
    wire [38:0] slice_code  = slice_dinv ? dinv_code ^ slice_flips : {7'd0, bus_wdata};

    wire unit_ack = unit_engine ? engine_ack :
                    unit_slice  ? slice_host_ack[unit_index] : lane_host_ack[unit_index];
    wire [31:0] slice_rdata;
    wire [31:0] unit_rdata = unit_engine ? engine_rdata :
                             unit_slice  ? slice_rdata : lane_host_rdata[32*unit_index +: 32];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state         <= S_IDLE;
            unit_slice    <= 1'b0;
            unit_engine   <= 1'b0;
            unit_index    <= 3'd0;
            host_lane_en  <= 8'd0;
            host_slice_en <= 8'd0;
            issued        <= 1'b0;
            bus_ready     <= 1'b0;
            bus_rdata     <= 32'd0;
            bus_error     <= ERR_OK;
        end else begin
            bus_ready     <= 1'b0;
            host_lane_en  <= 8'd0;
            host_slice_en <= 8'd0;
            issued        <= unit_access;
            case (state)
                S_IDLE:
                    if (bus_valid) begin
                        if (period_reg_en)
                            state <= S_PERIOD;
                        else if (is_regs) begin
                            bus_ready <= 1'b1;
                            bus_rdata <= reg_rdata;
                            bus_error <= reg_error;
                            state     <= S_DONE;
                        end else if (engine_request) begin
                            unit_engine <= 1'b1;
                            state       <= S_WAIT;
                        end else if (unit_access) begin
                            unit_engine <= 1'b0;
                            unit_slice <= is_slice;
                            unit_index <= target;
                            if (is_slice)
                                host_slice_en[target] <= 1'b1;
                            else
                                host_lane_en[target] <= 1'b1;
                            state <= S_WAIT;
                        end else if (!unit_wait) begin
                            bus_ready <= 1'b1;
                            bus_rdata <= 32'd0;
                            bus_error <= (is_store || is_slice) ? ERR_BUSY : ERR_DECODE;
                            state     <= S_DONE;
                        end
                    end
                S_WAIT:
                    if (unit_ack) begin
                        bus_ready <= 1'b1;
                        bus_rdata <= bus_write ? 32'd0 : unit_rdata;
                        bus_error <= unit_engine ? engine_error : ERR_OK;
                        state     <= S_DONE;
                    end
                S_PERIOD: begin
                    bus_ready <= 1'b1;
                    bus_rdata <= period_rdata;
                    bus_error <= period_error;
                    state     <= S_DONE;
                end
                default:
                    state <= S_IDLE;
            endcase
        end

    // Flips go with the next write of a stored word that carries check bits.
    // A store or slice samples them in the cycle after the request and the
    // engine in the request cycle, so the register clears at the end of
    // that cycle.
    wire engine_busy;
    wire k_write       = engine_request && bus_write && bus_addr[15:12] == 4'd0 && !engine_busy;
    wire inject_target = is_store ? !store_high : (bus_addr[5:2] == 4'd1 || bus_addr[5:2] == 4'd2);
    assign inject_used    = (issued && bus_write && inject_target) || k_write;
    assign struct_written = (issued && bus_write && !unit_slice && store_plane == 2'd0 && !store_high) ||
                            k_write;

    assign slices_written = issued && bus_write && unit_slice;

    // ------------------------------------------------------------------
    // Period controller and its slice requests

    wire        solve_start, solve_done, solve_converged, solve_fault;
    wire [15:0] solve_iterations;
    wire        side_en;
    wire [1:0]  side_op;
    wire [2:0]  side_slice;
    wire [6:0]  side_row;
    wire [31:0] side_value;
    wire [7:0]  slice_side_ack;
    reg          side_pending, side_busy;

    period_ctl u_period (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_en           (period_reg_en),
        .reg_we           (bus_write),
        .reg_addr         (bus_addr[11:2]),
        .reg_wdata        (bus_wdata),
        .reg_rdata        (period_rdata),
        .reg_error        (period_error),
        .period_start     (period_start),
        .period_cycle     (period_cycle),
        .sample_valid     (sample_valid),
        .period_valid     (period_valid),
        .solve_start      (solve_start),
        .solver_busy      (seq_busy),
        .solve_done       (solve_done),
        .solve_converged  (solve_converged),
        .solve_iterations (solve_iterations),
        .solve_fault      (solve_fault),
        .aux_en           (side_en),
        .aux_op           (side_op),
        .aux_slice        (side_slice),
        .aux_row          (side_row),
        .aux_value        (side_value),
        .aux_ack          (slice_side_ack[side_slice] && side_busy),
        .aux_rdata        (slice_rdata)
    );

    // Host and period controller reads of the slices share one selection.
    // They never overlap, because a host access starts only without a side
    // request held (unit_access) and a side request is delivered only
    // outside S_WAIT (side_deliver).
    wire [2:0] read_slice = state == S_WAIT ? unit_index : side_slice;

    assign slice_rdata = slice_ext_rdata[32*read_slice +: 32];

    // The request reaches the slice one cycle after its clock gate opens.
    // The gate stays open up to and including the acknowledge cycle, so the
    // slice clears its acknowledge before it stops.
    wire side_deliver = side_pending && state != S_WAIT;

    assign side_hold = side_en || side_pending || side_busy;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            side_pending <= 1'b0;
            side_busy    <= 1'b0;
        end else begin
            if (side_en)
                side_pending <= 1'b1;
            else if (side_deliver)
                side_pending <= 1'b0;
            if (side_deliver)
                side_busy <= 1'b1;
            else if (slice_side_ack[side_slice])
                side_busy <= 1'b0;
        end

    // Register the host request once for all vector slices. A slice takes
    // these fields in the cycle after its host_en, and the period
    // controller's row and value share the same lines.
    reg        slice_host_we;
    reg [3:0]  slice_host_word;
    reg [6:0]  slice_host_row;
    reg [38:0] slice_host_code;

    always @(posedge clk)
        if (|host_slice_en) begin
            slice_host_we   <= bus_write;
            slice_host_word <= bus_addr[5:2];
            slice_host_row  <= bus_addr[12:6];
            slice_host_code <= slice_code;
        end

    wire [6:0]  slice_ext_row  = side_deliver ? side_row : slice_host_row;
    wire [31:0] slice_ext_data = side_deliver ? side_value : slice_host_code[31:0];

    // ------------------------------------------------------------------
    // Sequencer

    wire         enable_run, halt;
    wire         plane_sel, dinv_copy;
    wire [95:0]  lane_entries;
    wire [127:0] lane_bwd_wait, slice_rows;
    wire [31:0]  sigma, rho, rho_inv, rho_e_inv, alpha, beta, sigma_plus_rho;
    wire         start_fwd, start_bwd, rhs_start, scale_start, fwd_active;
    wire [15:0]  num_slots;
    wire [247:0] prim_norms, dual_norms;
    wire [7:0]   lane_corrected, lane_double, lane_double_struct;
    wire [7:0]   slice_corrected, slice_double;
    wire         engine_start, engine_cancel, engine_plane, engine_copy;
    wire [31:0]  engine_rho, engine_rho_e_inv, engine_sigma_plus_rho;
    wire         engine_done, engine_fault_struct, engine_fault_factor;
    wire         engine_corrected, engine_double, engine_loaded, engine_table_double;

    sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (rst_n),
        .reg_en             (reg_en),
        .reg_we             (bus_write),
        .reg_addr           (bus_addr[11:2]),
        .reg_wdata          (bus_wdata),
        .reg_rdata          (reg_rdata),
        .reg_error          (reg_error),
        .busy               (seq_busy),
        .enable_next        (enable_run),
        .halt               (halt),
        .plane_sel          (plane_sel),
        .dinv_copy          (dinv_copy),
        .lane_entries       (lane_entries),
        .lane_bwd_wait      (lane_bwd_wait),
        .slice_rows         (slice_rows),
        .num_slots          (num_slots),
        .sigma              (sigma),
        .rho                (rho),
        .rho_inv            (rho_inv),
        .rho_e_inv          (rho_e_inv),
        .alpha              (alpha),
        .beta               (beta),
        .sigma_plus_rho     (sigma_plus_rho),
        .start_fwd          (start_fwd),
        .start_bwd          (start_bwd),
        .rhs_start          (rhs_start),
        .scale_start        (scale_start),
        .fwd_active         (fwd_active),
        .slices_written     (slices_written),
        .prim_norms         (prim_norms),
        .dual_norms         (dual_norms),
        .lane_corrected     (lane_corrected),
        .lane_double        (lane_double),
        .lane_double_struct (lane_double_struct),
        .slice_corrected    (slice_corrected),
        .slice_double       (slice_double),
        .refactoring           (refactoring),
        .engine_start          (engine_start),
        .engine_cancel         (engine_cancel),
        .engine_rho            (engine_rho),
        .engine_rho_e_inv      (engine_rho_e_inv),
        .engine_plane          (engine_plane),
        .engine_copy           (engine_copy),
        .engine_done           (engine_done),
        .engine_fault_struct   (engine_fault_struct),
        .engine_fault_factor   (engine_fault_factor),
        .engine_sigma_plus_rho (engine_sigma_plus_rho),
        .engine_loaded         (engine_loaded),
        .engine_corrected      (engine_corrected),
        .engine_double         (engine_double),
        .engine_table_double   (engine_table_double),
        .ecc_inject         (ecc_inject),
        .inject_used        (inject_used),
        .struct_written     (struct_written),
        .solve_start        (solve_start),
        .period_cycle       (period_cycle),
        .side_idle          (!side_hold),
        .solve_done         (solve_done),
        .solve_converged    (solve_converged),
        .solve_iterations   (solve_iterations),
        .solve_fault        (solve_fault),
        .event_valid        (event_valid),
        .event_code         (event_code),
        .event_data         (event_data)
    );

    // ------------------------------------------------------------------
    // Refactorization engine

    wire [7:0]   rf_struct_en, rf_value_en;
    wire [10:0]  rf_struct_addr, rf_value_addr;
    wire [359:0] rf_struct_rdata;
    wire         rf_value_we, rf_value_plane;
    wire [38:0]  rf_value_wdata;
    wire [311:0] rf_value_rdata;
    wire         dinv_valid, dinv_target;
    wire [9:0]   dinv_label;
    wire [31:0]  dinv_data;
    wire [7:0]   slice_rf_ready;

    refactor u_refactor (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (engine_start),
        .cancel          (engine_cancel),
        .sigma           (sigma),
        .rho             (engine_rho),
        .rho_e_inv       (engine_rho_e_inv),
        .sigma_plus_rho  (engine_sigma_plus_rho),
        .spare_plane     (engine_plane),
        .spare_copy      (engine_copy),
        .busy            (engine_busy),
        .done            (engine_done),
        .fault_struct    (engine_fault_struct),
        .fault_factor    (engine_fault_factor),
        .ecc_corrected   (engine_corrected),
        .ecc_double      (engine_double),
        .loaded          (engine_loaded),
        .table_double    (engine_table_double),
        .host_en         (engine_request),
        .host_we         (bus_write),
        .host_addr       (bus_addr[15:2]),
        .host_wdata      (bus_wdata),
        .host_inject     (ecc_inject),
        .host_rdata      (engine_rdata),
        .host_error      (engine_error),
        .host_ack        (engine_ack),
        .rf_struct_en    (rf_struct_en),
        .rf_struct_addr  (rf_struct_addr),
        .rf_struct_rdata (rf_struct_rdata),
        .rf_value_en     (rf_value_en),
        .rf_value_we     (rf_value_we),
        .rf_value_plane  (rf_value_plane),
        .rf_value_addr   (rf_value_addr),
        .rf_value_wdata  (rf_value_wdata),
        .rf_value_rdata  (rf_value_rdata),
        .dinv_valid      (dinv_valid),
        .dinv_label      (dinv_label),
        .dinv_copy       (dinv_target),
        .dinv_data       (dinv_data),
        .dinv_ready      (slice_rf_ready[dinv_label[2:0]])
    );

    // check bits of the engine's D^-1 words
    wire [38:0] dinv_word;
    wire [31:0] unused_dinv_data;
    wire        unused_dinv_corrected, unused_dinv_double;

    secded #(.DATA_WIDTH(32)) dinv_encoder (
        .enc_data      (dinv_data),
        .enc_word      (dinv_word),
        .dec_word      (39'd0),
        .dec_data      (unused_dinv_data),
        .dec_corrected (unused_dinv_corrected),
        .dec_double    (unused_dinv_double)
    );

    // Keep every slice clock running while the engine works, because its
    // port B reads and D^-1 writes can reach any slice.
    wire engine_clock = engine_busy || engine_start;

    // ------------------------------------------------------------------
    // Crossbar

    wire [7:0]   lane_backward, op_rd_valid, row_rd_valid, wr_valid;
    wire [79:0]  op_rd_addr, row_rd_addr;
    wire [23:0]  wr_slice;
    wire [255:0] wr_data, op_rd_data, row_rd_data;
    wire [7:0]   s_op_en, s_row_en, s_wr_en;
    wire [55:0]  s_op_addr, s_row_addr, s_wr_addr;
    wire [255:0] s_op_data, s_row_data, s_wr_data;

    xbar u_xbar (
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

    // ------------------------------------------------------------------
    // Factor store write code, one encoder for the eight lanes

    wire [43:0] lane_host_code;

    lane_encode u_lane_encode (
        .host_plane  (store_plane),
        .host_high   (store_high),
        .host_wdata  (bus_wdata),
        .host_inject (ecc_inject),
        .host_code   (lane_host_code)
    );

    // ------------------------------------------------------------------
    // Slices: solve lane and vector slice behind one clock gate

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : slice
            wire gclk, gce;
            wire host_here = unit_access && target == s;
            wire unused_busy, unused_fault;
            wire side_here = side_slice == s;

            clock_gate u_gate (
                .clk         (clk),
                .enable_next (enable_run || host_here || (state == S_WAIT && unit_index == s) ||
                              (side_hold && side_here) || engine_clock),
                .gclk        (gclk),
                .gce         (gce)
            );

            solve_lane #(.LANE(s)) u_lane (
                .clk               (gclk),
                .ce                (gce),
                .rst_n             (rst_n),
                .start_fwd         (start_fwd),
                .start_bwd         (start_bwd),
                .halt              (halt),
                .num_entries       (lane_entries[12*s +: 12]),
                .bwd_wait          (lane_bwd_wait[16*s +: 16]),
                .plane_sel         (plane_sel),
                .busy              (unused_busy),
                .backward          (lane_backward[s]),
                .op_rd_valid       (op_rd_valid[s]),
                .op_rd_addr        (op_rd_addr[10*s +: 10]),
                .row_rd_valid      (row_rd_valid[s]),
                .row_rd_addr       (row_rd_addr[10*s +: 10]),
                .wr_valid          (wr_valid[s]),
                .wr_slice          (wr_slice[3*s +: 3]),
                .wr_data           (wr_data[32*s +: 32]),
                .op_rd_data        (op_rd_data[32*s +: 32]),
                .row_rd_data       (row_rd_data[32*s +: 32]),
                .host_en           (host_lane_en[s]),
                .host_we           (bus_write),
                .host_plane        (store_plane),
                .host_high         (store_high),
                .host_addr         (store_entry),
                .host_code         (lane_host_code),
                .host_rdata        (lane_host_rdata[32*s +: 32]),
                .host_ack          (lane_host_ack[s]),
                .rf_struct_en      (rf_struct_en[s]),
                .rf_struct_addr    (rf_struct_addr),
                .rf_struct_rdata   (rf_struct_rdata[45*s +: 45]),
                .rf_value_en       (rf_value_en[s]),
                .rf_value_we       (rf_value_we),
                .rf_value_plane    (rf_value_plane),
                .rf_value_addr     (rf_value_addr),
                .rf_value_wdata    (rf_value_wdata),
                .rf_value_rdata    (rf_value_rdata[39*s +: 39]),
                .ecc_corrected     (lane_corrected[s]),
                .ecc_double        (lane_double[s]),
                .ecc_double_struct (lane_double_struct[s]),
                .fault             (unused_fault)
            );

            vector_slice u_vector (
                .clk            (gclk),
                .ce             (gce),
                .rst_n          (rst_n),
                .rhs_start      (rhs_start),
                .scale_start    (scale_start),
                .bwd_start      (start_bwd),
                .fwd_active     (fwd_active),
                .halt           (halt),
                .num_var        (slice_rows[16*s +: 8]),
                .num_eq         (slice_rows[16*s+8 +: 8]),
                .num_slots      (num_slots),
                .dinv_copy      (dinv_copy),
                .alpha          (alpha),
                .beta           (beta),
                .sigma          (sigma),
                .rho            (rho),
                .rho_inv        (rho_inv),
                .rho_e_inv      (rho_e_inv),
                .sigma_plus_rho (sigma_plus_rho),
                .s_op_en        (s_op_en[s]),
                .s_op_addr      (s_op_addr[7*s +: 7]),
                .s_op_data      (s_op_data[32*s +: 32]),
                .s_row_en       (s_row_en[s]),
                .s_row_addr     (s_row_addr[7*s +: 7]),
                .s_row_data     (s_row_data[32*s +: 32]),
                .s_wr_en        (s_wr_en[s]),
                .s_wr_addr      (s_wr_addr[7*s +: 7]),
                .s_wr_data      (s_wr_data[32*s +: 32]),
                .host_en        (host_slice_en[s]),
                .host_we        (slice_host_we),
                .host_word      (slice_host_word),
                .host_check     (slice_host_code[38:32]),
                .host_ack       (slice_host_ack[s]),
                .aux_en         (side_deliver && side_here),
                .aux_op         (side_op),
                .aux_ack        (slice_side_ack[s]),
                .ext_row        (slice_ext_row),
                .ext_data       (slice_ext_data),
                .ext_rdata      (slice_ext_rdata[32*s +: 32]),
                .rf_valid       (dinv_valid && dinv_label[2:0] == s),
                .rf_row         (dinv_label[9:3]),
                .rf_copy        (dinv_target),
                .rf_word        (dinv_word),
                .rf_ready       (slice_rf_ready[s]),
                .prim_norm      (prim_norms[31*s +: 31]),
                .dual_norm      (dual_norms[31*s +: 31]),
                .ecc_corrected  (slice_corrected[s]),
                .ecc_double     (slice_double[s])
            );
        end
    endgenerate
endmodule
