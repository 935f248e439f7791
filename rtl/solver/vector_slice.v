// Vector slice
module vector_slice (
    input             clk,
    input             ce,
    input             rst_n,

    // phase control
    input             rhs_start,
    input             scale_start,
    input             bwd_start,
    input             fwd_active,
    input             halt,
    input      [7:0]  num_var,
    input      [7:0]  num_eq,
    input      [15:0] num_slots,
    input             dinv_copy,

    // iteration constants
    input      [31:0] alpha,
    input      [31:0] beta,
    input      [31:0] sigma,
    input      [31:0] rho,
    input      [31:0] rho_inv,
    input      [31:0] rho_e_inv,
    input      [31:0] sigma_plus_rho,

    // crossbar ports
    input             s_op_en,
    input      [6:0]  s_op_addr,
    output     [31:0] s_op_data,
    input             s_row_en,
    input      [6:0]  s_row_addr,
    output     [31:0] s_row_data,
    input             s_wr_en,
    input      [6:0]  s_wr_addr,
    input      [31:0] s_wr_data,

    // host port, fields registered in the solver top and shared by all slices
    input             host_en,
    input             host_we,
    input      [3:0]  host_word,
    input      [6:0]  host_check,
    output reg        host_ack,

    // period control port, solver idle only
    input             aux_en,
    input      [1:0]  aux_op,
    output reg        aux_ack,

    // row and data of a host or period control access, and the read data
    input      [6:0]  ext_row,
    input      [31:0] ext_data,
    output reg [31:0] ext_rdata,

    // spare D^-1 from the refactorization engine, stored word with check bits
    input             rf_valid,
    input      [6:0]  rf_row,
    input             rf_copy,
    input      [38:0] rf_word,
    output reg        rf_ready,

    // results
    output reg [30:0] prim_norm,
    output reg [30:0] dual_norm,
    output reg        ecc_corrected,
    output reg        ecc_double
);
`include "vec_program.vh"

    localparam [1:0] AUX_H = 2'd0;
    localparam [1:0] AUX_L = 2'd1;
    localparam [1:0] AUX_Z = 2'd2;

    // words of a local row
    localparam [3:0] WD_A     = 4'd0;
    localparam [3:0] WD_DINV0 = 4'd1;
    localparam [3:0] WD_B     = 4'd4;
    localparam [3:0] WD_LO    = 4'd5;
    localparam [3:0] WD_HI    = 4'd6;
    localparam [3:0] WD_E     = 4'd7;
    localparam [3:0] WD_X     = 4'd8;
    localparam [3:0] WD_Z     = 4'd9;
    localparam [3:0] WD_V     = 4'd10;
    localparam [3:0] WD_G     = 4'd11;
    localparam [3:0] WD_L     = 4'd12;
    localparam [3:0] WD_RHS   = 4'd13;
    localparam [3:0] WD_CHECK = 4'd14;
    localparam [3:0] WD_PROG  = 4'd15;

    // Order two FP32 values that are neither NaN nor subnormal, as IEEE
    // a < b, so -0 equals +0. A value is zero exactly when its exponent is.
    function less;
        input [31:0] a;
        input [31:0] b;
        reg          a_neg, b_neg;
        begin
            a_neg = a[31] && a[30:23] != 8'd0;
            b_neg = b[31] && b[30:23] != 8'd0;
            if (a_neg != b_neg)
                less = a_neg;
            else if (a_neg)
                less = a[30:0] > b[30:0];
            else
                less = a[30:0] < b[30:0];
        end
    endfunction

    function nan;
        input [30:0] value;
        begin
            nan = value[30:23] == 8'hFF && value[22:0] != 23'd0;
        end
    endfunction

    // flush a bound as an operand would be
    function [31:0] flushed;
        input [31:0] value;
        begin
            if (value[30:23] == 8'hFF && value[22:0] != 23'd0)
                flushed = 32'h7FC00000;
            else if (value[30:23] == 8'd0)
                flushed = {value[31], 31'd0};
            else
                flushed = value;
        end
    endfunction

    // ------------------------------------------------------------------
    // Rows in flight. Rows start on the grid, so the row of an operation at
    // offset o started o / 7 grid units ago, and the operation can only
    // fall in grid phase o mod 7. Age k holds the row that started k + 1
    // grid edges ago.

    localparam AGES = (ENG_STAGES + 6) / 7;

    reg [AGES-1:0] age_valid;
    reg [AGES-1:0] age_eq;
    reg [6:0]      age_row [0:AGES-1];

    wire       start_row;
    wire       start_eq;
    wire [6:0] start_local;
    wire [2:0] phase_now;
    wire       grid_edge;

    integer age, step, lag;
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            age_valid <= {AGES{1'b0}};
            age_eq    <= {AGES{1'b0}};
        end else if (ce) begin
            if (scale_start || rhs_start || halt) begin
                age_valid <= {AGES{1'b0}};
            end else if (grid_edge) begin
                age_valid <= {age_valid[AGES-2:0], start_row};
                age_eq    <= {age_eq[AGES-2:0], start_eq};
            end
        end

    always @(posedge clk)
        if (ce && grid_edge) begin
            age_row[0] <= start_local;
            for (age = 1; age < AGES; age = age + 1)
                age_row[age] <= age_row[age - 1];
        end

    // flags up to the second-last offset, rows up to the last
    wire [ENG_STAGES-2:0] at_valid;
    wire [ENG_STAGES-2:0] at_eq;
    wire [6:0]            at_row [0:ENG_STAGES-1];

    genvar o;
    assign at_valid[0] = start_row;
    assign at_eq[0]    = start_eq;
    assign at_row[0]   = start_local;
    generate
        for (o = 1; o < ENG_STAGES; o = o + 1) begin : stage
            localparam AGE = (o % 7 == 0) ? o / 7 - 1 : o / 7;
            localparam integer PHASE_COUNT = o % 7;
            localparam [2:0] PHASE = PHASE_COUNT[2:0];
            if (o < ENG_STAGES - 1) begin : flag
                assign at_valid[o] = phase_now == PHASE && age_valid[AGE];
                assign at_eq[o]    = age_eq[AGE];
            end
            assign at_row[o] = age_row[AGE];
        end
    endgenerate

    // Take the operation flags from flops, one cycle after their offset
    // minus one, so that the unit input selects start at a register.
    reg [ENG_STAGES-1:1] op_valid;
    reg [ENG_STAGES-1:1] op_eq;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            op_valid <= {(ENG_STAGES-1){1'b0}};
            op_eq    <= {(ENG_STAGES-1){1'b0}};
        end else if (ce) begin
            op_valid <= halt ? {(ENG_STAGES-1){1'b0}} : at_valid[ENG_STAGES-2:0];
            op_eq    <= at_eq[ENG_STAGES-2:0];
        end

    // operations of a kind at a fixed offset from the row's start
    `define VAR_AT(o) ((o) == 0 ? start_row && !start_eq : op_valid[o] && !op_eq[o])
    `define EQ_AT(o)  ((o) == 0 ? start_row && start_eq : op_valid[o] && op_eq[o])

    // ------------------------------------------------------------------
    // Phase counters: right-hand side, scale and the backward phase

    reg        rhs_run;
    reg [9:0]  rhs_count;
    reg        scale_run;
    reg [7:0]  scale_count;
    reg        bwd_run;
    wire       bwd_idle;
    reg [13:0] bwd_cycle;
    reg [2:0]  grid_phase;
    reg [12:0] grid_unit;

    wire [7:0] num_rows   = num_var + num_eq;
    wire [9:0] rhs_eq_at  = {num_var, 2'b00} + 10'd12;
    wire [9:0] rhs_eq_off = rhs_count - rhs_eq_at;
    wire       rhs_var    = rhs_run && rhs_count < {num_var, 2'b00} && rhs_count[1:0] == 2'd0;
    wire       rhs_eq     = rhs_run && rhs_count >= rhs_eq_at && rhs_eq_off < {1'b0, num_eq, 1'b0} &&
                            !rhs_eq_off[0];
    wire [6:0] rhs_row    = rhs_count < {num_var, 2'b00} ? rhs_count[8:2]
                                                         : num_var[6:0] + rhs_eq_off[7:1];
    wire       scale_row  = scale_run && scale_count < num_rows;
    wire [9:0] rhs_end    = {num_var, 2'b00} + {1'b0, num_eq, 1'b0} + 10'd20;

    // the crossbar writes for the last time in cycle T + 15 of the backward phase
    wire [13:0] xbar_last  = num_slots[13:0] + 14'd15;
    wire [1:0]  unused_slots = num_slots[15:14];
    wire        xbar_done  = bwd_cycle > xbar_last;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rhs_run     <= 1'b0;
            rhs_count   <= 10'd0;
            scale_run   <= 1'b0;
            scale_count <= 8'd0;
            bwd_run     <= 1'b0;
            bwd_cycle   <= 14'd0;
            grid_phase  <= 3'd0;
            grid_unit   <= 13'd0;
        end else if (ce) begin
            // A run that stops drops every phase, so that nothing is left
            // to resume when the slice clock next runs for another unit.
            if (rhs_start) begin
                rhs_run   <= 1'b1;
                rhs_count <= 10'd0;
            end else if (halt) begin
                rhs_run <= 1'b0;
            end else if (rhs_run) begin
                rhs_count <= rhs_count + 10'd1;
                if (rhs_count == rhs_end)
                    rhs_run <= 1'b0;
            end

            if (scale_start) begin
                scale_run   <= 1'b1;
                scale_count <= 8'd0;
            end else if (halt) begin
                scale_run <= 1'b0;
            end else if (scale_run) begin
                scale_count <= scale_count + 8'd1;
                if (scale_count == num_rows + 8'd6)
                    scale_run <= 1'b0;
            end

            if (bwd_start) begin
                bwd_run    <= 1'b1;
                bwd_cycle  <= 14'd1;
                grid_phase <= 3'd1;
                grid_unit  <= 13'd0;
            end else if (rhs_start || scale_start || bwd_idle || halt) begin
                bwd_run <= 1'b0;
            end else if (bwd_run && bwd_cycle != 14'h3FFF) begin
                bwd_cycle  <= bwd_cycle + 14'd1;
                grid_phase <= grid_phase == 3'd6 ? 3'd0 : grid_phase + 3'd1;
                if (grid_phase == 3'd6)
                    grid_unit <= grid_unit + 13'd1;
            end
        end

    assign grid_edge = bwd_start || (bwd_run && grid_phase == 3'd0);
    assign phase_now = bwd_start ? 3'd0 : grid_phase;
    wire [12:0] unit_now = bwd_start ? 13'd0 : grid_unit;

    // ------------------------------------------------------------------
    // Slice program. Entry 0 is read when the scale phase starts, entry
    // k + 1 by row k at its program-read offset.

    reg        entry_valid;
    reg        entry_take;
    reg [6:0]  entry_index;
    reg [21:0] entry;
    reg        list_done;

    wire [6:0]  entry_row   = entry[6:0];
    wire        entry_eq    = entry[7];
    wire        entry_last  = entry[8];
    wire [12:0] entry_start = entry[21:9];

    assign start_row   = entry_valid && !list_done && grid_edge && entry_start == unit_now;
    assign start_eq    = start_row && entry_eq;
    assign start_local = entry_row;

    wire prog_read = `VAR_AT(ENG_V_PROG) || `EQ_AT(ENG_E_PROG) || (scale_start && !rhs_run);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_take  <= 1'b0;
            entry_index <= 7'd0;
            list_done   <= 1'b0;
        end else if (ce) begin
            entry_take <= prog_read && !halt;
            if (scale_start) begin
                entry_index <= 7'd0;
                entry_valid <= 1'b0;
                list_done   <= num_rows == 8'd0;
            end else begin
                if (prog_read)
                    entry_index <= entry_index + 7'd1;
                if (start_row) begin
                    entry_valid <= 1'b0;
                    if (entry_last)
                        list_done <= 1'b1;
                end
                if (entry_take)
                    entry_valid <= 1'b1;
            end
        end

    // ------------------------------------------------------------------
    // Memories. Memory m holds words 4m to 4m + 3 of every local row.

    wire [31:0] dout [0:3];
    reg         rd_en   [0:3];
    reg  [8:0]  rd_addr [0:3];
    reg         wr_en   [0:3];
    reg  [8:0]  wr_addr [0:3];
    reg  [31:0] wr_data [0:3];

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : memory
            mem_sdp #(.WIDTH(32), .DEPTH(512), .AW(9)) store (
                .clk   (clk),
                .ce    (ce),
                .we    (wr_en[m]),
                .waddr (wr_addr[m]),
                .wdata (wr_data[m]),
                .re    (rd_en[m]),
                .raddr (rd_addr[m]),
                .rdata (dout[m])
            );
        end
    endgenerate

    assign s_op_data  = dout[0];
    assign s_row_data = dout[1];

    // Register the operand read data of memories 1 to 3, so that no block
    // RAM output reaches an operand select. Each register loads only after
    // an operand read and holds it until the next, because the crossbar and
    // the host read the same memories in between.
    wire [3:1]  eng_read;
    reg  [3:1]  eng_read_q;
    reg  [31:0] eng_dout [1:3];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            eng_read_q <= 3'd0;
        else if (ce)
            eng_read_q <= eng_read;

    integer r;
    always @(posedge clk)
        if (ce)
            for (r = 1; r < 4; r = r + 1)
                if (eng_read_q[r])
                    eng_dout[r] <= dout[r];

    always @(posedge clk)
        if (ce && entry_take)
            entry <= dout[3][21:0];

    // ------------------------------------------------------------------
    // Arithmetic and its operand registers

    wire [31:0] mul_y, add_y;
    reg  [31:0] clamp_q;

    reg [31:0] e_q, xt_q, lo_q, hm_q, hx_q, xn_q, bg_q, gn_q, vn_q, dn_q;
    reg        lo_nan;

    // operations of the update programs
    wire v_a_d    = `VAR_AT(ENG_V_A_D);
    wire v_a_gnu  = `VAR_AT(ENG_V_A_GNU);
    wire v_a_zr0  = `VAR_AT(ENG_V_A_ZR0);
    wire v_a_xn   = `VAR_AT(ENG_V_A_XN);
    wire v_a_zr   = `VAR_AT(ENG_V_A_ZR);
    wire v_a_gn   = `VAR_AT(ENG_V_A_GN);
    wire v_a_d1   = `VAR_AT(ENG_V_A_D1);
    wire v_a_zrzn = `VAR_AT(ENG_V_A_ZRZN);
    wire v_a_prim = `VAR_AT(ENG_V_A_PRIM);
    wire v_a_b1   = `VAR_AT(ENG_V_A_B1);
    wire v_a_b2   = `VAR_AT(ENG_V_A_B2);
    wire v_a_d2   = `VAR_AT(ENG_V_A_D2);
    wire v_a_b3   = `VAR_AT(ENG_V_A_B3);
    wire v_a_d3   = `VAR_AT(ENG_V_A_D3);
    wire e_a_dn   = `EQ_AT(ENG_E_A_DN);
    wire e_a_ln   = `EQ_AT(ENG_E_A_LN);
    wire e_a_zt   = `EQ_AT(ENG_E_A_ZT);
    wire e_a_bn   = `EQ_AT(ENG_E_A_BN);
    wire e_a_tn   = `EQ_AT(ENG_E_A_TN);
    wire e_a_prim = `EQ_AT(ENG_E_A_PRIM);

    wire v_m_a1   = `VAR_AT(ENG_V_M_A1);
    wire v_m_dxt  = `VAR_AT(ENG_V_M_DXT);
    wire v_m_bz   = `VAR_AT(ENG_V_M_BZ);
    wire v_m_bx   = `VAR_AT(ENG_V_M_BX);
    wire v_m_agnu = `VAR_AT(ENG_V_M_AGNU);
    wire v_m_vr   = `VAR_AT(ENG_V_M_VR);
    wire v_m_bg   = `VAR_AT(ENG_V_M_BG);
    wire v_m_exn  = `VAR_AT(ENG_V_M_EXN);
    wire v_m_sxn  = `VAR_AT(ENG_V_M_SXN);
    wire v_m_rzn  = `VAR_AT(ENG_V_M_RZN);
    wire v_m_vn   = `VAR_AT(ENG_V_M_VN);
    wire e_m_adn  = `EQ_AT(ENG_E_M_ADN);
    wire e_m_dnr  = `EQ_AT(ENG_E_M_DNR);
    wire e_m_bt   = `EQ_AT(ENG_E_M_BT);
    wire e_m_lnr  = `EQ_AT(ENG_E_M_LNR);
    wire e_m_azt  = `EQ_AT(ENG_E_M_AZT);

    // right-hand side programs, a variable row every four cycles and an
    // equality row every two
    reg  [13:0] rv_tok;
    reg  [7:0]  re_tok;
    reg  [6:0]  rv_row [0:13];
    reg  [6:0]  re_row [0:7];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rv_tok <= 14'd0;
            re_tok <= 8'd0;
        end else if (ce) begin
            rv_tok <= halt ? 14'd0 : {rv_tok[12:0], rhs_var};
            re_tok <= halt ? 8'd0 : {re_tok[6:0], rhs_eq};
        end

    always @(posedge clk)
        if (ce) begin
            rv_row[0] <= rhs_row;
            re_row[0] <= rhs_row;
            for (step = 1; step < 14; step = step + 1)
                rv_row[step] <= rv_row[step - 1];
            for (step = 1; step < 8; step = step + 1)
                re_row[step] <= re_row[step - 1];
        end

    // Right-hand side of a variable row: x read at 0, sigma x at 2, l and z
    // read at 3, sub at 5, rho z at 5, add at 8, v read at 9, sub at 11,
    // write at 14. An equality row: lambda read at 0, times rho_e_inv at 2,
    // h read at 3, sub at 5, write at 8.
    wire r_m_sx = rv_tok[1];
    wire r_m_rz = rv_tok[4];
    wire r_a_1  = rv_tok[4];
    wire r_a_2  = rv_tok[7];
    wire r_a_3  = rv_tok[10];
    wire r_w    = rv_tok[13];
    wire q_m    = re_tok[1];
    wire q_a    = re_tok[4];
    wire q_w    = re_tok[7];

    // Scale: D^-1, its check word and w read at 1 + i, the product starts
    // at 3 + i and is written at 6 + i.
    reg  [4:0] scale_tok;
    reg  [6:0] scale_at [0:4];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            scale_tok <= 5'd0;
        else if (ce)
            scale_tok <= halt ? 5'd0 : {scale_tok[3:0], scale_row};

    always @(posedge clk)
        if (ce) begin
            scale_at[0] <= scale_count[6:0];
            for (lag = 1; lag < 5; lag = lag + 1)
                scale_at[lag] <= scale_at[lag - 1];
        end

    wire sc_m = scale_tok[1];
    wire sc_w = scale_tok[4];

    // D^-1 check
    reg        dinv_copy_q;
    reg        dinv_counted;
    wire [6:0] dinv_check = dinv_copy_q ? dout[3][14:8] : dout[3][6:0];
    wire [31:0] dinv_data;
    wire        dinv_corrected, dinv_double;
    wire [38:0] unused_dec_word;

    secded #(.DATA_WIDTH(32)) decoder (
        .enc_data      (32'd0),
        .enc_word      (unused_dec_word),
        .dec_word      ({dinv_check, dout[0]}),
        .dec_data      (dinv_data),
        .dec_corrected (dinv_corrected),
        .dec_double    (dinv_double)
    );

    // period control: l = mul(-r, E), with E read at 0 and the product at 2
    reg  [4:0] aux_tok;
    reg  [1:0] aux_kind;
    reg  [6:0] aux_at;
    wire aux_l_mul = aux_tok[1] && aux_kind == AUX_L;

    // multiplier operands
    wire [31:0] mul_a =
          ({32{v_m_a1 | v_m_agnu | e_m_adn | e_m_azt}} & alpha)
        | ({32{v_m_bz | v_m_bx | v_m_bg | e_m_bt}}    & beta)
        | ({32{v_m_vr}}                               & rho_inv)
        | ({32{v_m_sxn | r_m_sx}}                     & sigma)
        | ({32{v_m_rzn | v_m_vn | r_m_rz}}            & rho)
        | ({32{e_m_dnr | e_m_lnr | q_m}}              & rho_e_inv)
        | ({32{v_m_dxt | aux_l_mul}}                  & xt_q)
        | ({32{v_m_exn | sc_m}}                       & e_q);

    wire [31:0] mul_b =
          ({32{v_m_a1 | sc_m | aux_l_mul}}                            & eng_dout[1])
        | ({32{v_m_bz | v_m_bx | v_m_vr | v_m_bg | e_m_bt |
               r_m_sx | r_m_rz | q_m}}                                & eng_dout[2])
        | ({32{v_m_dxt | v_m_agnu | v_m_exn | v_m_vn | e_m_adn |
               e_m_azt}}                                              & add_y)
        | ({32{v_m_sxn | e_m_lnr}}                                    & xn_q)
        | ({32{v_m_rzn}}                                              & clamp_q)
        | ({32{e_m_dnr}}                                              & dn_q);

    // adder operands, each with its own sign flip
    wire [31:0] add_a =
          ({32{v_a_d | e_a_dn}}                                       & eng_dout[1])
        | ({32{v_a_gnu | v_a_d1 | v_a_b1 | r_a_1}}                    & eng_dout[3])
        | ({32{v_a_zr0 | v_a_xn | v_a_gn}}                            & hm_q)
        | ({32{v_a_zr | v_a_d2 | v_a_zrzn}}                           & hx_q)
        | ({32{v_a_prim}}                                             & xn_q)
        | ({32{v_a_b2 | v_a_b3 | v_a_d3 | e_a_prim | r_a_2 | r_a_3}}  & add_y)
        | ({32{e_a_ln | e_a_zt | e_a_bn | e_a_tn | q_a}}              & mul_y);

    wire [31:0] add_b =
          ({32{v_a_d}}                                                & sigma_plus_rho)
        | ({32{v_a_gnu | v_a_zr0 | v_a_xn | v_a_zr | v_a_d1 | v_a_b1 |
               v_a_b2 | v_a_d2 | r_a_1 | r_a_2}}                      & mul_y)
        | ({32{v_a_gn | e_a_tn}}                                      & bg_q)
        | ({32{v_a_zrzn | v_a_prim}}                                  & clamp_q)
        | ({32{v_a_b3}}                                               & vn_q)
        | ({32{v_a_d3}}                                               & gn_q)
        | ({32{e_a_dn | e_a_ln | e_a_zt | e_a_bn | e_a_prim | r_a_3 |
               q_a}}                                                  & eng_dout[2]);

    // sub(a, b) flips the sign of b, and sub(b, a) that of a
    wire neg_a = v_a_b1 | r_a_1 | e_a_bn | q_a;
    wire neg_b = v_a_gnu | v_a_zrzn | v_a_prim | v_a_b3 | e_a_dn | e_a_prim | r_a_3;

    wire [31:0] add_in_a = {add_a[31] ^ neg_a, add_a[30:0]};
    wire [31:0] add_in_b = {add_b[31] ^ neg_b, add_b[30:0]};

    fp_mul multiplier (
        .clk (clk),
        .ce  (ce),
        .a   (mul_a),
        .b   (mul_b),
        .y   (mul_y)
    );

    fp_add adder (
        .clk (clk),
        .ce  (ce),
        .a   (add_in_a),
        .b   (add_in_b),
        .y   (add_y)
    );

    // Clamp on the adder result, lower bound first. The three comparisons
    // run side by side: a result raised to lo is then lowered to hi only
    // when hi < lo. Both bounds pass one flush on the memory 1 read
    // register, lo when it is loaded and hi when it is used. The adder
    // returns no subnormal and only the quiet NaN 7FC00000, so its NaN test
    // looks at the exponent and bit 22 alone.
    wire [31:0] bound     = flushed(eng_dout[1]);
    wire        bound_nan = nan(eng_dout[1][30:0]);
    wire        x_nan     = &add_y[30:22];
    wire        below     = !x_nan && !lo_nan && less(add_y, lo_q);
    wire        above     = !x_nan && !bound_nan && less(bound, add_y);
    wire        crossed   = !bound_nan && !lo_nan && less(bound, lo_q);

    always @(posedge clk)
        if (ce && `VAR_AT(ENG_V_C))
            clamp_q <= below ? (crossed ? bound : lo_q) : (above ? bound : add_y);

    // operand registers, each loaded at fixed offsets
    always @(posedge clk)
        if (ce) begin
            if (`VAR_AT(ENG_V_LD_E))
                e_q <= eng_dout[1];
            else if (scale_tok[0])
                e_q <= dinv_data;
            if (`VAR_AT(ENG_V_LD_XT))
                xt_q <= eng_dout[1];
            else if (aux_en && aux_op == AUX_L)
                xt_q <= {~ext_data[31], ext_data[30:0]};
            if (`VAR_AT(ENG_V_LD_LO)) begin
                lo_q   <= bound;
                lo_nan <= bound_nan;
            end
            if (`VAR_AT(ENG_V_LD_A1) || `VAR_AT(ENG_V_LD_AGNU))
                hm_q <= mul_y;
            if (`VAR_AT(ENG_V_LD_ZR0) || `VAR_AT(ENG_V_LD_ZR) || `VAR_AT(ENG_V_LD_D1))
                hx_q <= add_y;
            if (`VAR_AT(ENG_V_LD_XN) || `EQ_AT(ENG_E_LD_LN))
                xn_q <= add_y;
            if (`VAR_AT(ENG_V_LD_BG) || `EQ_AT(ENG_E_LD_BT))
                bg_q <= mul_y;
            if (`VAR_AT(ENG_V_LD_GN) || `EQ_AT(ENG_E_LD_TN))
                gn_q <= add_y;
            if (`VAR_AT(ENG_V_LD_VN))
                vn_q <= mul_y;
            if (`EQ_AT(ENG_E_LD_DN))
                dn_q <= add_y;
        end

    // ------------------------------------------------------------------
    // Partial norms on the magnitude bits, cleared when the backward phase
    // starts. The norms have no reset, so that the clear maps onto the
    // flops' synchronous reset. The sequencer reads them only after a
    // backward phase.

    always @(posedge clk)
        if (ce) begin
            if (bwd_start) begin
                prim_norm <= 31'd0;
                dual_norm <= 31'd0;
            end else begin
                if ((`VAR_AT(ENG_V_P_PRIM) || `EQ_AT(ENG_E_P_PRIM)) && add_y[30:0] > prim_norm)
                    prim_norm <= add_y[30:0];
                if (`VAR_AT(ENG_V_P_DUAL) && add_y[30:0] > dual_norm)
                    dual_norm <= add_y[30:0];
            end
        end

    // ------------------------------------------------------------------
    // Copy unit. Rows that finish while the crossbar still writes leave b
    // in word 13 only, and are copied into both w words once it is done.

    wire       var_w = `VAR_AT(ENG_V_W_W);
    wire       eq_w  = `EQ_AT(ENG_E_W_W);
    wire       w_now = var_w || eq_w;
    wire [6:0] w_row = var_w ? at_row[ENG_V_W_W] : at_row[ENG_E_W_W];
    wire       w_late = xbar_done;

    reg  [6:0] copy_head, copy_tail;
    wire [6:0] copy_row;
    reg        copy_write;
    reg  [6:0] copy_write_row;

    mem_dist #(.WIDTH(7), .DEPTH(128), .AW(7)) copy_list (
        .clk   (clk),
        .ce    (ce),
        .we    (w_now && !w_late && bwd_run),
        .waddr (copy_tail),
        .wdata (w_row),
        .raddr (copy_head),
        .rdata (copy_row)
    );

    // memory 3 reads and w writes of the update programs one cycle on
    wire eng_reads3 = `VAR_AT(ENG_V_PROG) || `EQ_AT(ENG_E_PROG) || `VAR_AT(ENG_V_R_B) ||
                      `VAR_AT(ENG_V_R_L) || `VAR_AT(ENG_V_R_L2);
    wire eng_w_next = `VAR_AT(ENG_V_W_W - 1) || `EQ_AT(ENG_E_W_W - 1);
    wire copy_go    = bwd_run && xbar_done && copy_head != copy_tail && !eng_reads3 && !eng_w_next;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            copy_head  <= 7'd0;
            copy_tail  <= 7'd0;
            copy_write <= 1'b0;
        end else if (ce) begin
            if (bwd_start) begin
                copy_head <= 7'd0;
                copy_tail <= 7'd0;
            end else begin
                if (w_now && !w_late && bwd_run)
                    copy_tail <= copy_tail + 7'd1;
                if (copy_go)
                    copy_head <= copy_head + 7'd1;
            end
            copy_write <= copy_go && !halt;
        end

    always @(posedge clk)
        if (ce)
            copy_write_row <= copy_row;

    assign bwd_idle = bwd_run && xbar_done && list_done && !(|age_valid) && copy_head == copy_tail &&
                      !copy_write;

    // ------------------------------------------------------------------
    // Host port. A request in cycle h reaches the memories in h + 1 and is
    // answered in h + 3. Its fields come registered from the solver top and
    // hold from h + 1 on. A D^-1 write rewrites its half of the check word
    // in h + 2 from the word read in h + 1.

    reg host_req, host_ret;
    reg host_ret_dinv;

    wire host_dinv     = host_word == 4'd1 || host_word == 4'd2;
    wire host_both_w   = host_word == WD_A || host_word == WD_B;
    wire host_readonly = host_word == WD_CHECK;
    wire host_read     = host_req && !host_we;
    wire host_write    = host_req && host_we && !host_readonly;

    // Refactorization writes go in while the forward solve runs or the
    // slice is idle, in a cycle whose memory 0 write slot the crossbar
    // leaves free. A crossbar write always follows its row read (forward)
    // or operand read (backward) by eight cycles, which is what the history
    // records. They also wait while a period-controller request is in
    // flight, because its l write takes memory 3's write port five cycles
    // after the request.
    reg  [6:0] xbar_read_history;
    reg        rf_check;
    reg        host_check_write;
    // The phase start pulses read memory 3 in their own cycle (scale_start
    // fetches program entry 0), before the run flags rise, so they count
    // as busy too.
    wire       slice_quiet = !rhs_start && !scale_start && !bwd_start &&
                             !rhs_run && !scale_run && !bwd_run && !host_req && !host_check_write;
    wire       rf_go = rf_valid && !rf_ready && !rf_check && (fwd_active || slice_quiet) &&
                       !xbar_read_history[6] && !aux_en && !(|aux_tok);
    wire       host_check_go = host_req && host_we && host_dinv;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            xbar_read_history <= 7'd0;
            rf_check          <= 1'b0;
            rf_ready          <= 1'b0;
        end else if (ce) begin
            xbar_read_history <= {xbar_read_history[5:0], s_row_en};
            rf_check          <= rf_go;
            rf_ready          <= rf_go;
        end

    // check word rewrite, from the refactorization port or a host write
    reg  [6:0] check_row;
    reg        check_copy;
    reg  [6:0] check_bits;
    wire       check_write = rf_check || host_check_write;

    always @(posedge clk)
        if (ce) begin
            if (rf_go) begin
                check_row  <= rf_row;
                check_copy <= rf_copy;
                check_bits <= rf_word[38:32];
            end else if (host_check_go) begin
                check_row  <= ext_row;
                check_copy <= host_word == 4'd2;
                check_bits <= host_check;
            end
        end

    // Start every request with an empty token pipeline. The clock stops
    // soon after the acknowledge of an h write or a z read, which leaves its
    // token in a later stage, and that token must not act for the next
    // request.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            aux_tok  <= 5'd0;
            aux_ack  <= 1'b0;
        end else if (ce) begin
            aux_tok <= aux_en ? 5'd1 : {aux_tok[3:0], 1'b0};
            aux_ack <= (aux_tok[0] && aux_kind != AUX_L) || (aux_tok[4] && aux_kind == AUX_L);
        end

    always @(posedge clk)
        if (ce && aux_en) begin
            aux_kind <= aux_op;
            aux_at   <= ext_row;
        end

    // ------------------------------------------------------------------
    // Memory ports. Each address and write data is an AND-OR of its
    // requesters, which the compiler and the rules of the vector engine
    // chapter keep to one per port and cycle. The check at the end of the
    // module stops a simulation that shows two.

    function [8:0] at;
        input       on;
        input [6:0] row;
        input [3:0] word;
        reg   [1:0] unused_memory;
        begin
            unused_memory = word[3:2];
            at = {9{on}} & {row, word[1:0]};
        end
    endfunction

    function [31:0] gate;
        input        on;
        input [31:0] value;
        begin
            gate = {32{on}} & value;
        end
    endfunction

    // engine operations on the ports
    wire v_r_e   = `VAR_AT(ENG_V_R_E);
    wire v_r_xt  = `VAR_AT(ENG_V_R_XT);
    wire v_r_lo  = `VAR_AT(ENG_V_R_LO);
    wire v_r_hi  = `VAR_AT(ENG_V_R_HI);
    wire e_r_xt  = `EQ_AT(ENG_E_R_XT);
    wire v_r_z   = `VAR_AT(ENG_V_R_Z);
    wire v_r_x   = `VAR_AT(ENG_V_R_X);
    wire v_r_v   = `VAR_AT(ENG_V_R_V);
    wire v_r_g   = `VAR_AT(ENG_V_R_G);
    wire e_r_lam = `EQ_AT(ENG_E_R_LAM);
    wire e_r_lm2 = `EQ_AT(ENG_E_R_LAM2);
    wire e_r_t   = `EQ_AT(ENG_E_R_T);
    wire e_r_h   = `EQ_AT(ENG_E_R_H);
    wire e_r_h2  = `EQ_AT(ENG_E_R_H2);
    wire e_r_h3  = `EQ_AT(ENG_E_R_H3);
    wire v_w_z   = `VAR_AT(ENG_V_W_Z);
    wire v_w_x   = `VAR_AT(ENG_V_W_X);
    wire v_w_g   = `VAR_AT(ENG_V_W_G);
    wire v_w_v   = `VAR_AT(ENG_V_W_V);
    wire e_w_lam = `EQ_AT(ENG_E_W_LAM);
    wire e_w_t   = `EQ_AT(ENG_E_W_T);
    wire v_r_b   = `VAR_AT(ENG_V_R_B);
    wire v_r_l   = `VAR_AT(ENG_V_R_L);
    wire v_r_l2  = `VAR_AT(ENG_V_R_L2);
    wire v_w_b   = `VAR_AT(ENG_V_W_B);
    wire e_w_b   = `EQ_AT(ENG_E_W_B);
    wire prog_at = `VAR_AT(ENG_V_PROG) || `EQ_AT(ENG_E_PROG);

    // reads that load the engine read registers
    wire eng_read1 = v_r_e || v_r_xt || v_r_lo || v_r_hi || e_r_xt;
    wire eng_read2 = v_r_z || v_r_x || v_r_v || v_r_g || e_r_lam || e_r_lm2 || e_r_t || e_r_h ||
                     e_r_h2 || e_r_h3;
    wire rhs_read2 = rhs_var || rv_tok[2] || rv_tok[8] || rhs_eq || re_tok[2];

    wire aux_h     = aux_en && aux_op == AUX_H;
    wire aux_read1 = aux_en && aux_op == AUX_L;
    wire aux_read2 = aux_en && aux_op == AUX_Z;
    wire aux_l_w   = aux_tok[4] && aux_kind == AUX_L;
    wire w_write   = w_now && w_late;
    wire rhs_write = r_w || q_w;

    wire host_r0 = host_read && host_word[3:2] == 2'd0;
    wire host_r1 = host_read && host_word[3:2] == 2'd1;
    wire host_r2 = host_read && host_word[3:2] == 2'd2;
    wire host_r3 = host_req && (host_dinv || (!host_we && host_word[3:2] == 2'd3));
    wire host_w0 = host_write && (host_word[3:2] == 2'd0 || host_both_w);
    wire host_w1 = host_write && (host_word[3:2] == 2'd1 || host_both_w);
    wire host_w2 = host_write && host_word[3:2] == 2'd2;
    wire host_w3 = host_write && host_word[3:2] == 2'd3;

    // memory 0 reads: crossbar operands, D^-1, host
    wire       read0 = s_op_en || scale_row || host_r0;
    wire [8:0] raddr0 = at(s_op_en, s_op_addr, WD_A) | at(scale_row, scale_count[6:0], {3'd0, dinv_copy} + WD_DINV0) |
                        at(host_r0, ext_row, host_word);

    // memory 1 reads: crossbar rows, engine, scale, E for l, host
    wire       read1 = s_row_en || eng_read1 || scale_row || aux_read1 || host_r1;
    wire [8:0] raddr1 = at(s_row_en, s_row_addr, WD_B) |
                        at(v_r_e, at_row[ENG_V_R_E], WD_E) | at(v_r_xt, at_row[ENG_V_R_XT], WD_B) |
                        at(v_r_lo, at_row[ENG_V_R_LO], WD_LO) | at(v_r_hi, at_row[ENG_V_R_HI], WD_HI) |
                        at(e_r_xt, at_row[ENG_E_R_XT], WD_B) | at(scale_row, scale_count[6:0], WD_B) |
                        at(aux_read1, ext_row, WD_E) | at(host_r1, ext_row, host_word);

    // memory 2 reads: engine, right-hand side, z for the period controller, host
    wire       read2 = eng_read2 || rhs_read2 || aux_read2 || host_r2;
    wire [8:0] raddr2 = at(v_r_z, at_row[ENG_V_R_Z], WD_Z) | at(v_r_x, at_row[ENG_V_R_X], WD_X) |
                        at(v_r_v, at_row[ENG_V_R_V], WD_V) | at(v_r_g, at_row[ENG_V_R_G], WD_G) |
                        at(e_r_lam, at_row[ENG_E_R_LAM], WD_V) | at(e_r_lm2, at_row[ENG_E_R_LAM2], WD_V) |
                        at(e_r_t, at_row[ENG_E_R_T], WD_G) | at(e_r_h, at_row[ENG_E_R_H], WD_X) |
                        at(e_r_h2, at_row[ENG_E_R_H2], WD_X) | at(e_r_h3, at_row[ENG_E_R_H3], WD_X) |
                        at(rhs_var, rhs_row, WD_X) | at(rv_tok[2], rv_row[2], WD_Z) |
                        at(rv_tok[8], rv_row[8], WD_V) | at(rhs_eq, rhs_row, WD_V) |
                        at(re_tok[2], re_row[2], WD_X) | at(aux_read2, ext_row, WD_Z) |
                        at(host_r2, ext_row, host_word);

    // memory 3 reads: program, engine, copy unit, check word, right-hand side, host
    wire       prog_first = scale_start && !rhs_run;
    wire       read3 = prog_at || prog_first || eng_reads3 || copy_go || scale_row || rv_tok[2] ||
                       rf_go || host_r3;
    wire [8:0] raddr3 = at(prog_at || prog_first, prog_first ? 7'd0 : entry_index + 7'd1, WD_PROG) |
                        at(v_r_b, at_row[ENG_V_R_B], WD_RHS) | at(v_r_l, at_row[ENG_V_R_L], WD_L) |
                        at(v_r_l2, at_row[ENG_V_R_L2], WD_L) | at(copy_go, copy_row, WD_RHS) |
                        at(scale_row, scale_count[6:0], WD_CHECK) | at(rv_tok[2], rv_row[2], WD_L) |
                        at(rf_go, rf_row, WD_CHECK) | at(host_r3, ext_row, host_dinv ? WD_CHECK : host_word);

    // Memories 0 and 1 share one write bus, because w goes to both copies
    // and every other writer of them uses a word with address bits 1:0 of
    // zero or writes memory 0 alone.
    wire        write0 = s_wr_en || w_write || copy_write || sc_w || rhs_write || rf_check || host_w0;
    wire        write1 = s_wr_en || w_write || copy_write || sc_w || rhs_write || host_w1;
    wire [8:0]  waddr01 = at(s_wr_en, s_wr_addr, WD_A) | at(w_write, w_row, WD_A) |
                          at(copy_write, copy_write_row, WD_A) | at(sc_w, scale_at[4], WD_A) |
                          at(r_w, rv_row[13], WD_A) | at(q_w, re_row[7], WD_A) |
                          at(rf_check, check_row, {3'd0, check_copy} + WD_DINV0) |
                          at(host_write, ext_row, host_both_w ? WD_A : host_word);
    wire [31:0] wdata01 = gate(s_wr_en, s_wr_data) | gate(w_write || rhs_write, add_y) |
                          gate(copy_write, dout[3]) | gate(sc_w, mul_y) | gate(rf_check, rf_word[31:0]) |
                          gate(host_write, ext_data);

    // memory 2 writes: engine results, h, host
    wire        write2 = v_w_z || v_w_x || v_w_g || v_w_v || e_w_lam || e_w_t || aux_h || host_w2;
    wire [8:0]  waddr2 = at(v_w_z, at_row[ENG_V_W_Z], WD_Z) | at(v_w_x, at_row[ENG_V_W_X], WD_X) |
                         at(v_w_g, at_row[ENG_V_W_G], WD_G) | at(v_w_v, at_row[ENG_V_W_V], WD_V) |
                         at(e_w_lam, at_row[ENG_E_W_LAM], WD_V) | at(e_w_t, at_row[ENG_E_W_T], WD_G) |
                         at(aux_h, ext_row, WD_X) | at(host_w2, ext_row, host_word);
    wire [31:0] wdata2 = gate(v_w_z, clamp_q) | gate(v_w_x || e_w_lam, xn_q) |
                         gate(v_w_g || e_w_t, gn_q) | gate(v_w_v, vn_q) |
                         gate(aux_h || host_w2, ext_data);

    // memory 3 writes: b, l, check word, host
    wire [31:0] check_word = check_copy ? {17'd0, check_bits, 1'b0, dout[3][6:0]}
                                        : {17'd0, dout[3][14:8], 1'b0, check_bits};
    wire        write3 = v_w_b || e_w_b || rhs_write || aux_l_w || check_write || host_w3;
    wire [8:0]  waddr3 = at(v_w_b, at_row[ENG_V_W_B], WD_RHS) | at(e_w_b, at_row[ENG_E_W_B], WD_RHS) |
                         at(r_w, rv_row[13], WD_RHS) | at(q_w, re_row[7], WD_RHS) |
                         at(aux_l_w, aux_at, WD_L) | at(check_write, check_row, WD_CHECK) |
                         at(host_w3, ext_row, host_word);
    wire [31:0] wdata3 = gate(v_w_b || e_w_b || rhs_write, add_y) | gate(aux_l_w, mul_y) |
                         gate(check_write, check_word) | gate(host_w3, ext_data);

    always @* begin
        rd_en[0]   = read0;
        rd_addr[0] = raddr0;
        rd_en[1]   = read1;
        rd_addr[1] = raddr1;
        rd_en[2]   = read2;
        rd_addr[2] = raddr2;
        rd_en[3]   = read3;
        rd_addr[3] = raddr3;
        wr_en[0]   = write0;
        wr_addr[0] = waddr01;
        wr_data[0] = wdata01;
        wr_en[1]   = write1;
        wr_addr[1] = waddr01;
        wr_data[1] = wdata01;
        wr_en[2]   = write2;
        wr_addr[2] = waddr2;
        wr_data[2] = wdata2;
        wr_en[3]   = write3;
        wr_addr[3] = waddr3;
        wr_data[3] = wdata3;
    end

    assign eng_read = {eng_reads3 || rv_tok[2], eng_read2 || rhs_read2,
                       eng_read1 || scale_row || aux_read1};

    // ------------------------------------------------------------------
    // D^-1 events, from the scale phase and host reads

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            dinv_counted  <= 1'b0;
            ecc_corrected <= 1'b0;
            ecc_double    <= 1'b0;
        end else if (ce) begin
            dinv_counted  <= !halt && (scale_row || (host_read && host_dinv));
            ecc_corrected <= !halt && dinv_counted && dinv_corrected;
            ecc_double    <= !halt && dinv_counted && dinv_double;
        end

    always @(posedge clk)
        if (ce)
            dinv_copy_q <= host_req ? host_word == 4'd2 : dinv_copy;

    // ------------------------------------------------------------------
    // Host port timing and the read data of both ports

    wire [1:0] read_memory = host_ret ? host_word[3:2] : 2'd2;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            host_req         <= 1'b0;
            host_ret         <= 1'b0;
            host_ack         <= 1'b0;
            host_check_write <= 1'b0;
        end else if (ce) begin
            host_req         <= host_en;
            host_ret         <= host_req;
            host_ack         <= host_ret;
            host_check_write <= host_check_go;
        end

    always @(posedge clk)
        if (ce) begin
            host_ret_dinv <= host_dinv;
            // host write data is never returned, so a write loads any word
            if (host_ret || (aux_tok[0] && aux_kind == AUX_Z))
                ext_rdata <= host_ret && host_ret_dinv ? dinv_data : dout[read_memory];
        end


`ifndef SYNTHESIS
    // Every memory port serves one requester per cycle. The compiler and
    // tools/vecprog.py keep them apart, and this check stops a simulation
    // that shows otherwise.
    wire [23:0] port_read0  = {21'd0, s_op_en, scale_row, host_r0};
    wire [23:0] port_read1  = {15'd0, s_row_en, v_r_e, v_r_xt, v_r_lo, v_r_hi, e_r_xt, scale_row,
                               aux_read1, host_r1};
    wire [23:0] port_read2  = {7'd0, v_r_z, v_r_x, v_r_v, v_r_g, e_r_lam, e_r_lm2, e_r_t, e_r_h,
                               e_r_h2, e_r_h3, rhs_var, rv_tok[2], rv_tok[8], rhs_eq, re_tok[2],
                               aux_read2, host_r2};
    wire [23:0] port_read3  = {14'd0, prog_at, prog_first, v_r_b, v_r_l, v_r_l2, copy_go, scale_row,
                               rv_tok[2], rf_go, host_r3};
    wire [23:0] port_write0 = {16'd0, s_wr_en, w_write, copy_write, sc_w, r_w, q_w, rf_check,
                               host_w0 || host_w1};
    wire [23:0] port_write2 = {16'd0, v_w_z, v_w_x, v_w_g, v_w_v, e_w_lam, e_w_t, aux_h, host_w2};
    wire [23:0] port_write3 = {16'd0, v_w_b, e_w_b, r_w, q_w, aux_l_w, rf_check, host_check_write,
                               host_w3};

    function [4:0] ones;
        input [23:0] bits;
        integer      b;
        begin
            ones = 5'd0;
            for (b = 0; b < 24; b = b + 1)
                ones = ones + {4'd0, bits[b]};
        end
    endfunction

    always @(posedge clk)
        if (ce) begin
            if (ones(port_read0) > 5'd1 || ones(port_read1) > 5'd1 || ones(port_read2) > 5'd1 ||
                ones(port_read3) > 5'd1 || ones(port_write0) > 5'd1 || ones(port_write2) > 5'd1 ||
                ones(port_write3) > 5'd1)
                $error("vector_slice %m: two requests on one memory port, read0 %h read1 %h read2 %h read3 %h write01 %h write2 %h write3 %h, backward cycle %0d",
                       port_read0, port_read1, port_read2, port_read3, port_write0, port_write2,
                       port_write3, bwd_cycle);
        end
`endif

    `undef VAR_AT
    `undef EQ_AT
endmodule
