// FP32 multiplier
module fp_mul (
    input             clk,
    input             ce,
    input      [31:0] a,
    input      [31:0] b,
    output reg [31:0] y
);
    localparam [31:0] QNAN = 32'h7FC00000;

    // operand classes
    wire a_zero = a[30:23] == 8'd0;
    wire b_zero = b[30:23] == 8'd0;
    wire a_max  = a[30:23] == 8'hFF;
    wire b_max  = b[30:23] == 8'hFF;
    wire a_nan  = a_max && a[22:0] != 23'd0;
    wire b_nan  = b_max && b[22:0] != 23'd0;
    wire a_inf  = a_max && a[22:0] == 23'd0;
    wire b_inf  = b_max && b[22:0] == 23'd0;

    // Split each 24-bit significand at bit 17 so that the four partial
    // products fit one 18x18 multiplier each. A flushed operand still
    // multiplies its raw bits, the zero flag overrides the result.
    wire [16:0] a_low  = a[16:0];
    wire [6:0]  a_high = {1'b1, a[22:17]};
    wire [16:0] b_low  = b[16:0];
    wire [6:0]  b_high = {1'b1, b[22:17]};

    // stage 1 registers
    reg [33:0] s1_low_low;
    reg [23:0] s1_high_low, s1_low_high;
    reg [13:0] s1_high_high;
    reg        s1_sign, s1_nan, s1_inf, s1_zero;
    reg [8:0]  s1_exp_sum;

    always @(posedge clk)
        if (ce) begin
            s1_low_low   <= a_low * b_low;
            s1_high_low  <= a_high * b_low;
            s1_low_high  <= a_low * b_high;
            s1_high_high <= a_high * b_high;
            s1_sign      <= a[31] ^ b[31];
            s1_nan       <= a_nan || b_nan || (a_inf && b_zero) || (b_inf && a_zero);
            s1_inf       <= a_inf || b_inf;
            s1_zero      <= a_zero || b_zero;
            s1_exp_sum   <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
        end

    // sum the partial products
    wire [24:0] middle   = {1'b0, s1_high_low} + {1'b0, s1_low_high};
    wire [47:0] product = {s1_high_high, s1_low_low} + {6'd0, middle, 17'd0};

    // stage 2 registers
    reg [47:0] s2_product;
    reg        s2_sign, s2_nan, s2_inf, s2_zero;
    reg signed [9:0] s2_exp;

    always @(posedge clk)
        if (ce) begin
            s2_product <= product;
            s2_sign    <= s1_sign;
            s2_nan     <= s1_nan;
            s2_inf     <= s1_inf;
            s2_zero    <= s1_zero;
            s2_exp     <= $signed({1'b0, s1_exp_sum}) - 10'sd127;
        end

    // Normalize and round to nearest even. The carry out of the rounding
    // increment is formed on the bits (all ones and rounding up), and the
    // range tests on the bits of the exponent, so that no carry chain
    // follows another: the exponent plus the normalization shift is summed
    // from registers while the significand rounds.
    wire        top      = s2_product[47];
    wire [23:0] mant     = top ? s2_product[47:24] : s2_product[46:23];
    wire        guard    = top ? s2_product[23] : s2_product[22];
    wire        sticky   = (|s2_product[21:0]) || (top && s2_product[22]);
    wire        round_up = guard && (sticky || mant[0]);
    wire        all_ones = top ? &s2_product[47:24] : &s2_product[46:23];
    wire        carry    = round_up && all_ones;
    wire [23:0] rounded  = mant + {23'd0, round_up};
    wire        unused_hidden = rounded[23];
    wire [9:0]  exp_top  = s2_exp + {9'd0, top};
    wire [7:0]  exp_out  = exp_top[7:0] + {7'd0, carry};

    // exp_top + carry <= 0 and exp_top + carry >= 255, signed in ten bits
    wire        top_max  = &exp_top[8:0];
    wire        exp_low  = exp_top[9] || (carry ? top_max : exp_top[8:0] == 9'd0);
    wire        exp_high = !exp_top[9] && (carry ? (exp_top[8] || (&exp_top[7:1])) && !top_max
                                                 : exp_top[8] || (&exp_top[7:0]));

    // Flush to zero after rounding, because tininess is detected on the rounded value.
    always @(posedge clk)
        if (ce) begin
            if (s2_nan)
                y <= QNAN;
            else if (s2_inf)
                y <= {s2_sign, 8'hFF, 23'd0};
            else if (s2_zero || exp_low)
                y <= {s2_sign, 31'd0};
            else if (exp_high)
                y <= {s2_sign, 8'hFF, 23'd0};
            else
                y <= {s2_sign, exp_out, rounded[22:0]};
        end
endmodule
