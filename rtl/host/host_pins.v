// Host port pin sequencer, synchronous 245 FIFO mode
module host_pins (
    input            clk,
    input            rst_n,

    input      [7:0] usb_data_in,
    (* syn_useioff *) output reg [7:0] usb_data_out,
    output reg       usb_data_oe,
    input            usb_rxf_n,
    input            usb_txe_n,
    (* syn_useioff *) output reg usb_rd_n,
    (* syn_useioff *) output reg usb_wr_n,
    (* syn_useioff *) output reg usb_oe_n,
    (* syn_useioff *) output reg usb_siwu_n,

    output           rx_valid,
    output     [7:0] rx_data,
    input            rx_ready,

    input            tx_valid,
    input      [7:0] tx_data,
    input            tx_flush,
    output           tx_ready
);
    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] RD_OE = 3'd1;
    localparam [2:0] READ  = 3'd2;
    localparam [2:0] TURN  = 3'd3;
    localparam [2:0] WR_OE = 3'd4;
    localparam [2:0] WRITE = 3'd5;

    reg [2:0] state;

    // The strobes are kept twice. The pad copies go into the I/O logic,
    // which cannot feed the fabric, and the logic reads the inner copies.
    // These are active high so that synthesis does not merge the two.
    reg reading;
    reg writing;
    reg output_enabled;

    // pin capture
    reg [7:0] data_in_q;
    reg       rxf_q;
    reg       txe_q;
    reg       taken_q;

    // A byte moves in at every edge where the chip sees RD# and RXF# low.
    // RD# is our own register, so its value before this edge is known.
    wire taken = reading && !usb_rxf_n;

    // nextpnr gives a data pin one register in its I/O logic, which the
    // output side takes, so this one stays in the fabric.
    always @(posedge clk)
        data_in_q <= usb_data_in;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rxf_q   <= 1'b1;
            txe_q   <= 1'b1;
            taken_q <= 1'b0;
        end else begin
            rxf_q   <= usb_rxf_n;
            txe_q   <= usb_txe_n;
            taken_q <= taken;
        end

    // receive buffer
    reg [2:0] rx_wptr;
    reg [2:0] rx_rptr;
    reg [3:0] rx_count;

    wire rx_pop = rx_valid && rx_ready;

    // Keep three free places: the byte in data_in_q, the byte at this edge
    // and the byte at the next edge may all still arrive.
    wire rx_room = (rx_count <= 4'd5);

    mem_dist #(.WIDTH(8), .DEPTH(8), .AW(3)) rx_buffer (
        .clk   (clk),
        .ce    (1'b1),
        .we    (taken_q),
        .waddr (rx_wptr),
        .wdata (data_in_q),
        .raddr (rx_rptr),
        .rdata (rx_data)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            rx_wptr  <= 3'd0;
            rx_rptr  <= 3'd0;
            rx_count <= 4'd0;
        end else begin
            if (taken_q)
                rx_wptr <= rx_wptr + 1'b1;
            if (rx_pop)
                rx_rptr <= rx_rptr + 1'b1;
            rx_count <= rx_count + {3'd0, taken_q} - {3'd0, rx_pop};
        end

    assign rx_valid = (rx_count != 4'd0);

    // transmit buffer, its head mirrored in usb_data_out
    reg [1:0] tx_wptr;
    reg [1:0] tx_rptr;
    reg [2:0] tx_count;
    reg       flush_pending;

    // Take each byte into a stage register first, so that the response
    // arbitration ahead of the bridge stays out of the pad register paths.
    reg        stage_valid;
    reg  [8:0] stage_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_word  <= 9'd0;
        end else begin
            stage_valid <= tx_valid && tx_ready;
            if (tx_valid && tx_ready)
                stage_word <= {tx_flush, tx_data};
        end

    wire       tx_push  = stage_valid;
    wire       took     = writing && !usb_txe_n;
    wire [2:0] tx_left  = tx_count - {2'd0, took};
    wire [2:0] tx_next  = tx_left + {2'd0, tx_push};
    wire [1:0] tx_rnext = tx_rptr + {1'b0, took};
    wire       head_flush;
    wire [7:0] next_byte;

    // room for the staged byte and one more
    assign tx_ready = (tx_count + {2'd0, stage_valid} < 3'd4);

    // The byte is read at the next slot and its flush mark at the present
    // one, so the two are kept apart.
    mem_dist #(.WIDTH(8), .DEPTH(4), .AW(2)) tx_bytes (
        .clk   (clk),
        .ce    (1'b1),
        .we    (tx_push),
        .waddr (tx_wptr),
        .wdata (stage_word[7:0]),
        .raddr (tx_rnext),
        .rdata (next_byte)
    );

    mem_dist #(.WIDTH(1), .DEPTH(4), .AW(2)) tx_flushes (
        .clk   (clk),
        .ce    (1'b1),
        .we    (tx_push),
        .waddr (tx_wptr),
        .wdata (stage_word[8]),
        .raddr (tx_rptr),
        .rdata (head_flush)
    );

    // Every pad register has the same reset and no enable, because the
    // I/O logic of a pin pair shares them.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            usb_data_out <= 8'd0;
        else if (tx_left == 3'd0)
            usb_data_out <= stage_word[7:0];
        else
            usb_data_out <= next_byte;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tx_wptr  <= 2'd0;
            tx_rptr  <= 2'd0;
            tx_count <= 3'd0;
        end else begin
            if (tx_push)
                tx_wptr <= tx_wptr + 1'b1;
            tx_rptr  <= tx_rnext;
            tx_count <= tx_next;
        end

    // direction control
    wire tx_waiting = (tx_count != 3'd0) && !txe_q;
    wire rx_waiting = !rxf_q && rx_room;

    // send-immediate after the last byte of a register response
    wire flush_due = flush_pending && tx_count == 3'd0 && !tx_push;

    reg [2:0] state_next;
    reg       rd_n_next;
    reg       wr_n_next;
    reg       oe_n_next;
    reg       siwu_n_next;
    reg       data_oe_next;
    reg       flush_next;

    wire read_next  = !(!usb_rxf_n && rx_room);
    wire write_next = !(tx_next != 3'd0 && !usb_txe_n);

    always @(*) begin
        state_next   = state;
        rd_n_next    = 1'b1;
        wr_n_next    = 1'b1;
        oe_n_next    = !output_enabled;
        siwu_n_next  = 1'b1;
        data_oe_next = usb_data_oe;
        flush_next   = flush_pending || (took && head_flush);

        case (state)
            IDLE:
                if (tx_waiting) begin
                    state_next   = WR_OE;
                    data_oe_next = 1'b1;
                end else if (rx_waiting) begin
                    state_next = RD_OE;
                    oe_n_next  = 1'b0;
                end

            RD_OE: begin
                state_next = READ;
                rd_n_next  = read_next;
            end

            // Responses take the bus as soon as the chip can take them.
            READ:
                if (tx_waiting) begin
                    state_next = TURN;
                    oe_n_next  = 1'b1;
                end else
                    rd_n_next = read_next;

            // one more dead cycle so the chip releases the bus first
            TURN:
                state_next = IDLE;

            WR_OE: begin
                state_next = WRITE;
                wr_n_next  = write_next;
            end

            // SIWU# is pulsed while WR# and OE# stay high
            WRITE:
                if (flush_due) begin
                    siwu_n_next = 1'b0;
                    flush_next  = 1'b0;
                end else if ((tx_count == 3'd0 || txe_q) && rx_waiting) begin
                    state_next   = IDLE;
                    data_oe_next = 1'b0;
                end else
                    wr_n_next = write_next;

            default:
                state_next = IDLE;
        endcase
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state         <= IDLE;
            reading        <= 1'b0;
            writing        <= 1'b0;
            output_enabled <= 1'b0;
            flush_pending <= 1'b0;
            usb_data_oe   <= 1'b0;
        end else begin
            state         <= state_next;
            reading        <= !rd_n_next;
            writing        <= !wr_n_next;
            output_enabled <= !oe_n_next;
            flush_pending <= flush_next;
            usb_data_oe   <= data_oe_next;
        end

    // pad registers
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            usb_rd_n   <= 1'b1;
            usb_wr_n   <= 1'b1;
            usb_oe_n   <= 1'b1;
            usb_siwu_n <= 1'b1;
        end else begin
            usb_rd_n   <= rd_n_next;
            usb_wr_n   <= wr_n_next;
            usb_oe_n   <= oe_n_next;
            usb_siwu_n <= siwu_n_next;
        end
endmodule
