// Two-domain reset cases for the reset check
module two_domains (
    input  clk_a,
    input  clk_b,
    input  rst_a_n,
    input  rst_b_n,
    input  d,
    output q
);
    wire rst_a_sync_n;
    wire rst_b_sync_n;

    cdc_reset_sync u_rst_a (
        .clk       (clk_a),
        .rst_in_n  (rst_a_n),
        .rst_out_n (rst_a_sync_n)
    );

    cdc_reset_sync u_rst_b (
        .clk       (clk_b),
        .rst_in_n  (rst_b_n),
        .rst_out_n (rst_b_sync_n)
    );

`ifdef BOTH_RESETS
    // end of a crossing cleared by either domain's reset
    wire clear_n;

    cdc_reset_sync u_clear (
        .clk       (clk_b),
        .rst_in_n  (rst_a_sync_n & rst_b_sync_n),
        .rst_out_n (clear_n)
    );
`else
    wire clear_n = rst_b_sync_n;
`endif

    reg [1:0] level;
    reg       seen;

    always @(posedge clk_b or negedge clear_n)
        if (!clear_n)
            level <= 2'd0;
        else
            level <= {level[0], d};

    always @(posedge clk_b or negedge rst_b_sync_n)
        if (!rst_b_sync_n)
            seen <= 1'b0;
        else
            seen <= ^level;

    assign q = seen;
endmodule
