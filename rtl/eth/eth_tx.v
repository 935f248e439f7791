// RGMII transmit and TX buffer reader
module eth_tx (
    input             clk,
    input             rst_n,

    output reg [3:0]  txd_rise,
    output reg [3:0]  txd_fall,
    output reg        tx_ctl_rise,
    output reg        tx_ctl_fall,

    // crossing to the core
    input             link_up,
    input             clear_ok,
    input             enable_core,
    input      [47:0] address_core,
    input      [15:0] quanta_core,
    input      [10:0] commit_gray,
    output reg [10:0] release_gray,
    output reg [1:0]  events,
    output            paused,

    // TX buffer read port
    output            mem_re,
    output     [9:0]  mem_raddr,
    input      [31:0] mem_rdata,

    // PAUSE from the receiver
    input             xoff_rx,
    input             pause_valid,
    input      [15:0] pause_quanta,
    output            pause_ready
);
    localparam EVENT_FRAME = 0;
    localparam EVENT_PAUSE = 1;

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] PREAMBLE = 3'd1;
    localparam [2:0] BODY     = 3'd2;
    localparam [2:0] FCS      = 3'd3;
    localparam [2:0] GAP      = 3'd4;

    localparam [10:0] MIN_BODY = 11'd60;

    // each binary bit is the parity of the gray bits at and above it
    function [10:0] gray2bin(input [10:0] gray);
        integer i;
        begin
            for (i = 0; i < 11; i = i + 1)
                gray2bin[i] = ^(gray >> i);
        end
    endfunction

    // enable and PAUSE request from the other domains
    wire [1:0] levels;

    cdc_sync2 #(.WIDTH(2)) level_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     ({xoff_rx, enable_core}),
        .q     (levels)
    );

    wire enabled = levels[0];
    wire xoff    = levels[1];

    // take the settings only while the transmitter is disabled
    reg [47:0] address;
    reg [15:0] quanta;

    always @(posedge clk)
        if (!enabled) begin
            address <= address_core;
            quanta  <= quanta_core;
        end

    // committed pointer from the core
    wire [10:0] commit_seen;

    cdc_sync2 #(.WIDTH(11)) commit_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (!link_up),
        .d     (commit_gray),
        .q     (commit_seen)
    );

    // The decoded pointer and the queue test are registered in two steps,
    // so the test lags read_pos by two cycles (see fetch_header).
    reg  [10:0] commit_bin;
    reg  [10:0] read_pos;
    reg  [10:0] queued;
    reg         available;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            commit_bin <= 11'd0;
            queued     <= 11'd0;
            available  <= 1'b0;
        end else begin
            commit_bin <= gray2bin(commit_seen);
            queued     <= commit_bin - read_pos;
            available  <= (queued != 11'd0) && !queued[10];
        end

    // PAUSE timer, quanta of 64 cycles from reception. The timer is loaded
    // with the count minus one and runs until it wraps, so its top bit
    // ends the pause without a wide zero test.
    reg [22:0] pause_timer;
    reg        link;

    wire [16:0] quanta_less = {1'b0, pause_quanta} - 17'd1;

    assign pause_ready = 1'b1;
    assign paused      = !pause_timer[22];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pause_timer <= 23'h7F_FFFF;
            link        <= 1'b0;
        end else begin
            if (pause_valid)
                pause_timer <= {quanta_less, 6'h3F};
            else if (paused)
                pause_timer <= pause_timer - 23'd1;
            link <= link_up;
        end

    // PAUSE requests on each change of xoff and before the sent quanta run out
    reg        xoff_last;
    reg        pause_pending;
    reg [5:0]  prescale;
    reg [15:0] refresh;
    reg        refresh_due;

    // transmit state
    reg [2:0]  state;
    reg [10:0] index;
    reg [10:0] length;
    reg [10:0] data_end;
    reg [10:0] frame_end;
    reg [10:0] body_end;
    reg [10:0] advance;
    reg        header_loaded;
    reg        header_read;
    reg        header_taken;
    reg        go_pause;
    reg        go_frame;
    reg [9:0]  word_addr;
    reg [31:0] word;
    reg [31:0] crc;
    reg [7:0]  out_byte;
    reg        fcs_out;
    reg        out_valid;
    reg        sending_pause;
    reg [10:0] release_bin;

    // buffer reads and the header pipeline
    reg        mem_re_q;
    reg [9:0]  mem_raddr_q;
    reg        header_wait;
    reg        header_calc;
    reg        header_busy;

    wire [31:0] crc_next;
    wire [1:0]  lane = index[1:0];

    // PAUSE frame bytes before the padding, shifted out from the top
    reg [143:0] pause_bytes;

    // buffer byte, or padding past the frame length
    reg        in_data;
    reg        body_last;
    reg        absorb;
    wire [7:0] body_byte = sending_pause ? pause_bytes[143:136] : (in_data ? word[7:0] : 8'h00);

    // The CRC takes each body byte from the output register a cycle later.
    eth_crc crc_byte (
        .crc  (crc),
        .data (out_byte),
        .next (crc_next)
    );

    // Ask for the header in idle, the first word during the preamble and each
    // following word when the previous one is taken. The request is
    // registered and the buffer has its output register, because the block
    // RAM output alone takes 5 ns, so data arrives three cycles after the
    // request and still before its use. Only the low bits of index are
    // compared in the preamble, FCS and gap, which count to 7, 3 and 10.
    wire fetch_header = (state == IDLE || (state == GAP && index[3:1] != 3'd0)) && link &&
                        available && !header_loaded && !header_busy;
    reg  fetch_first;
    reg  take_word;
    wire fetch_next   = take_word && !sending_pause;

    assign mem_re    = mem_re_q;
    assign mem_raddr = mem_raddr_q;

    wire [10:0] frame_words = {2'd0, length[10:2]} + {10'd0, length[1:0] != 2'd0} + 11'd1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            // a reset can cut a frame, so a full gap follows it
            state         <= GAP;
            index         <= 11'd0;
            length        <= 11'd0;
            data_end      <= 11'd0;
            frame_end     <= 11'd0;
            body_end      <= 11'd0;
            advance       <= 11'd0;
            header_loaded <= 1'b0;
            header_read   <= 1'b0;
            header_taken  <= 1'b0;
            header_wait   <= 1'b0;
            header_calc   <= 1'b0;
            header_busy   <= 1'b0;
            mem_re_q      <= 1'b0;
            mem_raddr_q   <= 10'd0;
            fetch_first   <= 1'b0;
            take_word     <= 1'b0;
            pause_bytes   <= 144'd0;
            go_pause      <= 1'b0;
            go_frame      <= 1'b0;
            refresh_due   <= 1'b0;
            word_addr     <= 10'd0;
            word          <= 32'd0;
            crc           <= 32'hFFFF_FFFF;
            out_byte      <= 8'd0;
            fcs_out       <= 1'b0;
            out_valid     <= 1'b0;
            in_data       <= 1'b0;
            body_last     <= 1'b0;
            absorb        <= 1'b0;
            sending_pause <= 1'b0;
            read_pos      <= 11'd0;
            xoff_last     <= 1'b0;
            pause_pending <= 1'b0;
            prescale      <= 6'd0;
            refresh       <= 16'd0;
        end else begin
            // The first word is read in the first preamble cycle, and a word is
            // taken in the last preamble cycle and in every fourth body cycle.
            // Both are decided a cycle ahead. A take after the last body byte
            // only reads a word that is not used.
            fetch_first <= (state == IDLE) && !go_pause && go_frame && link;
            take_word   <= ((state == PREAMBLE) && index[2:0] == 3'd6) ||
                           ((state == BODY) && lane == 2'd2);

            // read the buffer, take the header, then work out the frame's limits
            mem_re_q     <= fetch_header || fetch_first || fetch_next;
            mem_raddr_q  <= fetch_header ? read_pos[9:0] : word_addr;
            header_wait  <= fetch_header;
            header_read  <= header_wait;
            header_taken <= header_read;
            header_calc  <= header_taken;
            header_busy  <= fetch_header || (header_busy && !header_calc);
            if (header_taken)
                length <= mem_rdata[10:0];
            if (header_calc) begin
                header_loaded <= 1'b1;
                data_end      <= length - 11'd1;
                frame_end     <= (length < MIN_BODY) ? MIN_BODY - 11'd2 : length - 11'd2;
                advance       <= frame_words;
            end

            // start decisions are registered, a cycle ahead of idle
            go_pause    <= enabled && pause_pending;
            go_frame    <= enabled && link && header_loaded && !paused;
            refresh_due <= xoff_last && (refresh >= {1'b0, quanta[15:1]}) && quanta != 16'd0;

            // PAUSE requests
            prescale  <= prescale + 6'd1;
            xoff_last <= xoff;
            if (prescale == 6'd63 && refresh != 16'hFFFF)
                refresh <= refresh + 16'd1;
            if (xoff != xoff_last || refresh_due)
                pause_pending <= 1'b1;

            absorb <= (state == BODY);

            // The CRC holds its start value up to the body, takes each body
            // byte a cycle late, the last one in the first FCS cycle, and then
            // shifts right by a byte. absorb marks the body bytes and the
            // first FCS cycle. The output register takes the FCS bytes from
            // the CRC register itself (fcs_out), so the CRC update never
            // feeds out_byte.
            fcs_out <= (state == FCS);
            if (absorb)
                crc <= crc_next;
            else if (state == FCS)
                crc <= {8'd0, crc[31:8]};
            else
                crc <= 32'hFFFF_FFFF;

            case (state)
                IDLE: begin
                    out_valid  <= 1'b0;
                    index      <= 11'd0;
                    word_addr  <= read_pos[9:0] + 10'd1;

                    // PAUSE frames go first and ignore a received PAUSE. The
                    // refresh test is registered from the count before this
                    // frame, so it is cleared with the count to avoid a repeat.
                    if (go_pause) begin
                        state         <= PREAMBLE;
                        sending_pause <= 1'b1;
                        pause_bytes   <= {48'h0180_C200_0001, address, 32'h8808_0001,
                                          xoff_last ? quanta : 16'd0};
                        pause_pending <= 1'b0;
                        refresh       <= 16'd0;
                        refresh_due   <= 1'b0;
                        body_end      <= MIN_BODY - 11'd2;
                    end else if (go_frame && link) begin
                        state         <= PREAMBLE;
                        sending_pause <= 1'b0;
                        body_end      <= frame_end;
                    end
                end

                PREAMBLE: begin
                    out_valid <= 1'b1;
                    out_byte  <= (index[2:0] == 3'd7) ? 8'hD5 : 8'h55;
                    index     <= index + 11'd1;
                    if (take_word) begin
                        state     <= BODY;
                        index     <= 11'd0;
                        in_data   <= (length != 11'd0) && !sending_pause;
                        body_last <= 1'b0;
                    end
                    if (fetch_first || fetch_next)
                        word_addr <= word_addr + 10'd1;
                    if (take_word)
                        word <= mem_rdata;
                end

                BODY: begin
                    out_byte    <= body_byte;
                    pause_bytes <= {pause_bytes[135:0], 8'h00};
                    word        <= {8'h00, word[31:8]};
                    index     <= index + 11'd1;
                    in_data   <= in_data && (index != data_end);
                    body_last <= (index == body_end);
                    if (fetch_next)
                        word_addr <= word_addr + 10'd1;
                    if (take_word)
                        word <= mem_rdata;
                    if (body_last) begin
                        state <= FCS;
                        index <= 11'd0;
                    end
                end

                // take in the last body byte, then shift the FCS out
                FCS: begin
                    index    <= index + 11'd1;
                    if (index[1:0] == 2'd3) begin
                        state <= GAP;
                        index <= 11'd0;
                        if (!sending_pause) begin
                            read_pos      <= read_pos + advance;
                            header_loaded <= 1'b0;
                        end
                    end
                end

                // eleven gap cycles here and one in idle
                default: begin
                    out_valid <= 1'b0;
                    index     <= index + 11'd1;
                    if (index[3:0] == 4'd10)
                        state <= IDLE;
                end
            endcase

            // Cut a buffer frame short when the crossing goes down. The
            // partner sees a frame without its FCS and drops it.
            if (!link) begin
                read_pos      <= 11'd0;
                header_loaded <= 1'b0;
                header_read   <= 1'b0;
                header_taken  <= 1'b0;
                header_wait   <= 1'b0;
                header_calc   <= 1'b0;
                header_busy   <= 1'b0;
                if (!sending_pause && (state == PREAMBLE || state == BODY || state == FCS)) begin
                    state     <= GAP;
                    index     <= 11'd0;
                    out_valid <= 1'b0;
                end
            end
        end

    wire sent_frame = (state == FCS) && index[1:0] == 2'd3 && !sending_pause && link;
    wire sent_pause = (state == FCS) && index[1:0] == 2'd3 && sending_pause;

    // Toggles and the exported pointer clear only while the core side is
    // down. The clear is registered to keep the handshake off the wide clear
    // net, and it still lands in time because the core side needs several
    // cycles to see the hold drop and come up.
    reg clear;

    always @(posedge clk)
        clear <= clear_ok;

    always @(posedge clk)
        if (clear) begin
            events       <= 2'd0;
            release_bin  <= 11'd0;
            release_gray <= 11'd0;
        end else begin
            events[EVENT_FRAME] <= events[EVENT_FRAME] ^ sent_frame;
            events[EVENT_PAUSE] <= events[EVENT_PAUSE] ^ sent_pause;

            // walk the released pointer one word per cycle
            if (link && release_bin != read_pos) begin
                release_bin  <= release_bin + 11'd1;
                release_gray <= (release_bin + 11'd1) ^ ((release_bin + 11'd1) >> 1);
            end
        end

    // output register, no transmit errors are sent
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            txd_rise    <= 4'd0;
            txd_fall    <= 4'd0;
            tx_ctl_rise <= 1'b0;
            tx_ctl_fall <= 1'b0;
        end else begin
            txd_rise    <= !out_valid ? 4'd0 : fcs_out ? ~crc[3:0] : out_byte[3:0];
            txd_fall    <= !out_valid ? 4'd0 : fcs_out ? ~crc[7:4] : out_byte[7:4];
            tx_ctl_rise <= out_valid;
            tx_ctl_fall <= out_valid;
        end
endmodule
