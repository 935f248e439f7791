// Gray-pointer asynchronous FIFO with reset handshake
module cdc_fifo #(
    parameter WIDTH       = 8,
    parameter DEPTH_LOG2  = 3,
    parameter HOLD_CYCLES = 16
) (
    input                   wr_clk,
    input                   wr_rst_n,
    input                   wr_valid,
    input  [WIDTH-1:0]      wr_data,
    output                  wr_ready,
    output [DEPTH_LOG2:0]   wr_level,
    output                  wr_up,

    input                   rd_clk,
    input                   rd_rst_n,
    output reg              rd_valid,
    output     [WIDTH-1:0]  rd_data,
    input                   rd_ready,
    output                  rd_up
);
    localparam AW    = DEPTH_LOG2;
    localparam DEPTH = 1 << AW;

    function [AW:0] bin2gray(input [AW:0] bin);
        bin2gray = bin ^ (bin >> 1);
    endfunction

    function [AW:0] gray2bin(input [AW:0] gray);
        integer i;
        begin
            gray2bin[AW] = gray[AW];
            for (i = AW - 1; i >= 0; i = i - 1)
                gray2bin[i] = gray2bin[i + 1] ^ gray[i];
        end
    endfunction

    wire wr_clear_ok;
    wire rd_clear_ok;

    cdc_handshake #(.HOLD_CYCLES(HOLD_CYCLES)) handshake (
        .a_clk      (wr_clk),
        .a_rst_n    (wr_rst_n),
        .a_up       (wr_up),
        .a_clear_ok (wr_clear_ok),
        .b_clk      (rd_clk),
        .b_rst_n    (rd_rst_n),
        .b_up       (rd_up),
        .b_clear_ok (rd_clear_ok)
    );

    // The exported gray pointers have no reset. They are cleared only while
    // the other side is down, so a pointer never jumps under a running
    // synchronizer.
    reg [AW:0] wr_bin;
    reg [AW:0] wr_gray;
    reg [AW:0] rd_bin;
    reg [AW:0] rd_gray;

    // write side
    wire [AW:0] rd_gray_seen;

    cdc_sync2 #(.WIDTH(AW + 1)) rd_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .clear (!wr_up),
        .d     (rd_gray),
        .q     (rd_gray_seen)
    );

    assign wr_level = wr_bin - gray2bin(rd_gray_seen);
    assign wr_ready = wr_up && !wr_level[AW];

    wire        push        = wr_valid && wr_ready;
    wire [AW:0] wr_bin_next = wr_bin + 1'b1;

    always @(posedge wr_clk)
        if (wr_clear_ok) begin
            wr_bin  <= {(AW + 1){1'b0}};
            wr_gray <= {(AW + 1){1'b0}};
        end else if (push) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= bin2gray(wr_bin_next);
        end

    // read side
    wire [AW:0] wr_gray_seen;

    cdc_sync2 #(.WIDTH(AW + 1)) wr_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .clear (!rd_up),
        .d     (wr_gray),
        .q     (wr_gray_seen)
    );

    wire        available   = (wr_gray_seen != rd_gray);
    wire        load        = rd_up && available && (!rd_valid || rd_ready);
    wire [AW:0] rd_bin_next = rd_bin + 1'b1;

    always @(posedge rd_clk)
        if (rd_clear_ok) begin
            rd_bin  <= {(AW + 1){1'b0}};
            rd_gray <= {(AW + 1){1'b0}};
        end else if (load) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= bin2gray(rd_bin_next);
        end

    always @(posedge rd_clk or negedge rd_rst_n)
        if (!rd_rst_n)
            rd_valid <= 1'b0;
        else if (!rd_up)
            rd_valid <= 1'b0;
        else if (load)
            rd_valid <= 1'b1;
        else if (rd_ready)
            rd_valid <= 1'b0;

    // storage, written on wr_clk and read on rd_clk
    mem_sdp_2clk #(.WIDTH(WIDTH), .DEPTH(DEPTH), .AW(AW)) storage (
        .wclk  (wr_clk),
        .we    (push),
        .waddr (wr_bin[AW-1:0]),
        .wdata (wr_data),
        .rclk  (rd_clk),
        .re    (load),
        .raddr (rd_bin[AW-1:0]),
        .rdata (rd_data)
    );
endmodule
