// Sequencer out-of-context harness
module seq_ooc (
    input              clk,
    input              rst_n,

    // register bus, with the target's idle state and address decode
    input              bus_valid,
    input              bus_idle,
    input              bus_write,
    input      [23:2]  bus_addr,
    input      [31:0]  bus_wdata,
    output reg [31:0]  reg_rdata,
    output reg [1:0]   reg_error,

    // run state and configuration
    output reg         busy,
    output reg         enable_next,
    output reg         halt,
    output reg         plane_sel,
    output reg         dinv_copy,
    output reg [95:0]  lane_entries,
    output reg [127:0] lane_bwd_wait,
    output reg [127:0] slice_rows,
    output reg [31:0]  sigma,
    output reg [31:0]  rho,
    output reg [31:0]  rho_inv,
    output reg [31:0]  rho_e_inv,
    output reg [31:0]  alpha,
    output reg [31:0]  beta,
    output reg [31:0]  sigma_plus_rho,
    output reg         start_fwd,
    output reg         start_bwd,
    output reg         rhs_start,
    output reg         scale_start,
    output reg         fwd_active,
    output reg [15:0]  num_slots,
    input              slices_written,

    // slice results and error events
    input      [247:0] prim_norms,
    input      [247:0] dual_norms,
    input      [7:0]   lane_corrected,
    input      [7:0]   lane_double,
    input      [7:0]   lane_double_struct,
    input      [7:0]   slice_corrected,
    input      [7:0]   slice_double,
    output reg [14:0]  ecc_inject,
    input              inject_used,
    input              struct_written,

    // refactorization engine
    output reg         refactoring,
    output reg         engine_start,
    output reg         engine_cancel,
    output reg [31:0]  engine_rho,
    output reg [31:0]  engine_rho_e_inv,
    output reg         engine_plane,
    output reg         engine_copy,
    input              engine_done,
    input              engine_fault_struct,
    input              engine_fault_factor,
    input      [31:0]  engine_sigma_plus_rho,
    input              engine_loaded,
    input              engine_corrected,
    input              engine_double,
    input              engine_table_double,

    // period control and trace events
    input              solve_start,
    input      [16:0]  period_cycle,
    input              side_idle,
    output reg         solve_done,
    output reg         solve_converged,
    output reg [15:0]  solve_iterations,
    output reg         solve_fault,
    output reg         event_valid,
    output reg [7:0]   event_code,
    output reg [31:0]  event_data
);
    // input flops
    reg         bus_valid_q, bus_idle_q, bus_write_q;
    reg [23:2]  bus_addr_q;
    reg [31:0]  bus_wdata_q;
    reg [247:0] prim_norms_q, dual_norms_q;
    reg [7:0]   lane_corrected_q, lane_double_q, lane_double_struct_q;
    reg [7:0]   slice_corrected_q, slice_double_q;
    reg         inject_used_q, struct_written_q, slices_written_q;
    reg         solve_start_q, side_idle_q;
    reg         engine_done_q, engine_fault_struct_q, engine_fault_factor_q, engine_loaded_q;
    reg         engine_corrected_q, engine_double_q, engine_table_double_q;
    reg [31:0]  engine_sigma_plus_rho_q;
    reg [16:0]  period_cycle_q;

    always @(posedge clk) begin
        bus_valid_q          <= bus_valid;
        bus_idle_q           <= bus_idle;
        bus_write_q          <= bus_write;
        bus_addr_q           <= bus_addr;
        bus_wdata_q          <= bus_wdata;
        prim_norms_q         <= prim_norms;
        dual_norms_q         <= dual_norms;
        lane_corrected_q     <= lane_corrected;
        lane_double_q        <= lane_double;
        lane_double_struct_q <= lane_double_struct;
        slice_corrected_q    <= slice_corrected;
        slice_double_q       <= slice_double;
        inject_used_q        <= inject_used;
        struct_written_q     <= struct_written;
        slices_written_q     <= slices_written;
        solve_start_q        <= solve_start;
        period_cycle_q       <= period_cycle;
        side_idle_q          <= side_idle;
        engine_done_q           <= engine_done;
        engine_fault_struct_q   <= engine_fault_struct;
        engine_fault_factor_q   <= engine_fault_factor;
        engine_sigma_plus_rho_q <= engine_sigma_plus_rho;
        engine_loaded_q         <= engine_loaded;
        engine_corrected_q      <= engine_corrected;
        engine_double_q         <= engine_double;
        engine_table_double_q   <= engine_table_double;
    end

    // decode the register window as the bus target does
    wire reg_en = bus_valid_q && bus_idle_q && bus_addr_q[23:12] == 12'h001;

    wire [31:0]  rdata;
    wire [1:0]   error;
    wire         running, enable, plane, copy;
    wire [95:0]  entries;
    wire [127:0] bwd_wait, rows;
    wire [31:0]  k_sigma, k_rho, k_rho_inv, k_rho_e_inv, k_alpha, k_beta, k_sigma_plus_rho;
    wire         fwd, bwd, rhs, scale, forward, stop;
    wire [15:0]  slots;
    wire [14:0]  inject;
    wire         done, converged, fault, ev_valid;
    wire [15:0]  iterations;
    wire [7:0]   ev_code;
    wire [31:0]  ev_data;
    wire         pending, go, cancel, spare_plane, spare_copy;
    wire [31:0]  target_rho, target_rho_e_inv;

    sequencer control (
        .clk                (clk),
        .rst_n              (rst_n),
        .reg_en             (reg_en),
        .reg_we             (bus_write_q),
        .reg_addr           (bus_addr_q[11:2]),
        .reg_wdata          (bus_wdata_q),
        .reg_rdata          (rdata),
        .reg_error          (error),
        .busy               (running),
        .enable_next        (enable),
        .halt               (stop),
        .plane_sel          (plane),
        .dinv_copy          (copy),
        .lane_entries       (entries),
        .lane_bwd_wait      (bwd_wait),
        .slice_rows         (rows),
        .num_slots          (slots),
        .sigma              (k_sigma),
        .rho                (k_rho),
        .rho_inv            (k_rho_inv),
        .rho_e_inv          (k_rho_e_inv),
        .alpha              (k_alpha),
        .beta               (k_beta),
        .sigma_plus_rho     (k_sigma_plus_rho),
        .start_fwd          (fwd),
        .start_bwd          (bwd),
        .rhs_start          (rhs),
        .scale_start        (scale),
        .fwd_active         (forward),
        .slices_written     (slices_written_q),
        .prim_norms         (prim_norms_q),
        .dual_norms         (dual_norms_q),
        .lane_corrected     (lane_corrected_q),
        .lane_double        (lane_double_q),
        .lane_double_struct (lane_double_struct_q),
        .slice_corrected    (slice_corrected_q),
        .slice_double       (slice_double_q),
        .refactoring           (pending),
        .engine_start          (go),
        .engine_cancel         (cancel),
        .engine_rho            (target_rho),
        .engine_rho_e_inv      (target_rho_e_inv),
        .engine_plane          (spare_plane),
        .engine_copy           (spare_copy),
        .engine_done           (engine_done_q),
        .engine_fault_struct   (engine_fault_struct_q),
        .engine_fault_factor   (engine_fault_factor_q),
        .engine_sigma_plus_rho (engine_sigma_plus_rho_q),
        .engine_loaded         (engine_loaded_q),
        .engine_corrected      (engine_corrected_q),
        .engine_double         (engine_double_q),
        .engine_table_double   (engine_table_double_q),
        .ecc_inject         (inject),
        .inject_used        (inject_used_q),
        .struct_written     (struct_written_q),
        .solve_start        (solve_start_q),
        .period_cycle       (period_cycle_q),
        .side_idle          (side_idle_q),
        .solve_done         (done),
        .solve_converged    (converged),
        .solve_iterations   (iterations),
        .solve_fault        (fault),
        .event_valid        (ev_valid),
        .event_code         (ev_code),
        .event_data         (ev_data)
    );

    // output flops
    always @(posedge clk) begin
        reg_rdata      <= rdata;
        reg_error      <= error;
        busy           <= running;
        enable_next    <= enable;
        halt           <= stop;
        plane_sel      <= plane;
        dinv_copy      <= copy;
        lane_entries   <= entries;
        lane_bwd_wait  <= bwd_wait;
        slice_rows     <= rows;
        sigma          <= k_sigma;
        rho            <= k_rho;
        rho_inv        <= k_rho_inv;
        rho_e_inv      <= k_rho_e_inv;
        alpha          <= k_alpha;
        beta           <= k_beta;
        sigma_plus_rho <= k_sigma_plus_rho;
        start_fwd      <= fwd;
        start_bwd      <= bwd;
        rhs_start      <= rhs;
        scale_start    <= scale;
        fwd_active     <= forward;
        num_slots      <= slots;
        ecc_inject     <= inject;
        solve_done       <= done;
        solve_converged  <= converged;
        solve_iterations <= iterations;
        solve_fault      <= fault;
        event_valid      <= ev_valid;
        event_code       <= ev_code;
        event_data       <= ev_data;
        refactoring      <= pending;
        engine_start     <= go;
        engine_cancel    <= cancel;
        engine_rho       <= target_rho;
        engine_rho_e_inv <= target_rho_e_inv;
        engine_plane     <= spare_plane;
        engine_copy      <= spare_copy;
    end
endmodule
