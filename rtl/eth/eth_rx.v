// RGMII receive and RX buffer writer
module eth_rx (
    input             clk,
    input             rst_n,

    input      [3:0]  rxd_rise,
    input      [3:0]  rxd_fall,
    input             rx_ctl_rise,
    input             rx_ctl_fall,

    // crossing to the core
    input             link_up,
    input             clear_ok,
    input             enable_core,
    input             flow_core,
    input      [47:0] address_core,
    input      [9:0]  high_core,
    input      [9:0]  low_core,
    input      [10:0] release_gray,
    output reg [10:0] commit_gray,
    output reg [5:0]  events,

    // RX buffer write port
    output reg        mem_we,
    output reg [9:0]  mem_waddr,
    output reg [31:0] mem_wdata,

    // PAUSE towards the transmitter
    output reg        xoff,
    output reg        pause_valid,
    output reg [15:0] pause_quanta
);
    localparam EVENT_FRAME = 0;
    localparam EVENT_BAD   = 1;
    localparam EVENT_DROP  = 2;
    localparam EVENT_PAUSE = 3;
    localparam EVENT_START = 4;
    localparam EVENT_END   = 5;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] FRAME  = 2'd1;
    localparam [1:0] SKIP   = 2'd2;
    localparam [1:0] FINISH = 2'd3;

    localparam [47:0] PAUSE_ADDRESS = 48'h0180_C200_0001;
    localparam [31:0] CRC_RESIDUE   = 32'hDEBB_20E3;

    // each binary bit is the parity of the gray bits at and above it
    function [10:0] gray2bin(input [10:0] gray);
        integer i;
        begin
            for (i = 0; i < 11; i = i + 1)
                gray2bin[i] = ^(gray >> i);
        end
    endfunction

    // enables and quasi-static settings
    wire [1:0] enables;

    cdc_sync2 #(.WIDTH(2)) enable_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     ({flow_core, enable_core}),
        .q     (enables)
    );

    wire enabled = enables[0];
    wire flow    = enables[1];

    // Take the settings only while the receiver is disabled, so they are
    // never sampled while the core changes them.
    reg [47:0] address;
    reg [9:0]  high_mark;
    reg [9:0]  low_mark;

    always @(posedge clk)
        if (!enabled) begin
            address   <= address_core;
            high_mark <= high_core;
            low_mark  <= low_core;
        end

    // released pointer from the core
    wire [10:0] release_seen;

    cdc_sync2 #(.WIDTH(11)) release_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (!link_up),
        .d     (release_gray),
        .q     (release_seen)
    );

    // Register the converted pointer and the room test, so neither the
    // gray decode nor the subtraction sits in front of the buffer write.
    reg [10:0] release_bin;
    reg        room;

    // The link state is registered once more to keep the handshake out of
    // the frame logic paths.
    reg link;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            link <= 1'b0;
        else
            link <= link_up;

    // input register
    reg       in_valid;
    reg       in_error;
    reg [7:0] in_byte;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_error <= 1'b0;
            in_byte  <= 8'd0;
        end else begin
            in_valid <= rx_ctl_rise;
            in_error <= rx_ctl_rise ^ rx_ctl_fall;
            in_byte  <= {rxd_fall, rxd_rise};
        end

    // frame state
    reg [1:0]  state;
    reg [10:0] count;
    reg [31:0] crc;
    reg [47:0] recent;
    reg        early_unicast;
    reg        early_broadcast;
    reg        early_pause;
    reg [23:0] partial;
    reg [10:0] frame_start;
    reg [10:0] write_pos;
    reg        decided;
    reg        keep;
    reg        broadcast;
    reg        vlan;
    reg        control;
    reg        pause_opcode;
    reg        error_seen;
    reg        overflow;
    reg        too_long;
    reg [15:0] quanta;
    reg [10:0] commit_bin;
    reg [10:0] fill;
    reg        hit_unicast;
    reg        hit_broadcast;
    reg        hit_pause;
    reg        verdict_bad;
    reg        verdict_deliver;
    reg        verdict_drop;
    reg        verdict_pause;
    reg [10:0] length;

    wire [31:0] crc_next;

    eth_crc crc_byte (
        .crc  (crc),
        .data (in_byte),
        .next (crc_next)
    );

    // Filter the destination on the first six bytes. The first five are
    // compared a byte earlier, to keep the 48-bit compare out of one
    // 125 MHz cycle.
    wire match_unicast   = early_unicast && (recent[7:0] == address[7:0]);
    wire match_broadcast = early_broadcast && (recent[7:0] == 8'hFF);
    wire match_pause     = early_pause && (recent[7:0] == PAUSE_ADDRESS[7:0]);

    // Buffer room, one word kept free and one for the write in flight. The
    // fill is below 1022 when its top bit is clear and bits 9:1 are not all
    // ones, a test written on the bits so that no compare chain follows the
    // subtraction's carry chain. Bit 0 does not change the test.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] fill_now = write_pos - release_bin;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            release_bin <= 11'd0;
            room        <= 1'b0;
        end else begin
            release_bin <= gray2bin(release_seen);
            room        <= !fill_now[10] && (fill_now[9:1] != 9'h1FF);
        end

    wire        storing   = (!decided || keep) && !overflow && !too_long;
    wire [1:0]  lane      = count[1:0];
    wire        last_lane = (lane == 2'd3);
    wire [10:0] end_pos   = write_pos + {10'd0, lane != 2'd0};

    // verdict inputs at the end of a frame
    wire any_hit    = hit_unicast || hit_broadcast || hit_pause;
    wire last_lost  = (lane != 2'd0) && storing && !room;
    wire short      = (count < 11'd64);
    wire fits       = !short && !too_long && !overflow && !last_lost;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state        <= IDLE;
            count        <= 11'd0;
            crc          <= 32'hFFFF_FFFF;
            recent       <= 48'd0;
            early_unicast   <= 1'b0;
            early_broadcast <= 1'b0;
            early_pause     <= 1'b0;
            partial      <= 24'd0;
            frame_start  <= 11'd0;
            write_pos    <= 11'd0;
            decided      <= 1'b0;
            keep         <= 1'b0;
            broadcast    <= 1'b0;
            vlan         <= 1'b0;
            control      <= 1'b0;
            pause_opcode <= 1'b0;
            error_seen   <= 1'b0;
            overflow     <= 1'b0;
            too_long     <= 1'b0;
            quanta       <= 16'd0;
            mem_we       <= 1'b0;
            mem_waddr    <= 10'd0;
            mem_wdata    <= 32'd0;
            pause_valid  <= 1'b0;
            pause_quanta <= 16'd0;

            hit_unicast     <= 1'b0;
            hit_broadcast   <= 1'b0;
            hit_pause       <= 1'b0;
            verdict_bad     <= 1'b0;
            verdict_deliver <= 1'b0;
            verdict_drop    <= 1'b0;
            verdict_pause   <= 1'b0;
            length          <= 11'd0;
        end else begin
            mem_we      <= 1'b0;
            pause_valid <= 1'b0;

            case (state)
                IDLE: begin
                    count        <= 11'd0;
                    crc          <= 32'hFFFF_FFFF;
                    decided      <= 1'b0;
                    keep         <= 1'b0;
                    broadcast    <= 1'b0;
                    vlan         <= 1'b0;
                    control      <= 1'b0;
                    pause_opcode <= 1'b0;
                    error_seen   <= 1'b0;
                    overflow     <= 1'b0;
                    too_long     <= 1'b0;
                    write_pos    <= frame_start + 11'd1;

                    // start at the SFD, skip anything that is not preamble
                    if (in_valid && link && enabled && in_byte == 8'hD5)
                        state <= FRAME;
                    else if (in_valid && in_byte != 8'h55)
                        state <= SKIP;
                end

                FRAME: begin
                    if (in_valid) begin
                        crc        <= crc_next;
                        recent     <= {recent[39:0], in_byte};
                        early_unicast   <= (recent[39:0] == address[47:8]);
                        early_broadcast <= (recent[39:0] == 40'hFF_FFFF_FFFF);
                        early_pause     <= (recent[39:0] == PAUSE_ADDRESS[47:8]);
                        error_seen <= error_seen || in_error;
                        if (count != 11'h7FF)
                            count <= count + 11'd1;

                        // flag the byte past the length limit
                        too_long <= (count >= (vlan ? 11'd1522 : 11'd1518));

                        // compare the destination at the seventh byte, decide at the eighth
                        if (count == 11'd6) begin
                            hit_unicast   <= match_unicast;
                            hit_broadcast <= match_broadcast;
                            hit_pause     <= match_pause;
                        end
                        if (count == 11'd7) begin
                            decided   <= 1'b1;
                            keep      <= any_hit;
                            broadcast <= hit_broadcast;
                        end

                        // type, opcode and quanta are the six bytes before the nineteenth
                        if (count == 11'd18) begin
                            vlan         <= (recent[47:32] == 16'h8100);
                            control      <= (recent[47:32] == 16'h8808);
                            pause_opcode <= (recent[31:16] == 16'h0001);
                            quanta       <= recent[15:0];
                        end

                        // assemble words, little-endian
                        case (lane)
                            2'd0: partial[7:0]   <= in_byte;
                            2'd1: partial[15:8]  <= in_byte;
                            2'd2: partial[23:16] <= in_byte;
                            default: ;
                        endcase

                        if (last_lane) begin
                            mem_waddr <= write_pos[9:0];
                            mem_wdata <= {in_byte, partial};
                            if (storing && room) begin
                                mem_we    <= 1'b1;
                                write_pos <= write_pos + 11'd1;
                            end else if (storing)
                                overflow <= 1'b1;
                        end
                    end else begin
                        // write the last partial word
                        if (lane != 2'd0 && storing) begin
                            if (room) begin
                                mem_we    <= 1'b1;
                                mem_waddr <= write_pos[9:0];
                                mem_wdata <= {8'd0, partial};
                            end else
                                overflow <= 1'b1;
                        end

                        // sort the frame, applied in FINISH
                        verdict_bad     <= (crc != CRC_RESIDUE) || error_seen;
                        verdict_deliver <= keep && !control && fits;
                        verdict_drop    <= keep && !control && !fits;
                        verdict_pause   <= keep && control && pause_opcode && !short &&
                                           count <= 11'd1518;
                        length          <= count - 11'd4;
                        write_pos       <= end_pos;
                        state           <= FINISH;
                    end
                end

                FINISH: begin
                    // write the header and make the frame visible
                    if (!verdict_bad && verdict_deliver) begin
                        mem_we      <= 1'b1;
                        mem_waddr   <= frame_start[9:0];
                        mem_wdata   <= {19'd0, vlan, broadcast, length};
                        frame_start <= write_pos;
                    end

                    if (!verdict_bad && verdict_pause) begin
                        pause_valid  <= 1'b1;
                        pause_quanta <= quanta;
                    end

                    state <= IDLE;
                end

                default:
                    if (!in_valid)
                        state <= IDLE;
            endcase

            // drop everything while the crossing is down
            if (!link) begin
                state       <= SKIP;
                frame_start <= 11'd0;
                write_pos   <= 11'd0;
            end
        end

    wire finish_bad     = (state == FINISH) && verdict_bad;
    wire finish_deliver = (state == FINISH) && !verdict_bad && verdict_deliver;
    wire finish_drop    = (state == FINISH) && !verdict_bad && verdict_drop;
    wire finish_pause   = (state == FINISH) && !verdict_bad && verdict_pause;
    wire frame_started  = (state == FRAME) && in_valid && count == 11'd7 && any_hit;
    wire frame_ended    = (state == FINISH) && keep;

    // Event toggles and the exported pointer have no reset. They clear only
    // while the core side is known to be down, so the core never sees them
    // jump. The clear is registered to keep the handshake off the wide clear
    // net, and it still lands in time because the core side needs several
    // cycles to see the hold drop and come up.
    reg clear;

    always @(posedge clk)
        clear <= clear_ok;

    always @(posedge clk)
        if (clear) begin
            events      <= 6'd0;
            commit_bin  <= 11'd0;
            commit_gray <= 11'd0;
        end else begin
            events[EVENT_FRAME] <= events[EVENT_FRAME] ^ finish_deliver;
            events[EVENT_BAD]   <= events[EVENT_BAD] ^ finish_bad;
            events[EVENT_DROP]  <= events[EVENT_DROP] ^ finish_drop;
            events[EVENT_PAUSE] <= events[EVENT_PAUSE] ^ finish_pause;
            events[EVENT_START] <= events[EVENT_START] ^ frame_started;
            events[EVENT_END]   <= events[EVENT_END] ^ frame_ended;

            // walk the committed pointer one word per cycle
            if (link && commit_bin != frame_start) begin
                commit_bin  <= commit_bin + 11'd1;
                commit_gray <= (commit_bin + 11'd1) ^ ((commit_bin + 11'd1) >> 1);
            end
        end

    // fill and PAUSE request with hysteresis, the comparisons registered
    reg above_high;
    reg below_low;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fill       <= 11'd0;
            above_high <= 1'b0;
            below_low  <= 1'b1;
            xoff       <= 1'b0;
        end else begin
            fill       <= write_pos - release_bin;
            above_high <= (fill > {1'b0, high_mark});
            below_low  <= (fill < {1'b0, low_mark});
            if (!flow || !link)
                xoff <= 1'b0;
            else if (above_high)
                xoff <= 1'b1;
            else if (below_low)
                xoff <= 1'b0;
        end
endmodule
