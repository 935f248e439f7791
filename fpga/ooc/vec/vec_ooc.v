// Vector slice out-of-context harness
module vec_ooc (
    input              clk,
    input              rst_n,

    // clock enable, one cycle ahead as at the clock gate
    input              enable_next,

    input               rhs_start,
    input               scale_start,
    input               bwd_start,
    input               fwd_active,
    input               halt,
    input     [7:0]     num_var,
    input     [7:0]     num_eq,
    input     [15:0]    num_slots,
    input               dinv_copy,
    input     [31:0]    alpha,
    input     [31:0]    beta,
    input     [31:0]    sigma,
    input     [31:0]    rho,
    input     [31:0]    rho_inv,
    input     [31:0]    rho_e_inv,
    input     [31:0]    sigma_plus_rho,
    input               s_op_en,
    input     [6:0]     s_op_addr,
    output reg [31:0]    s_op_data,
    input               s_row_en,
    input     [6:0]     s_row_addr,
    output reg [31:0]    s_row_data,
    input               s_wr_en,
    input     [6:0]     s_wr_addr,
    input     [31:0]    s_wr_data,
    input               host_en,
    input               host_we,
    input     [3:0]     host_word,
    input     [6:0]     host_check,
    output reg           host_ack,
    input               aux_en,
    input     [1:0]     aux_op,
    output reg           aux_ack,
    input     [6:0]     ext_row,
    input     [31:0]    ext_data,
    output reg [31:0]    ext_rdata,
    input               rf_valid,
    input     [6:0]     rf_row,
    input               rf_copy,
    input     [38:0]    rf_word,
    output reg           rf_ready,
    output reg [30:0]    prim_norm,
    output reg [30:0]    dual_norm,
    output reg           ecc_corrected,
    output reg           ecc_double
);
    // input flops
    reg           rhs_start_q;
    reg           scale_start_q;
    reg           bwd_start_q;
    reg           fwd_active_q;
    reg           halt_q;
    reg [7:0]     num_var_q;
    reg [7:0]     num_eq_q;
    reg [15:0]    num_slots_q;
    reg           dinv_copy_q;
    reg [31:0]    alpha_q;
    reg [31:0]    beta_q;
    reg [31:0]    sigma_q;
    reg [31:0]    rho_q;
    reg [31:0]    rho_inv_q;
    reg [31:0]    rho_e_inv_q;
    reg [31:0]    sigma_plus_rho_q;
    reg           s_op_en_q;
    reg [6:0]     s_op_addr_q;
    reg           s_row_en_q;
    reg [6:0]     s_row_addr_q;
    reg           s_wr_en_q;
    reg [6:0]     s_wr_addr_q;
    reg [31:0]    s_wr_data_q;
    reg           host_en_q;
    reg           host_we_q;
    reg [3:0]     host_word_q;
    reg [6:0]     host_check_q;
    reg           aux_en_q;
    reg [1:0]     aux_op_q;
    reg [6:0]     ext_row_q;
    reg [31:0]    ext_data_q;
    reg           rf_valid_q;
    reg [6:0]     rf_row_q;
    reg           rf_copy_q;
    reg [38:0]    rf_word_q;

    always @(posedge clk) begin
        rhs_start_q <= rhs_start;
        scale_start_q <= scale_start;
        bwd_start_q <= bwd_start;
        fwd_active_q <= fwd_active;
        halt_q <= halt;
        num_var_q <= num_var;
        num_eq_q <= num_eq;
        num_slots_q <= num_slots;
        dinv_copy_q <= dinv_copy;
        alpha_q <= alpha;
        beta_q <= beta;
        sigma_q <= sigma;
        rho_q <= rho;
        rho_inv_q <= rho_inv;
        rho_e_inv_q <= rho_e_inv;
        sigma_plus_rho_q <= sigma_plus_rho;
        s_op_en_q <= s_op_en;
        s_op_addr_q <= s_op_addr;
        s_row_en_q <= s_row_en;
        s_row_addr_q <= s_row_addr;
        s_wr_en_q <= s_wr_en;
        s_wr_addr_q <= s_wr_addr;
        s_wr_data_q <= s_wr_data;
        host_en_q <= host_en;
        host_we_q <= host_we;
        host_word_q <= host_word;
        host_check_q <= host_check;
        aux_en_q <= aux_en;
        aux_op_q <= aux_op;
        ext_row_q <= ext_row;
        ext_data_q <= ext_data;
        rf_valid_q <= rf_valid;
        rf_row_q <= rf_row;
        rf_copy_q <= rf_copy;
        rf_word_q <= rf_word;
    end

    // clock gate
    wire gclk, gce;

    clock_gate gate (
        .clk         (clk),
        .enable_next (enable_next),
        .gclk        (gclk),
        .gce         (gce)
    );

    wire [31:0]    s_op_data_w;
    wire [31:0]    s_row_data_w;
    wire           host_ack_w;
    wire           aux_ack_w;
    wire [31:0]    ext_rdata_w;
    wire           rf_ready_w;
    wire [30:0]    prim_norm_w;
    wire [30:0]    dual_norm_w;
    wire           ecc_corrected_w;
    wire           ecc_double_w;

    vector_slice slice (
        .clk (gclk),
        .ce (gce),
        .rst_n (rst_n),
        .rhs_start (rhs_start_q),
        .scale_start (scale_start_q),
        .bwd_start (bwd_start_q),
        .fwd_active (fwd_active_q),
        .halt (halt_q),
        .num_var (num_var_q),
        .num_eq (num_eq_q),
        .num_slots (num_slots_q),
        .dinv_copy (dinv_copy_q),
        .alpha (alpha_q),
        .beta (beta_q),
        .sigma (sigma_q),
        .rho (rho_q),
        .rho_inv (rho_inv_q),
        .rho_e_inv (rho_e_inv_q),
        .sigma_plus_rho (sigma_plus_rho_q),
        .s_op_en (s_op_en_q),
        .s_op_addr (s_op_addr_q),
        .s_op_data (s_op_data_w),
        .s_row_en (s_row_en_q),
        .s_row_addr (s_row_addr_q),
        .s_row_data (s_row_data_w),
        .s_wr_en (s_wr_en_q),
        .s_wr_addr (s_wr_addr_q),
        .s_wr_data (s_wr_data_q),
        .host_en (host_en_q),
        .host_we (host_we_q),
        .host_word (host_word_q),
        .host_check (host_check_q),
        .host_ack (host_ack_w),
        .aux_en (aux_en_q),
        .aux_op (aux_op_q),
        .aux_ack (aux_ack_w),
        .ext_row (ext_row_q),
        .ext_data (ext_data_q),
        .ext_rdata (ext_rdata_w),
        .rf_valid (rf_valid_q),
        .rf_row (rf_row_q),
        .rf_copy (rf_copy_q),
        .rf_word (rf_word_q),
        .rf_ready (rf_ready_w),
        .prim_norm (prim_norm_w),
        .dual_norm (dual_norm_w),
        .ecc_corrected (ecc_corrected_w),
        .ecc_double (ecc_double_w)
    );

    // output flops
    always @(posedge clk) begin
        s_op_data <= s_op_data_w;
        s_row_data <= s_row_data_w;
        host_ack <= host_ack_w;
        aux_ack <= aux_ack_w;
        ext_rdata <= ext_rdata_w;
        rf_ready <= rf_ready_w;
        prim_norm <= prim_norm_w;
        dual_norm <= dual_norm_w;
        ecc_corrected <= ecc_corrected_w;
        ecc_double <= ecc_double_w;
    end
endmodule
