// Trace burst FIFO between two clock domains
module trace_fifo #(
    parameter WIDTH      = 32,
    parameter SLOTS_LOG2 = 3,
    parameter WORDS_LOG2 = 7
) (
    input                   wr_clk,
    input                   wr_rst_n,
    output                  wr_up,
    output                  wr_room,
    input                   wr_en,
    input  [WORDS_LOG2-1:0] wr_word,
    input  [WIDTH-1:0]      wr_data,
    input                   wr_commit,

    input                   rd_clk,
    input                   rd_rst_n,
    output                  rd_up,
    output                  rd_avail,
    input                   rd_en,
    input  [WORDS_LOG2-1:0] rd_word,
    output [WIDTH-1:0]      rd_data,
    input                   rd_release,
    output reg              rd_loss,
    input                   rd_loss_clear
);
    localparam PW = SLOTS_LOG2 + 1;
    localparam AW = SLOTS_LOG2 + WORDS_LOG2;

    function [PW-1:0] bin2gray(input [PW-1:0] bin);
        bin2gray = bin ^ (bin >> 1);
    endfunction

    function [PW-1:0] gray2bin(input [PW-1:0] gray);
        integer i;
        begin
            gray2bin[PW-1] = gray[PW-1];
            for (i = PW - 2; i >= 0; i = i - 1)
                gray2bin[i] = gray2bin[i + 1] ^ gray[i];
        end
    endfunction

    // Each end is reset by its own domain alone. The handshake takes the
    // other end down on that end's clock, and the slot pointers clear only
    // while the other end is known to be down, so a running end never sees
    // its pointers or its up flag change between its own clock edges.
    wire wr_clear_ok;
    wire rd_clear_ok;

    cdc_handshake u_handshake (
        .a_clk      (wr_clk),
        .a_rst_n    (wr_rst_n),
        .a_up       (wr_up),
        .a_clear_ok (wr_clear_ok),
        .b_clk      (rd_clk),
        .b_rst_n    (rd_rst_n),
        .b_up       (rd_up),
        .b_clear_ok (rd_clear_ok)
    );

    // slot pointers, without a reset
    reg  [PW-1:0] wr_bin;
    reg  [PW-1:0] wr_gray;
    reg  [PW-1:0] rd_bin;
    reg  [PW-1:0] rd_gray;

    // write end
    wire [PW-1:0] rd_gray_seen;

    cdc_sync2 #(.WIDTH(PW)) u_rd_ptr_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .clear (!wr_up),
        .d     (rd_gray),
        .q     (rd_gray_seen)
    );

    wire [PW-1:0] wr_level = wr_bin - gray2bin(rd_gray_seen);

    assign wr_room = wr_up && !wr_level[PW-1];

    always @(posedge wr_clk)
        if (wr_clear_ok) begin
            wr_bin  <= {PW{1'b0}};
            wr_gray <= {PW{1'b0}};
        end else if (wr_commit && wr_room) begin
            wr_bin  <= wr_bin + 1'b1;
            wr_gray <= bin2gray(wr_bin + 1'b1);
        end

    // read end
    wire [PW-1:0] wr_gray_seen;

    cdc_sync2 #(.WIDTH(PW)) u_wr_ptr_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .clear (!rd_up),
        .d     (wr_gray),
        .q     (wr_gray_seen)
    );

    assign rd_avail = rd_up && (wr_gray_seen != rd_gray);

    always @(posedge rd_clk)
        if (rd_clear_ok) begin
            rd_bin  <= {PW{1'b0}};
            rd_gray <= {PW{1'b0}};
        end else if (rd_release && rd_avail) begin
            rd_bin  <= rd_bin + 1'b1;
            rd_gray <= bin2gray(rd_bin + 1'b1);
        end

    // Set the loss flag while the crossing is down, data or not. rd_up is
    // low through this end's own reset and for the whole handshake after
    // it, so the flag needs no reset of its own.
    always @(posedge rd_clk)
        if (!rd_up)
            rd_loss <= 1'b1;
        else if (rd_loss_clear)
            rd_loss <= 1'b0;

    // storage, a slot is read only after its pointer has crossed
    wire [AW-1:0] waddr = {wr_bin[SLOTS_LOG2-1:0], wr_word};
    wire [AW-1:0] raddr = {rd_bin[SLOTS_LOG2-1:0], rd_word};

    mem_sdp_2clk #(
        .WIDTH (WIDTH),
        .DEPTH (1 << AW),
        .AW    (AW)
    ) u_mem (
        .wclk  (wr_clk),
        .we    (wr_en && wr_up),
        .waddr (waddr),
        .wdata (wr_data),
        .rclk  (rd_clk),
        .re    (rd_en),
        .raddr (raddr),
        .rdata (rd_data)
    );
endmodule
