// Reset synchronizer. The flops hold "in reset", high, so the fabric's
// active-high set and reset inputs take the last flop's output straight,
// without an inverter between it and the flops of the domain.
module cdc_reset_sync #(
    parameter STAGES = 2
) (
    input  clk,
    input  rst_in_n,
    output rst_out_n
);
    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    // assert at once, release on the STAGES-th edge
    always @(posedge clk or negedge rst_in_n)
        if (!rst_in_n)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign rst_out_n = !chain[STAGES-1];
endmodule
