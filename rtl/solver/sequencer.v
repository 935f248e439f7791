// Solver sequencer and registers
`include "solver_params.vh"

module sequencer (
    input              clk,
    input              rst_n,

    // register port, answered in the cycle of the request
    input              reg_en,
    input              reg_we,
    input      [9:0]   reg_addr,
    input      [31:0]  reg_wdata,
    output reg [31:0]  reg_rdata,
    output reg [1:0]   reg_error,

    // run state
    output             busy,
    output reg         enable_next,
    output             halt,

    // configuration
    output             plane_sel,
    output             dinv_copy,
    output reg [95:0]  lane_entries,
    output reg [127:0] lane_bwd_wait,
    output reg [127:0] slice_rows,
    output reg [15:0]  num_slots,
    output reg [31:0]  sigma,
    output reg [31:0]  rho,
    output reg [31:0]  rho_inv,
    output reg [31:0]  rho_e_inv,
    output reg [31:0]  alpha,
    output reg [31:0]  beta,
    output reg [31:0]  sigma_plus_rho,

    // phase starts
    output reg         start_fwd,
    output reg         start_bwd,
    output reg         rhs_start,
    output reg         scale_start,
    output             fwd_active,
    input              slices_written,

    // slice results
    input      [247:0] prim_norms,
    input      [247:0] dual_norms,

    // error correction
    input      [7:0]   lane_corrected,
    input      [7:0]   lane_double,
    input      [7:0]   lane_double_struct,
    input      [7:0]   slice_corrected,
    input      [7:0]   slice_double,

    // refactorization engine
    output reg         refactoring,
    output reg         engine_start,
    output             engine_cancel,
    output     [31:0]  engine_rho,
    output     [31:0]  engine_rho_e_inv,
    output             engine_plane,
    output             engine_copy,
    input              engine_done,
    input              engine_fault_struct,
    input              engine_fault_factor,
    input      [31:0]  engine_sigma_plus_rho,
    input              engine_loaded,
    input              engine_corrected,
    input              engine_double,
    input              engine_table_double,
    output reg [14:0]  ecc_inject,
    input              inject_used,
    input              struct_written,

    // period control
    input              solve_start,
    input      [16:0]  period_cycle,
    input              side_idle,
    output reg         solve_done,
    output             solve_converged,
    output     [15:0]  solve_iterations,
    output             solve_fault,

    // trace events
    output reg         event_valid,
    output reg [7:0]   event_code,
    output reg [31:0]  event_data
);
    localparam [9:0] R_CTRL        = 10'h000;
    localparam [9:0] R_STATUS      = 10'h001;
    localparam [9:0] R_CONFIG      = 10'h002;
    localparam [9:0] R_MAX_ITER    = 10'h003;
    localparam [9:0] R_NUM_SLOTS   = 10'h004;
    localparam [9:0] R_BWD_CYCLES  = 10'h005;
    localparam [9:0] R_SCALE_CYCLES = 10'h006;
    localparam [9:0] R_RHS_CYCLES  = 10'h007;
    localparam [9:0] R_SIGMA       = 10'h008;
    localparam [9:0] R_RHO         = 10'h009;
    localparam [9:0] R_RHO_INV     = 10'h00A;
    localparam [9:0] R_RHO_E_INV   = 10'h00B;
    localparam [9:0] R_ALPHA       = 10'h00C;
    localparam [9:0] R_BETA        = 10'h00D;
    localparam [9:0] R_SIGMA_RHO   = 10'h00E;
    localparam [9:0] R_EPS_PRIM    = 10'h00F;
    localparam [9:0] R_EPS_DUAL    = 10'h010;
    localparam [9:0] R_ADAPT       = 10'h011;
    localparam [9:0] R_RHO_RANGE   = 10'h012;
    localparam [9:0] R_PRIM_NORM   = 10'h018;
    localparam [9:0] R_DUAL_NORM   = 10'h019;
    localparam [9:0] R_ITER_CYCLES = 10'h01A;
    localparam [9:0] R_RUN_CYCLES  = 10'h01B;
    localparam [9:0] R_ECC_CORR    = 10'h01C;
    localparam [9:0] R_ECC_DOUBLE  = 10'h01D;
    localparam [9:0] R_ECC_INJECT  = 10'h01E;

    localparam ERR_OK     = 2'd0;
    localparam ERR_DECODE = 2'd1;
    localparam ERR_BUSY   = 2'd2;

    localparam P_RHS    = 3'd0;
    localparam P_FWD    = 3'd1;
    localparam P_SCALE  = 3'd2;
    localparam P_BWD    = 3'd3;
    localparam P_RED    = 3'd4;

    localparam [15:0] GAP = `SOLVER_SEQUENCER_PHASE_GAP;
    localparam [18:0] SOLVE_DEADLINE = `SOLVER_PERIOD_SOLVE_DEADLINE;

    localparam [7:0] EV_RUN_START = 8'h10;
    localparam [7:0] EV_ITERATION = 8'h11;
    localparam [7:0] EV_CONVERGED = 8'h12;
    localparam [7:0] EV_RUN_END   = 8'h13;
    localparam [7:0] EV_FAULT     = 8'h14;
    localparam [7:0] EV_SWAP      = 8'h15;

    // IEEE a <= b after the subnormal flush
    function less_equal;
        input [31:0] a;
        input [31:0] b;
        reg          a_nan, b_nan, a_neg, b_neg;
        reg   [30:0] a_mag, b_mag;
        begin
            a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
            b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
            a_mag = a[30:23] == 8'd0 ? 31'd0 : a[30:0];
            b_mag = b[30:23] == 8'd0 ? 31'd0 : b[30:0];
            a_neg = a[31] && a_mag != 31'd0;
            b_neg = b[31] && b_mag != 31'd0;
            if (a_nan || b_nan)
                less_equal = 1'b0;
            else if (a_neg != b_neg)
                less_equal = a_neg;
            else if (a_neg)
                less_equal = a_mag >= b_mag;
            else
                less_equal = a_mag <= b_mag;
        end
    endfunction

    // ------------------------------------------------------------------
    // Registers

    reg [1:0]  config_bits;
    reg [15:0] max_iter;
    reg [15:0] bwd_cycles, scale_cycles, rhs_cycles;
    reg        rhs_valid;
    reg [31:0] eps_prim, eps_dual;
    reg [31:0] prim_norm, dual_norm;
    reg [31:0] iter_cycles, run_cycles;
    reg [31:0] ecc_corrected_count, ecc_double_count;
    reg [15:0] adapt_interval;
    reg [7:0]  adapt_th;
    reg [7:0]  k_min, k_max;

    reg        running;
    reg        converged, iter_limit, factor_fault, struct_fault, aborted, refactor_req;
    reg        deadline_stop;
    reg        factor_valid;
    reg [15:0] iterations;

    assign busy      = running;
    assign plane_sel = config_bits[0];
    assign dinv_copy = config_bits[1];

    wire [31:0] status = {iterations, 6'd0, refactoring, deadline_stop, factor_valid, refactor_req, aborted,
                          struct_fault, factor_fault, iter_limit, converged, running};

    wire idle_reg   = reg_addr == R_CONFIG || reg_addr == R_MAX_ITER || reg_addr == R_NUM_SLOTS ||
                      reg_addr == R_BWD_CYCLES || reg_addr == R_SCALE_CYCLES || reg_addr == R_RHS_CYCLES ||
                      (reg_addr >= R_SIGMA && reg_addr <= R_RHO_RANGE) ||
                      (reg_addr >= 10'h020 && reg_addr <= 10'h037);
    wire factor_reg = reg_addr == R_CONFIG || reg_addr == R_SIGMA || reg_addr == R_RHO ||
                      reg_addr == R_RHO_INV || reg_addr == R_RHO_E_INV || reg_addr == R_SIGMA_RHO;
    wire known      = idle_reg || reg_addr == R_CTRL || reg_addr == R_STATUS ||
                      (reg_addr >= R_PRIM_NORM && reg_addr <= R_ECC_INJECT);

    // A CTRL write is refused whole when any of its requests is refused.
    wire write_ctrl      = reg_en && reg_we && reg_addr == R_CTRL;
    wire start_write     = write_ctrl && (reg_wdata[0] || reg_wdata[1]);
    wire factorize_write = write_ctrl && reg_wdata[3];
    wire refused = reg_en && reg_we &&
                   (((running || solve_start) && (idle_reg || start_write || factorize_write)) ||
                    (refactoring && (factor_reg || factorize_write)) ||
                    (start_write && !factor_valid) ||
                    (factorize_write && (struct_fault || !engine_loaded)));
    wire accepted = reg_en && reg_we && known && !refused;

    // Index LANE_ENTRIES by a case on the lane number. A part-select at
    // 12 times the index makes yosys build a multiplier block for it.
    reg [11:0] entries_read;
    reg [95:0] entries_written;
    integer    lane;
    always @* begin
        entries_read    = 12'd0;
        entries_written = lane_entries;
        for (lane = 0; lane < 8; lane = lane + 1)
            if (reg_addr[2:0] == lane[2:0]) begin
                entries_read                    = lane_entries[12*lane +: 12];
                entries_written[12*lane +: 12]  = reg_wdata[11:0];
            end
    end

    // answer
    always @* begin
        reg_rdata = 32'd0;
        reg_error = ERR_OK;
        if (!known)
            reg_error = ERR_DECODE;
        else if (refused)
            reg_error = ERR_BUSY;
        if (reg_en && !reg_we) begin
            case (reg_addr)
                R_STATUS:      reg_rdata = status;
                R_CONFIG:      reg_rdata = {30'd0, config_bits};
                R_MAX_ITER:    reg_rdata = {16'd0, max_iter};
                R_NUM_SLOTS:   reg_rdata = {16'd0, num_slots};
                R_BWD_CYCLES:  reg_rdata = {16'd0, bwd_cycles};
                R_SCALE_CYCLES: reg_rdata = {16'd0, scale_cycles};
                R_RHS_CYCLES:  reg_rdata = {16'd0, rhs_cycles};
                R_SIGMA:       reg_rdata = sigma;
                R_RHO:         reg_rdata = rho;
                R_RHO_INV:     reg_rdata = rho_inv;
                R_RHO_E_INV:   reg_rdata = rho_e_inv;
                R_ALPHA:       reg_rdata = alpha;
                R_BETA:        reg_rdata = beta;
                R_SIGMA_RHO:   reg_rdata = sigma_plus_rho;
                R_EPS_PRIM:    reg_rdata = eps_prim;
                R_EPS_DUAL:    reg_rdata = eps_dual;
                R_ADAPT:       reg_rdata = {8'd0, adapt_th, adapt_interval};
                R_RHO_RANGE:   reg_rdata = {16'd0, k_max, k_min};
                R_PRIM_NORM:   reg_rdata = prim_norm;
                R_DUAL_NORM:   reg_rdata = dual_norm;
                R_ITER_CYCLES: reg_rdata = iter_cycles;
                R_RUN_CYCLES:  reg_rdata = run_cycles;
                R_ECC_CORR:    reg_rdata = ecc_corrected_count;
                R_ECC_DOUBLE:  reg_rdata = ecc_double_count;
                R_ECC_INJECT:  reg_rdata = {17'd0, ecc_inject};
                default:
                    case (reg_addr[9:3])
                        7'h04:   reg_rdata = {20'd0, entries_read};
                        7'h05:   reg_rdata = {16'd0, lane_bwd_wait[16*reg_addr[2:0] +: 16]};
                        7'h06:   reg_rdata = {16'd0, slice_rows[16*reg_addr[2:0] +: 16]};
                        default: reg_rdata = 32'd0;
                    endcase
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Refactorization and swap. The target k is held from the start to the
    // swap, and the engine's rho operands follow from it.

    reg         factor_ready;
    reg  [7:0]  target_exp;
    wire        swap_now;

    assign engine_rho       = {1'b0, target_exp, 23'd0};
    assign engine_rho_e_inv = {1'b0, 8'd244 - target_exp, 23'd0};
    assign engine_plane     = !config_bits[0];
    assign engine_copy      = !config_bits[1];
    assign engine_cancel    = struct_fault;

    // parameter writes, and the swap
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            config_bits    <= 2'd0;
            max_iter       <= 16'd1;
            num_slots      <= 16'd0;
            bwd_cycles     <= 16'd0;
            scale_cycles   <= 16'd0;
            rhs_cycles     <= 16'd0;
            sigma          <= 32'd0;
            rho            <= 32'd0;
            rho_inv        <= 32'd0;
            rho_e_inv      <= 32'd0;
            alpha          <= 32'd0;
            beta           <= 32'd0;
            sigma_plus_rho <= 32'd0;
            eps_prim       <= 32'd0;
            eps_dual       <= 32'd0;
            lane_entries   <= 96'd0;
            lane_bwd_wait  <= 128'd0;
            slice_rows     <= 128'd0;
            adapt_interval <= 16'd0;
            adapt_th       <= 8'd0;
            k_min          <= 8'd0;
            k_max          <= 8'd0;
        end else begin
            if (accepted)
                case (reg_addr)
                    R_CONFIG:    config_bits    <= reg_wdata[1:0];
                    R_MAX_ITER:  max_iter       <= reg_wdata[15:0];
                    R_NUM_SLOTS: num_slots      <= reg_wdata[15:0];
                    R_BWD_CYCLES:   bwd_cycles   <= reg_wdata[15:0];
                    R_SCALE_CYCLES: scale_cycles <= reg_wdata[15:0];
                    R_RHS_CYCLES:   rhs_cycles   <= reg_wdata[15:0];
                    R_SIGMA:     sigma          <= reg_wdata;
                    R_RHO:       rho            <= reg_wdata;
                    R_RHO_INV:   rho_inv        <= reg_wdata;
                    R_RHO_E_INV: rho_e_inv      <= reg_wdata;
                    R_ALPHA:     alpha          <= reg_wdata;
                    R_BETA:      beta           <= reg_wdata;
                    R_SIGMA_RHO: sigma_plus_rho <= reg_wdata;
                    R_EPS_PRIM:  eps_prim       <= reg_wdata;
                    R_EPS_DUAL:  eps_dual       <= reg_wdata;
                    R_ADAPT: begin
                        adapt_interval <= reg_wdata[15:0];
                        adapt_th       <= reg_wdata[23:16];
                    end
                    R_RHO_RANGE: begin
                        k_min <= reg_wdata[7:0];
                        k_max <= reg_wdata[15:8];
                    end
                    default:
                        case (reg_addr[9:3])
                            7'h04:   lane_entries  <= entries_written;
                            7'h05:   lane_bwd_wait[16*reg_addr[2:0] +: 16] <= reg_wdata[15:0];
                            7'h06:   slice_rows[16*reg_addr[2:0] +: 16]    <= reg_wdata[15:0];
                            default: ;
                        endcase
                endcase

            // The factor registers are refused while a refactorization is
            // pending, so a swap never meets a write of them.
            if (swap_now) begin
                config_bits    <= ~config_bits;
                rho            <= engine_rho;
                rho_inv        <= {1'b0, 8'd254 - target_exp, 23'd0};
                rho_e_inv      <= engine_rho_e_inv;
                sigma_plus_rho <= engine_sigma_plus_rho;
            end
        end

    // ------------------------------------------------------------------
    // Phase lengths, fixed for a run. The compiler writes the vector phase
    // lengths, since the backward phase depends on its slice programs.

    reg [15:0] length_fwd;

    // ------------------------------------------------------------------
    // Phase control

    reg        step_only;
    reg        stop_request;
    reg        pre;
    reg [2:0]  phase;
    reg        in_gap;
    reg [15:0] count;
    reg [31:0] iter_count;

    reg [15:0] next_length;
    always @* begin
        case (phase)
            P_RHS:   next_length = length_fwd;
            P_FWD:   next_length = scale_cycles;
            P_SCALE: next_length = bwd_cycles;
            P_BWD:   next_length = `SOLVER_SEQUENCER_REDUCTION;
            default: next_length = length_fwd;
        endcase
    end

    assign fwd_active = running && !pre && phase == P_FWD && !in_gap;

    // reduction tree, one level per cycle from the first reduction cycle
    wire [123:0] prim_level1, dual_level1;
    wire [61:0]  prim_level2, dual_level2;
    reg  [123:0] prim_level1_q, dual_level1_q;
    reg  [61:0]  prim_level2_q, dual_level2_q;
    reg  [30:0]  prim_max, dual_max;
    reg          converged_now;

    genvar leaf;
    generate
        for (leaf = 0; leaf < 4; leaf = leaf + 1) begin : level1
            assign prim_level1[31*leaf +: 31] = max31(prim_norms[62*leaf +: 31], prim_norms[62*leaf+31 +: 31]);
            assign dual_level1[31*leaf +: 31] = max31(dual_norms[62*leaf +: 31], dual_norms[62*leaf+31 +: 31]);
        end
        for (leaf = 0; leaf < 2; leaf = leaf + 1) begin : level2
            assign prim_level2[31*leaf +: 31] = max31(prim_level1_q[62*leaf +: 31], prim_level1_q[62*leaf+31 +: 31]);
            assign dual_level2[31*leaf +: 31] = max31(dual_level1_q[62*leaf +: 31], dual_level1_q[62*leaf+31 +: 31]);
        end
    endgenerate

    function [30:0] max31;
        input [30:0] a;
        input [30:0] b;
        begin
            max31 = a > b ? a : b;
        end
    endfunction

    always @(posedge clk) begin
        prim_level1_q <= prim_level1;
        dual_level1_q <= dual_level1;
        prim_level2_q <= prim_level2;
        dual_level2_q <= dual_level2;
        prim_max      <= max31(prim_level2_q[30:0], prim_level2_q[61:31]);
        dual_max      <= max31(dual_level2_q[30:0], dual_level2_q[61:31]);
        converged_now <= less_equal({1'b0, prim_max}, eps_prim) && less_equal({1'b0, dual_max}, eps_dual);
    end

    // error events this cycle
    wire [4:0] corrected_events = popcount16({lane_corrected, slice_corrected}) + {4'd0, engine_corrected};
    wire [4:0] double_events    = popcount16({lane_double, slice_double}) + popcount16({8'd0, lane_double_struct}) +
                                  {4'd0, engine_double};
    wire       factor_double    = lane_double != 8'd0 || slice_double != 8'd0;
    wire       struct_double    = lane_double_struct != 8'd0 || engine_fault_struct || engine_table_double;
    wire       ecc_event        = corrected_events != 5'd0 || double_events != 5'd0;

    function [4:0] popcount16;
        input [15:0] bits;
        integer      b;
        begin
            popcount16 = 5'd0;
            for (b = 0; b < 16; b = b + 1)
                popcount16 = popcount16 + {4'd0, bits[b]};
        end
    endfunction

    wire [32:0] corrected_sum = {1'b0, ecc_corrected_count} + {28'd0, corrected_events};
    wire [32:0] double_sum    = {1'b0, ecc_double_count} + {28'd0, double_events};

    reg         period_run, refused_start, running_q, fault_pending;
    reg         start_pending;
    reg  [31:0] start_data;
    reg         swap_pending;
    reg  [31:0] swap_data;

    wire host_go   = accepted && start_write && !struct_fault;
    wire period_go = solve_start && !running && !struct_fault && factor_valid;
    wire go        = host_go || period_go;

    wire iteration_end = running && !pre && count == 16'd0 && in_gap && phase == P_RED;

    // Swap a finished factor in at the end of an iteration, or at once while
    // no iteration runs. The right-hand side of the next iteration is then
    // formed again with the new rho.
    assign swap_now = factor_ready && (!running || pre || iteration_end);
    wire   rhs_ready = rhs_valid && !swap_now;

    // rho decision on the norm exponents of the iteration
    wire signed [10:0] k_now     = $signed({3'd0, rho[30:23]}) - 11'sd127;
    wire signed [10:0] exp_diff  = $signed({3'd0, prim_norm[30:23]}) - $signed({3'd0, dual_norm[30:23]});
    wire signed [10:0] threshold = $signed({2'd0, adapt_th, 1'b0});
    wire signed [10:0] k_low     = {{3{k_min[7]}}, k_min};
    wire signed [10:0] k_high    = {{3{k_max[7]}}, k_max};
    wire signed [10:0] k_raised  = k_now + (exp_diff >>> 1);
    wire signed [10:0] k_lowered = k_now - ((-exp_diff) >>> 1);
    reg  signed [10:0] k_decided;
    always @* begin
        if (exp_diff >= threshold)
            k_decided = k_raised < k_high ? k_raised : k_high;
        else if (exp_diff <= -threshold)
            k_decided = k_lowered > k_low ? k_lowered : k_low;
        else
            k_decided = k_now;
    end

    reg  [15:0] adapt_count;
    wire        adapt_due = adapt_interval != 16'd0 && adapt_count + 16'd1 == adapt_interval;
    wire        engine_free = !refactoring && !struct_fault && engine_loaded;
    wire        decide_go = iteration_end && !converged_now && adapt_due && engine_free && !refactor_req &&
                            !factor_fault && k_decided != k_now;
    wire        factorize_go = accepted && factorize_write;
    wire        ecc_go       = refactor_req && engine_free && !factorize_go && !decide_go;

    // A run of the period controller starts no iteration that would end
    // after the solve deadline. The phase after the decision cycle is the
    // first cycle of the iteration.
    wire [18:0] iteration_length = {3'd0, length_fwd} + {3'd0, scale_cycles} + {3'd0, bwd_cycles} +
                                   19'd`SOLVER_SEQUENCER_REDUCTION + {1'b0, GAP, 2'b00};
    wire [18:0] rhs_length       = {3'd0, rhs_cycles} + {3'd0, GAP};
    wire [18:0] first_length     = iteration_length + (rhs_ready ? 19'd0 : rhs_length);
    wire [18:0] next_start       = {2'd0, period_cycle} + 19'd1;
    wire        first_fits       = !period_run || next_start + first_length <= SOLVE_DEADLINE;
    wire        next_fits        = !period_run || next_start + iteration_length +
                                   (swap_now ? rhs_length : 19'd0) <= SOLVE_DEADLINE;

    wire run_over = converged_now || step_only || stop_request || factor_fault || struct_fault ||
                    iterations + 16'd1 == max_iter;

    wire event_valid_next = go || iteration_end || (running_q && !running) || start_pending;

    // The slices are clocked for one cycle after a run stops, and the lanes
    // and vector slices drop their work in it.
    assign halt = running_q && !running;

    assign solve_converged  = !refused_start && converged;
    assign solve_iterations = refused_start ? 16'd0 : iterations;
    assign solve_fault      = refused_start ? struct_fault : factor_fault || struct_fault;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            running       <= 1'b0;
            enable_next   <= 1'b0;
            pre           <= 1'b0;
            step_only     <= 1'b0;
            stop_request  <= 1'b0;
            phase         <= P_RHS;
            in_gap        <= 1'b0;
            count         <= 16'd0;
            start_fwd     <= 1'b0;
            start_bwd     <= 1'b0;
            rhs_start     <= 1'b0;
            scale_start   <= 1'b0;
            rhs_valid     <= 1'b0;
            converged     <= 1'b0;
            iter_limit    <= 1'b0;
            factor_fault  <= 1'b0;
            struct_fault  <= 1'b0;
            aborted       <= 1'b0;
            refactor_req  <= 1'b0;
            deadline_stop <= 1'b0;
            period_run    <= 1'b0;
            refused_start <= 1'b0;
            running_q     <= 1'b0;
            solve_done    <= 1'b0;
            fault_pending <= 1'b0;
            start_pending <= 1'b0;
            start_data    <= 32'd0;
            swap_pending  <= 1'b0;
            swap_data     <= 32'd0;
            factor_valid  <= 1'b0;
            refactoring   <= 1'b0;
            factor_ready  <= 1'b0;
            engine_start  <= 1'b0;
            target_exp    <= 8'd0;
            adapt_count   <= 16'd0;
            event_valid   <= 1'b0;
            event_code    <= 8'd0;
            event_data    <= 32'd0;
            iterations    <= 16'd0;
            iter_count    <= 32'd0;
            iter_cycles   <= 32'd0;
            run_cycles    <= 32'd0;
            prim_norm     <= 32'd0;
            dual_norm     <= 32'd0;
            length_fwd    <= 16'd0;
            ecc_corrected_count <= 32'd0;
            ecc_double_count    <= 32'd0;
            ecc_inject          <= 15'd0;
        end else begin
            start_fwd   <= 1'b0;
            start_bwd   <= 1'b0;
            rhs_start   <= 1'b0;
            scale_start <= 1'b0;
            solve_done   <= 1'b0;
            event_valid  <= 1'b0;
            engine_start <= 1'b0;
            running_q    <= running;

            // b in w is stale after any change of the slices or parameters
            if (slices_written || (accepted && idle_reg))
                rhs_valid <= 1'b0;

            // start a run, with two cycles for the slice clocks to come up
            if (go) begin
                running       <= 1'b1;
                enable_next   <= 1'b1;
                pre           <= 1'b1;
                count         <= 16'd1;
                step_only     <= host_go && !reg_wdata[0];
                if (period_go || reg_wdata[0])
                    rhs_valid <= 1'b0;
                period_run    <= period_go;
                refused_start <= 1'b0;
                stop_request  <= 1'b0;
                converged     <= 1'b0;
                iter_limit    <= 1'b0;
                aborted       <= 1'b0;
                factor_fault  <= 1'b0;
                deadline_stop <= 1'b0;
                iterations    <= 16'd0;
                run_cycles    <= 32'd1;
                length_fwd    <= num_slots + `SOLVER_FORWARD_WRITE + 16'd1;
                event_valid   <= 1'b1;
                event_code    <= EV_RUN_START;
                event_data    <= {14'd0, period_go, period_cycle};
            end

            if (running) begin
                run_cycles <= run_cycles + 32'd1;
                iter_count <= iter_count + 32'd1;
                if (write_ctrl && reg_wdata[2])
                    stop_request <= 1'b1;

                if (pre) begin
                    // right-hand side phase, unless w holds b from the last
                    // iteration, once the slices' side port is quiet
                    if (count != 16'd0)
                        count <= count - 16'd1;
                    else if (side_idle && !first_fits) begin
                        running       <= 1'b0;
                        enable_next   <= 1'b0;
                        deadline_stop <= 1'b1;
                    end else if (side_idle) begin
                        pre        <= 1'b0;
                        in_gap     <= 1'b0;
                        iter_count <= 32'd1;
                        if (rhs_ready) begin
                            phase     <= P_FWD;
                            count     <= length_fwd - 16'd1;
                            start_fwd <= 1'b1;
                        end else begin
                            phase     <= P_RHS;
                            count     <= rhs_cycles - 16'd1;
                            rhs_start <= 1'b1;
                        end
                    end
                end else if (count != 16'd0) begin
                    count <= count - 16'd1;
                end else if (!in_gap && (factor_fault || struct_fault) && phase != P_RED) begin
                    // abort at this phase boundary
                    running     <= 1'b0;
                    enable_next <= 1'b0;
                    aborted     <= stop_request;
                end else if (!in_gap) begin
                    in_gap <= 1'b1;
                    count  <= GAP - 16'd1;
                    if (phase == P_RED) begin
                        prim_norm <= {1'b0, prim_max};
                        dual_norm <= {1'b0, dual_max};
                    end
                end else if (phase == P_RED) begin
                    // end of an iteration, with the next b in w
                    iterations  <= iterations + 16'd1;
                    iter_cycles <= iter_count;
                    rhs_valid   <= !(factor_fault || struct_fault);
                    event_valid <= 1'b1;
                    event_code  <= converged_now ? EV_CONVERGED : EV_ITERATION;
                    event_data  <= {iterations + 16'd1, iter_count[15:0]};
                    if (converged_now)
                        converged <= 1'b1;
                    if (iterations + 16'd1 == max_iter && !converged_now)
                        iter_limit <= 1'b1;
                    if (run_over || !next_fits) begin
                        running       <= 1'b0;
                        enable_next   <= 1'b0;
                        aborted       <= stop_request && !converged_now;
                        deadline_stop <= !run_over;
                    end else if (swap_now) begin
                        phase     <= P_RHS;
                        in_gap    <= 1'b0;
                        count     <= rhs_cycles - 16'd1;
                        rhs_start <= 1'b1;
                    end else begin
                        phase      <= P_FWD;
                        in_gap     <= 1'b0;
                        count      <= length_fwd - 16'd1;
                        start_fwd  <= 1'b1;
                        iter_count <= 32'd1;
                    end
                end else begin
                    // next phase of the iteration
                    phase  <= phase + 3'd1;
                    in_gap <= 1'b0;
                    count  <= next_length - 16'd1;
                    case (phase)
                        P_RHS: begin
                            start_fwd  <= 1'b1;
                            iter_count <= 32'd1;
                        end
                        P_FWD:   scale_start <= 1'b1;
                        P_SCALE: start_bwd <= 1'b1;
                        default: ;
                    endcase
                end
            end

            // end of a run, reported to the period controller and the trace
            if (running_q && !running) begin
                solve_done  <= period_run;
                event_valid <= 1'b1;
                event_code  <= EV_RUN_END;
                event_data  <= status;
            end

            // A start in the cycle that reports the end of the previous run
            // gives its RUN_START in the next cycle, which is free because the
            // new run is in its first cycle.
            start_pending <= go && running_q && !running;
            if (go)
                start_data <= {14'd0, period_go, period_cycle};
            if (start_pending) begin
                event_valid <= 1'b1;
                event_code  <= EV_RUN_START;
                event_data  <= start_data;
            end

            // A start of the period controller that finds the solver busy or
            // stopped by a structure fault ends at once with no iteration.
            if (solve_start && !period_go) begin
                refused_start <= 1'b1;
                solve_done    <= 1'b1;
            end

            // A double error or a swap waits for a cycle without another
            // event, the error first.
            if (factor_double || struct_double || fault_pending) begin
                fault_pending <= 1'b1;
                if (!event_valid_next) begin
                    fault_pending <= 1'b0;
                    event_valid   <= 1'b1;
                    event_code    <= EV_FAULT;
                    event_data    <= {30'd0, struct_double || struct_fault, factor_double || factor_fault};
                end
            end else if (swap_pending && !event_valid_next) begin
                swap_pending <= 1'b0;
                event_valid  <= 1'b1;
                event_code   <= EV_SWAP;
                event_data   <= swap_data;
            end

            // adaptation count and the engine's starts
            if (accepted && reg_addr == R_ADAPT)
                adapt_count <= 16'd0;
            else if (iteration_end && !converged_now)
                adapt_count <= adapt_due ? 16'd0 : adapt_count + 16'd1;

            if (factorize_go || decide_go || ecc_go) begin
                refactoring  <= 1'b1;
                engine_start <= 1'b1;
                target_exp   <= decide_go ? k_decided[7:0] + 8'd127 : rho[30:23];
            end
            if (engine_done)
                factor_ready <= 1'b1;

            if (swap_now) begin
                factor_ready <= 1'b0;
                refactoring  <= 1'b0;
                factor_valid <= 1'b1;
                rhs_valid    <= 1'b0;
                swap_pending <= 1'b1;
                swap_data    <= {iteration_end ? iterations + 16'd1 : 16'd0, target_exp - 8'd127,
                                 5'd0, iteration_end, ~config_bits[1], ~config_bits[0]};
            end else if (accepted && reg_addr == R_CONFIG) begin
                factor_valid <= 1'b1;
            end

            // A run of the engine that stops on a structure fault, or any
            // structure fault while it runs, leaves no factor to swap. A
            // double error in the spare plane starts the run again.
            if (struct_double || struct_fault || engine_fault_factor) begin
                refactoring  <= 1'b0;
                factor_ready <= 1'b0;
            end
            if (struct_double)
                factor_valid <= 1'b0;

            // errors
            if (factor_double)
                factor_fault <= 1'b1;
            if (struct_double)
                struct_fault <= 1'b1;
            else if (struct_written)
                struct_fault <= 1'b0;
            if (ecc_event || engine_fault_factor)
                refactor_req <= 1'b1;
            else if ((accepted && reg_addr == R_CONFIG) || ecc_go || refactoring)
                refactor_req <= 1'b0;

            if (accepted && reg_addr == R_ECC_CORR)
                ecc_corrected_count <= 32'd0;
            else
                ecc_corrected_count <= corrected_sum[32] ? 32'hFFFFFFFF : corrected_sum[31:0];
            if (accepted && reg_addr == R_ECC_DOUBLE)
                ecc_double_count <= 32'd0;
            else
                ecc_double_count <= double_sum[32] ? 32'hFFFFFFFF : double_sum[31:0];

            if (accepted && reg_addr == R_ECC_INJECT)
                ecc_inject <= {reg_wdata[14:8], 1'b0, reg_wdata[6:0]};
            else if (inject_used)
                ecc_inject <= 15'd0;
        end
endmodule
