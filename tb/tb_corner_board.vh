// MAC and trace corner cases

    localparam [23:0] MAC_CTRL         = 24'h40_0000;
    localparam [23:0] MAC_STATUS       = 24'h40_0004;
    localparam [23:0] MAC_ADDR_LO      = 24'h40_0010;
    localparam [23:0] MAC_ADDR_HI      = 24'h40_0014;
    localparam [23:0] MAC_PAUSE_QUANTA = 24'h40_0018;
    localparam [23:0] MAC_WATER_MARK   = 24'h40_001C;
    localparam [23:0] MAC_PHY_CTRL     = 24'h40_0020;
    localparam [23:0] MAC_RX_FRAME     = 24'h40_0030;
    localparam [23:0] MAC_RX_RELEASE   = 24'h40_0034;
    localparam [23:0] MAC_TX_SEND      = 24'h40_0038;
    localparam [23:0] MAC_RX_FRAMES    = 24'h40_0040;
    localparam [23:0] MAC_TX_FRAMES    = 24'h40_0050;
    localparam [23:0] MAC_TX_PAUSE     = 24'h40_0054;
    localparam [23:0] MAC_TX_WINDOW    = 24'h40_4000;

    localparam [47:0] BOARD_STATION = 48'h02_11_22_33_44_55;
    localparam [47:0] BOARD_PARTNER = 48'h02_00_00_00_00_02;

    localparam [23:0] TRACE_CTRL       = 24'h50_0000;
    localparam [23:0] TRACE_STATUS     = 24'h50_0004;
    localparam [23:0] TRACE_RATE       = 24'h50_0020;
    localparam [23:0] TRACE_DEPTH      = 24'h50_0024;
    localparam [23:0] TRACE_FLUSH_TIME = 24'h50_0028;
    localparam [23:0] TRACE_PACKETS    = 24'h50_002C;
    localparam [23:0] TRACE_LOST       = 24'h50_0030;
    localparam [23:0] TRACE_BURSTS     = 24'h50_0034;

    localparam [31:0] TRACE_READOUT = 32'h10;

    localparam [3:0] PACKET_TIME  = 4'd2;
    localparam [3:0] PACKET_EVENT = 4'd3;
    localparam [3:0] PACKET_BUS   = 4'd4;
    localparam [3:0] PACKET_LOSS  = 4'd6;

    localparam [7:0] EVENT_RUN_START = 8'h10;
    localparam [7:0] EVENT_ITERATION = 8'h11;
    localparam [7:0] EVENT_CONVERGED = 8'h12;
    localparam [7:0] EVENT_RUN_END   = 8'h13;

    // ------------------------------------------------------------------
    // Case bookkeeping

    reg [8*32-1:0] board_case;
    integer        board_errors;

    task board_begin(input [8*32-1:0] name);
        begin
            board_case   = name;
            board_errors = 0;
            $display("[tb] %0t corner case %0s", $time, name);
        end
    endtask

    task board_check(input ok, input [8*120-1:0] message);
        begin
            checks = checks + 1;
            if (!ok) begin
                board_errors = board_errors + 1;
                $display("[tb] %0t FAIL %0s: %0s", $time, board_case, message);
            end
        end
    endtask

    task board_end;
        begin
            if (board_errors != 0) begin
                corner_failed = corner_failed + 1;
                $display("[tb] %0t corner case %0s FAILED with %0d errors", $time, board_case, board_errors);
            end else
                $display("[tb] %0t corner case %0s passed", $time, board_case);
        end
    endtask

    // ------------------------------------------------------------------
    // Trace frames from the host stream

    localparam TRACE_WORDS = 1 << 18;

    reg [31:0] trace_words [0:TRACE_WORDS-1];
    integer    trace_count;
    integer    trace_dropped;
    integer    trace_bursts_seen;
    integer    trace_last_burst;
    integer    trace_burst_gaps;

    initial begin
        trace_count       = 0;
        trace_dropped     = 0;
        trace_bursts_seen = 0;
        trace_last_burst  = -1;
        trace_burst_gaps  = 0;
    end

    // Store one frame whose first byte has been taken, 512 bytes for a
    // burst (0x13) and 8 for a marker (0x62), most significant byte first.
    task take_trace_frame(input [7:0] first);
        reg [7:0]  value;
        reg [31:0] word;
        reg [31:0] header;
        integer    length;
        integer    start;
        integer    keep;
        integer    i;
        begin
            length = (first == 8'h13) ? 512 : 8;
            start = trace_count;
            keep = (trace_count + length / 4 <= TRACE_WORDS);
            word = {24'd0, first};
            for (i = 1; i < length; i = i + 1) begin
                receive_byte(value);
                word = {word[23:0], value};
                if (i % 4 == 3 && keep) begin
                    trace_words[trace_count] = word;
                    trace_count = trace_count + 1;
                end
            end
            if (!keep)
                trace_dropped = trace_dropped + 1;

            // follow the burst numbers of the packer, leaving out marker bursts
            if (keep && first == 8'h13) begin
                header = trace_words[start];
                if (!(header[23:16] == 8'd4 && trace_words[start + 3][31:28] == PACKET_LOSS
                      && trace_words[start + 3][23:16] == 8'd2)) begin
                    if (trace_last_burst >= 0 && header[15:0] != trace_last_burst[15:0] + 16'd1)
                        trace_burst_gaps = trace_burst_gaps + 1;
                    trace_last_burst  = header[15:0];
                    trace_bursts_seen = trace_bursts_seen + 1;
                end
            end
        end
    endtask

    // Take trace frames while no response is due, until the port has been
    // quiet for the given number of USB cycles.
    task trace_drain(input integer quiet);
        reg [7:0] value;
        integer   idle;
        begin
            idle = 0;
            while (idle < quiet) begin
                if (usb.host_has_byte(0)) begin
                    receive_byte(value);
                    if (value == 8'h13 || value == 8'h62)
                        take_trace_frame(value);
                    else
                        board_check(1'b0, "byte outside any frame while no response was due");
                    idle = 0;
                end else begin
                    @(posedge usb_clk);
                    idle = idle + 1;
                end
            end
        end
    endtask

    // Stop capture with the readout on and take every burst committed so
    // far, with any loss still pending written out first.
    task trace_settle(output reg done);
        reg [31:0] bursts;
        reg [31:0] status_value;
        integer    polls;
        begin
            put_word(TRACE_CTRL, TRACE_READOUT, ST_OK);
            done = 1'b0;
            polls = 0;
            while (!done && polls < 400) begin
                trace_drain(300);
                get_word(TRACE_BURSTS, bursts, ST_OK);
                get_word(TRACE_STATUS, status_value, ST_OK);
                done = status_value[4] && !status_value[2]
                       && (bursts == 0 ? trace_last_burst < 0 : trace_last_burst == (bursts - 1) % 65536);
                polls = polls + 1;
            end
            $display("[tb] %0t %0s: trace settled after %0d polls, %0d bursts committed, %0d taken, %0d words",
                     $time, board_case, polls, bursts, trace_bursts_seen, trace_count);
            board_check(done, "trace readout did not settle (memory not ready, loss pending or bursts missing)");
            board_check(trace_dropped == 0 && trace_burst_gaps == 0,
                        "trace frames dropped by the testbench or burst numbers skipped");
        end
    endtask

    // Packets of the frames from a word index on, TIME packets folded into
    // the full capture times.
    localparam PACKET_SLOTS = 1 << 16;

    reg [3:0]  packet_type   [0:PACKET_SLOTS-1];
    reg [7:0]  packet_info   [0:PACKET_SLOTS-1];
    reg [63:0] packet_time   [0:PACKET_SLOTS-1];
    reg [31:0] packet_first  [0:PACKET_SLOTS-1];
    reg [31:0] packet_second [0:PACKET_SLOTS-1];
    integer    packet_count;

    task trace_parse(input integer from);
        reg [31:0] header;
        reg [47:0] reference;
        integer    index;
        integer    used;
        integer    word;
        integer    length;
        integer    expected;
        integer    bad;
        integer    padding;
        begin
            packet_count = 0;
            bad = 0;
            padding = 0;
            index = from;
            while (index < trace_count) begin
                header = trace_words[index];
                if (header[31:24] == 8'h62) begin
                    // take the LOSS packet of a marker frame
                    if (packet_count < PACKET_SLOTS) begin
                        packet_type[packet_count]   = PACKET_LOSS;
                        packet_info[packet_count]   = header[23:16];
                        packet_time[packet_count]   = {48'd0, header[15:0]};
                        packet_first[packet_count]  = trace_words[index + 1];
                        packet_second[packet_count] = 32'd0;
                    end
                    packet_count = packet_count + 1;
                    index = index + 2;
                end else begin
                    used = header[23:16] + 1;
                    reference = {trace_words[index + 1], trace_words[index + 2][31:16]};
                    if (header[31:24] != 8'h13 || used < 3)
                        bad = bad + 1;
                    word = 3;
                    while (word < used) begin
                        header = trace_words[index + word];
                        length = header[27:24];
                        case (header[31:28])
                            4'd2, 4'd4, 4'd5: expected = 3;
                            4'd3, 4'd6, 4'd7: expected = 2;
                            default:          expected = 0;
                        endcase
                        if (length != expected || word + length > used) begin
                            bad = bad + 1;
                            word = used;
                        end else begin
                            if (header[31:28] == PACKET_TIME)
                                reference = {trace_words[index + word + 1], trace_words[index + word + 2][31:16]};
                            else begin
                                if (packet_count < PACKET_SLOTS) begin
                                    packet_type[packet_count]   = header[31:28];
                                    packet_info[packet_count]   = header[23:16];
                                    packet_time[packet_count]   = {reference, header[15:0]};
                                    packet_first[packet_count]  = trace_words[index + word + 1];
                                    packet_second[packet_count] = length == 3 ? trace_words[index + word + 2] : 32'd0;
                                end
                                packet_count = packet_count + 1;
                            end
                            word = word + length;
                        end
                    end
                    for (word = used; word < 128; word = word + 1)
                        if (trace_words[index + word] != 32'd0)
                            padding = padding + 1;
                    index = index + 128;
                end
            end
            $display("[tb] %0t %0s: %0d trace words parsed into %0d packets", $time, board_case,
                     trace_count - from, packet_count);
            board_check(bad == 0, "trace burst with a bad header, packet type or length");
            board_check(padding == 0, "nonzero padding after the used words of a burst");
            board_check(packet_count <= PACKET_SLOTS, "more trace packets than the testbench keeps");
        end
    endtask

    // ------------------------------------------------------------------
    // Frames that the PHY receives from the MAC

    localparam PHY_SLOTS = 256;

    realtime phy_frame_start  [0:PHY_SLOTS-1];
    reg      phy_frame_pause  [0:PHY_SLOTS-1];
    reg      phy_frame_good   [0:PHY_SLOTS-1];
    integer  phy_frame_length [0:PHY_SLOTS-1];
    integer  phy_frame_quanta [0:PHY_SLOTS-1];
    integer  phy_frame_count;

    initial phy_frame_count = 0;

    always @(phy.frame_done) begin
        if (phy_frame_count < PHY_SLOTS) begin
            phy_frame_start[phy_frame_count]  = phy.received_start_time;
            phy_frame_pause[phy_frame_count]  = phy.received_is_pause;
            phy_frame_good[phy_frame_count]   = phy.received_good;
            phy_frame_length[phy_frame_count] = phy.received_length;
            phy_frame_quanta[phy_frame_count] = phy.received_quanta;
        end
        phy_frame_count = phy_frame_count + 1;
    end

    // PAUSE frames with quanta among the frames from a given index on
    function integer phy_pauses(input integer from, input integer nonzero);
        integer k;
        begin
            phy_pauses = 0;
            for (k = from; k < phy_frame_count && k < PHY_SLOTS; k = k + 1)
                if (phy_frame_pause[k] && (nonzero == 0 || phy_frame_quanta[k] != 0))
                    phy_pauses = phy_pauses + 1;
        end
    endfunction

    // ------------------------------------------------------------------
    // Register-bus transfers that the bus source of the trace can capture

    localparam TRANSFER_SLOTS = 1 << 15;

    reg [23:0] transfer_address [0:TRANSFER_SLOTS-1];
    reg [31:0] transfer_data    [0:TRANSFER_SLOTS-1];
    reg [3:0]  transfer_info    [0:TRANSFER_SLOTS-1];
    reg [63:0] transfer_cycle   [0:TRANSFER_SLOTS-1];
    integer    transfer_count;
    reg        transfer_watch;
    reg        transfer_recording;

    initial begin
        transfer_count     = 0;
        transfer_watch     = 1'b0;
        transfer_recording = 1'b0;
    end

    wire [23:0] board_bus_address = {`DUT_BUS_ADDR, 2'b00};

    // Record from the trace CTRL write that enables capture of the bus
    // source to the one that ends it. The trace window itself is never
    // captured.
    always @(posedge `DUT_CORE_CLK)
        if (`DUT_BUS_VALID && `DUT_BUS_READY) begin
            if (`DUT_BUS_WRITE && board_bus_address == TRACE_CTRL)
                transfer_recording = transfer_watch && `DUT_BUS_WDATA[0] && `DUT_BUS_WDATA[2];
            else if (transfer_recording && board_bus_address[23:12] != 12'h500) begin
                if (transfer_count < TRANSFER_SLOTS) begin
                    transfer_address[transfer_count] = board_bus_address;
                    transfer_data[transfer_count]    = `DUT_BUS_WRITE ? `DUT_BUS_WDATA : `DUT_BUS_RDATA;
                    transfer_info[transfer_count]    = {`DUT_BUS_MASTER, `DUT_BUS_WRITE, `DUT_BUS_ERROR};
                    transfer_cycle[transfer_count]   = core_cycle;
                end
                transfer_count = transfer_count + 1;
            end
        end

    // ------------------------------------------------------------------
    // Solver event strobes at the trace unit's input

    integer event_strobes;
    integer event_run_end_strobes;

    initial begin
        event_strobes         = 0;
        event_run_end_strobes = 0;
    end

    always @(posedge `DUT_CORE_CLK)
        if (`DUT_EVENT_VALID) begin
            event_strobes = event_strobes + 1;
            if (`DUT_EVENT_CODE == EVENT_RUN_END)
                event_run_end_strobes = event_run_end_strobes + 1;
        end

    // ------------------------------------------------------------------
    // One PAUSE per change of XOFF, repeated at half its quanta

    // Fill phy.frame with a 60-byte frame of the partner.
    task partner_frame(input [47:0] destination, input integer number);
        integer i;
        begin
            for (i = 0; i < 6; i = i + 1) begin
                phy.frame[i]     = destination[47 - 8 * i -: 8];
                phy.frame[6 + i] = BOARD_PARTNER[47 - 8 * i -: 8];
            end
            phy.frame[12] = 8'h88;
            phy.frame[13] = 8'hB5;
            for (i = 14; i < 60; i = i + 1)
                phy.frame[i] = number * 8'd29 + i;
        end
    endtask

    // Send eight frames of 46 payload bytes to the station, 12 bytes apart.
    task partner_burst;
        integer number;
        begin
            for (number = 0; number < 8; number = number + 1) begin
                partner_frame(BOARD_STATION, number);
                phy.send_frame(60, 1'b0, -1, 12);
            end
        end
    endtask

    task board_pause_once;
        reg [31:0] value;
        reg [31:0] word;
        integer    polls;
        integer    k;
        integer    byte_index;
        integer    first_pause;
        integer    previous;
        integer    taken;
        integer    frames_before;
        realtime   pause_end;
        realtime   first_time;
        realtime   spacing;
        begin
            board_begin("board_pause_once");

            // release the PHY and wait for both crossings
            put_word(MAC_PHY_CTRL, 32'd0, ST_OK);
            polls = 0;
            value = 0;
            while (value[1:0] != 2'b11 && polls < 200) begin
                usb_cycles(60);
                get_word(MAC_STATUS, value, ST_OK);
                polls = polls + 1;
            end
            $display("[tb] %0t %0s: MAC STATUS %02x after %0d polls", $time, board_case, value, polls);
            board_check(value[1:0] == 2'b11, "RX_UP and TX_UP never both set");

            put_word(MAC_ADDR_LO, BOARD_STATION[31:0], ST_OK);
            put_word(MAC_ADDR_HI, {16'd0, BOARD_STATION[47:32]}, ST_OK);
            put_word(MAC_CTRL, 32'h3, ST_OK);

            // hold a 66-byte frame behind a PAUSE of 100 quanta from the partner
            frames_before = phy_frame_count;
            phy.build_pause(BOARD_PARTNER, 16'd100);
            phy.send_frame(60, 1'b0, -1, 12);
            pause_end = phy.fcs_end_time + 100 * 512000.0;
            for (k = 0; k < 17; k = k + 1) begin
                for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                    if (4 * k + byte_index < 6)
                        word[8 * byte_index +: 8] = BOARD_PARTNER[47 - 8 * (4 * k + byte_index) -: 8];
                    else if (4 * k + byte_index < 12)
                        word[8 * byte_index +: 8] = BOARD_STATION[47 - 8 * (4 * k + byte_index - 6) -: 8];
                    else
                        word[8 * byte_index +: 8] = 4 * k + byte_index;
                end
                put_word(MAC_TX_WINDOW + 4 * k, word, ST_OK);
            end
            put_word(MAC_TX_SEND, 32'd66, ST_OK);
            $display("[tb] %0t %0s: 66-byte frame queued, pause ends at %0t", $time, board_case, pause_end);

            polls = 0;
            while (phy_frame_count == frames_before && polls < 2000) begin
                usb_cycles(60);
                polls = polls + 1;
            end
            board_check(phy_frame_count == frames_before + 1 && !phy_frame_pause[frames_before]
                        && phy_frame_length[frames_before] == 70, "the queued frame did not reach the PHY alone");
            if (phy_frame_count > frames_before) begin
                $display("[tb] %0t %0s: frame left %0.3f us after the pause time", $time, board_case,
                         (phy_frame_start[frames_before] - pause_end) / 1.0e6);
                board_check(phy_frame_start[frames_before] >= pause_end, "frame started inside the received pause");
                board_check(phy_frame_start[frames_before] < pause_end + 1.0e6,
                            "frame started more than 1 us after the received pause");
            end

            // turn on flow control with marks of 40 and 10 words and 200 quanta
            put_word(MAC_CTRL, 32'h0, ST_OK);
            put_word(MAC_WATER_MARK, {6'd0, 10'd10, 6'd0, 10'd40}, ST_OK);
            put_word(MAC_PAUSE_QUANTA, 32'd200, ST_OK);
            put_word(MAC_CTRL, 32'h7, ST_OK);
            first_pause = phy_frame_count;
            fork
                partner_burst;
            join_none

            // wait for the PAUSE of XOFF, which comes with the third frame
            polls = 0;
            while (phy_pauses(first_pause, 1) == 0 && polls < 1000) begin
                usb_cycles(30);
                polls = polls + 1;
            end
            board_check(phy_pauses(first_pause, 1) != 0, "no PAUSE frame after the fill passed the high-water mark");
            while (first_pause < phy_frame_count && !phy_frame_pause[first_pause])
                first_pause = first_pause + 1;
            first_time = phy_frame_start[first_pause];

            // expect one PAUSE for the change of XOFF
            usb_cycles(1200);
            get_word(MAC_STATUS, value, ST_OK);
            get_word(MAC_TX_PAUSE, word, ST_OK);
            $display("[tb] %0t %0s: %0d PAUSE frames within %0.1f us of XOFF, TX_PAUSE %0d, XOFF %0d",
                     $time, board_case, phy_pauses(first_pause, 0), ($realtime - first_time) / 1.0e6,
                     word, value[4]);
            board_check(value[4], "XOFF not set while the frames wait");
            board_check(phy_pauses(first_pause, 0) == 1, "more than one PAUSE frame for one change of XOFF");
            board_check(word == 32'd1, "TX_PAUSE is not 1 after one change of XOFF");

            // expect one repeat when half of the 200 quanta have run out
            while ($realtime < first_time + 100 * 512000.0 + 14.0e6)
                usb_cycles(60);
            get_word(MAC_STATUS, value, ST_OK);
            get_word(MAC_TX_PAUSE, word, ST_OK);
            $display("[tb] %0t %0s: %0d PAUSE frames %0.1f us after XOFF, TX_PAUSE %0d, XOFF %0d",
                     $time, board_case, phy_pauses(first_pause, 0), ($realtime - first_time) / 1.0e6,
                     word, value[4]);
            board_check(value[4], "XOFF cleared before the repeat");
            board_check(phy_pauses(first_pause, 0) == 2 && word == 32'd2,
                        "not exactly one repeat of the PAUSE at half its quanta");

            // release every frame, so XOFF clears
            taken = 0;
            polls = 0;
            while (taken < 8 && polls < 3000) begin
                get_word(MAC_RX_FRAME, value, ST_OK);
                if (value[31]) begin
                    board_check(value[10:0] == 11'd60, "received frame with a wrong LENGTH");
                    put_word(MAC_RX_RELEASE, 32'd0, ST_OK);
                    taken = taken + 1;
                end else
                    usb_cycles(30);
                polls = polls + 1;
            end
            usb_cycles(1200);
            get_word(MAC_STATUS, value, ST_OK);
            get_word(MAC_TX_PAUSE, word, ST_OK);
            $display("[tb] %0t %0s: %0d frames released, %0d PAUSE frames in all, TX_PAUSE %0d, XOFF %0d",
                     $time, board_case, taken, phy_pauses(first_pause, 0), word, value[4]);
            board_check(taken == 8, "not every frame of the partner was received");
            board_check(!value[4], "XOFF still set with the buffer empty");
            board_check(word == phy_pauses(first_pause, 0), "TX_PAUSE differs from the PAUSE frames on the wire");
            get_word(MAC_RX_FRAMES, word, ST_OK);
            board_check(word == 32'd8, "RX_FRAMES is not 8");
            get_word(MAC_TX_FRAMES, word, ST_OK);
            board_check(word == 32'd1, "TX_FRAMES is not 1");

            // PAUSE frames alternate between XOFF set and clear, and a
            // repeat while XOFF stays set waits for half of the quanta. The
            // transmitter counts whole quanta from a free-running prescaler,
            // so the repeat may come up to one quantum early.
            previous = -1;
            for (k = first_pause; k < phy_frame_count && k < PHY_SLOTS; k = k + 1)
                if (phy_frame_pause[k]) begin
                    $display("[tb] %0s: PAUSE of %0d quanta at %0.3f us after XOFF", board_case,
                             phy_frame_quanta[k], (phy_frame_start[k] - first_time) / 1.0e6);
                    board_check(phy_frame_good[k] && phy_frame_length[k] == 64, "bad PAUSE frame");
                    board_check(phy_frame_quanta[k] == 0 || phy_frame_quanta[k] == 200,
                                "PAUSE with quanta other than 0 and PAUSE_QUANTA");
                    if (previous >= 0 && phy_frame_quanta[k] == phy_frame_quanta[previous]) begin
                        spacing = phy_frame_start[k] - phy_frame_start[previous];
                        board_check(phy_frame_quanta[k] != 0, "two PAUSE frames of quanta 0 in a row");
                        if (phy_frame_quanta[k] != 0 && spacing < 99 * 512000.0)
                            $display("[tb] %0s: PAUSE of %0d quanta %0.3f us after the one before", board_case,
                                     phy_frame_quanta[k], spacing / 1.0e6);
                        board_check(phy_frame_quanta[k] == 0 || spacing >= 99 * 512000.0,
                                    "PAUSE sent again before half of its quanta had run out");
                    end
                    previous = k;
                end
            board_check(previous >= 0 && phy_frame_quanta[previous] == 0, "last PAUSE does not carry quanta 0");
            board_end;
        end
    endtask

    // ------------------------------------------------------------------
    // A LOSS marker counts only packets older than the next one

    // step a 32-bit linear congruential generator
    function [31:0] board_random(input [31:0] state);
        board_random = state * 32'd1664525 + 32'd1013904223;
    endfunction

    task board_loss_order;
        reg [31:0] seed;
        reg [31:0] value;
        reg [31:0] packets_before;
        reg [31:0] lost_before;
        reg [31:0] packets_after;
        reg [31:0] lost_after;
        reg [7:0]  status;
        reg        settled;
        reg        have_offset;
        reg [63:0] offset;
        integer    step;
        integer    reads;
        integer    writes;
        integer    from;
        integer    p;
        integer    k;
        integer    matched;
        integer    pending;
        integer    pending_markers;
        integer    missing;
        integer    bus_packets;
        integer    loss_total;
        integer    misplaced;
        integer    unmatched;
        integer    foreign;
        integer    found;
        integer    held;
        begin
            board_begin("board_loss_order");
            trace_settle(settled);
            put_word(TRACE_RATE, 32'd60, ST_OK);
            put_word(TRACE_DEPTH, 32'd1, ST_OK);
            put_word(TRACE_FLUSH_TIME, 32'd100, ST_OK);
            get_word(TRACE_PACKETS, packets_before, ST_OK);
            get_word(TRACE_LOST, lost_before, ST_OK);
            from = trace_count;
            transfer_count = 0;
            transfer_watch = 1'b1;
            put_word(TRACE_CTRL, 32'h15, ST_OK);

            // write SCRATCH at random spacing and now and then read 64 to
            // 256 words of the TX window at the bus rate, from a fixed seed
            seed = 32'h2BD1_E995;
            reads = 0;
            writes = 0;
            for (step = 0; step < 160; step = step + 1) begin
                seed = board_random(seed);
                if (seed[31:29] == 3'd0 || step % 24 == 23) begin
                    get_words(MAC_TX_WINDOW, 64 + seed[23:16] % 193, status);
                    reads = reads + 1;
                end else begin
                    put_word(SCRATCH, 32'h5C00_0000 | step, ST_OK);
                    usb_cycles(seed[15:8] % 97);
                    writes = writes + 1;
                end
            end
            usb_cycles(400);
            transfer_watch = 1'b0;
            $display("[tb] %0t %0s: %0d SCRATCH writes and %0d window reads, %0d transfers", $time, board_case,
                     writes, reads, transfer_count);

            trace_settle(settled);
            get_word(TRACE_PACKETS, packets_after, ST_OK);
            get_word(TRACE_LOST, lost_after, ST_OK);
            trace_parse(from);
            board_check(transfer_count <= TRANSFER_SLOTS, "more transfers than the testbench keeps");

            // Place every BUS packet on its transfer. The transfers skipped
            // since the previous one must equal the LOSS counts between them.
            have_offset = 1'b0;
            offset = 64'd0;
            matched = -1;
            pending = 0;
            pending_markers = 0;
            bus_packets = 0;
            loss_total = 0;
            misplaced = 0;
            unmatched = 0;
            foreign = 0;
            held = 0;
            for (p = 0; p < packet_count && p < PACKET_SLOTS; p = p + 1) begin
                // count BUS packets with a marker on each side, held while the source lost more
                if (p > 0 && p + 1 < packet_count && packet_type[p] == PACKET_BUS
                        && packet_type[p - 1] == PACKET_LOSS && packet_type[p + 1] == PACKET_LOSS)
                    held = held + 1;
                if (packet_type[p] == PACKET_LOSS && packet_info[p] == 8'd1) begin
                    pending = pending + packet_first[p];
                    pending_markers = pending_markers + 1;
                    loss_total = loss_total + packet_first[p];
                end else if (packet_type[p] == PACKET_BUS) begin
                    bus_packets = bus_packets + 1;
                    found = 0;
                    k = matched + 1;
                    while (!found && k < transfer_count && k < TRANSFER_SLOTS) begin
                        if (transfer_address[k] == packet_first[p][23:0] && transfer_data[k] == packet_second[p]
                                && transfer_info[k] == packet_info[p][7:4]
                                && (!have_offset || transfer_cycle[k] + offset == packet_time[p]))
                            found = 1;
                        else
                            k = k + 1;
                    end
                    if (!found) begin
                        if (unmatched < 3)
                            $display("[tb] %0s: BUS %06x %08x at %0d matches no later transfer", board_case,
                                     packet_first[p][23:0], packet_second[p], packet_time[p]);
                        unmatched = unmatched + 1;
                    end else begin
                        if (!have_offset) begin
                            offset = packet_time[p] - transfer_cycle[k];
                            have_offset = 1'b1;
                            $display("[tb] %0s: capture time is the testbench core cycle plus %0d", board_case,
                                     offset);
                        end
                        missing = k - matched - 1;
                        if (missing != pending) begin
                            if (misplaced < 4)
                                $display("[tb] %0s: %0d LOSS markers counting %0d ahead of BUS %06x at %0d, but %0d transfers were lost before it",
                                         board_case, pending_markers, pending, packet_first[p][23:0],
                                         packet_time[p], missing);
                            misplaced = misplaced + 1;
                        end
                        matched = k;
                    end
                    pending = 0;
                    pending_markers = 0;
                end else
                    foreign = foreign + 1;
            end
            missing = transfer_count - matched - 1;
            $display("[tb] %0t %0s: %0d BUS packets, LOSS counts %0d, %0d packets between two markers, %0d markers misplaced, %0d packets unmatched",
                     $time, board_case, bus_packets, loss_total, held, misplaced, unmatched);
            board_check(settled, "trace did not settle");
            board_check(loss_total > 0 && bus_packets > 0, "no packet stored or no packet lost");
            board_check(held > 0, "no packet was held between two markers");
            board_check(foreign == 0, "packet of a source that was not enabled");
            board_check(unmatched == 0, "BUS packet that is no transfer, or out of order");
            board_check(misplaced == 0, "LOSS count includes a packet lost behind the held one, or misses one");
            board_check(missing == pending, "LOSS counts after the last BUS packet differ from the transfers lost");
            board_check(bus_packets + loss_total == transfer_count, "PACKETS plus LOST differ from the transfers");
            board_check(packets_after - packets_before == bus_packets && lost_after - lost_before == loss_total,
                        "PACKETS or LOST differ from the frames");
            board_end;
        end
    endtask

    // ------------------------------------------------------------------
    // RUN_END closes every run in the trace

    task board_run_end;
        reg [31:0] step_status;
        reg [31:0] start_status;
        reg [31:0] expected_status;
        reg [31:0] value;
        reg        settled;
        reg        in_run;
        reg        ended;
        integer    from;
        integer    strobes_before;
        integer    run_end_before;
        integer    p;
        integer    runs;
        integer    iterations;
        integer    losses;
        begin
            board_begin("board_run_end");
            trace_settle(settled);
            put_word(TRACE_RATE, 32'd205, ST_OK);
            put_word(TRACE_DEPTH, 32'd8, ST_OK);
            put_word(TRACE_FLUSH_TIME, 32'd4096, ST_OK);
            from = trace_count;
            strobes_before = event_strobes;
            run_end_before = event_run_end_strobes;
            put_word(TRACE_CTRL, 32'h13, ST_OK);
            reload_case;

            // take a STEP, then a START that runs until it converges
            step_once(step_status);
            put_word(MAX_ITER_REG, 32'd40, ST_OK);
            put_word(CTRL, CTRL_START, ST_OK);
            wait_idle(start_status);
            $display("[tb] %0t %0s: STEP ended with STATUS %08x, START with %08x", $time, board_case,
                     step_status, start_status);

            trace_settle(settled);
            trace_parse(from);
            $display("[tb] %0t %0s: the solver gave %0d events, %0d of them RUN_END", $time, board_case,
                     event_strobes - strobes_before, event_run_end_strobes - run_end_before);

            runs = 0;
            in_run = 1'b0;
            ended = 1'b0;
            iterations = 0;
            losses = 0;
            for (p = 0; p <= packet_count && p < PACKET_SLOTS; p = p + 1) begin
                // close a run at the next RUN_START or at the end
                if (in_run && (p == packet_count
                               || (packet_type[p] == PACKET_EVENT && packet_info[p] == EVENT_RUN_START))) begin
                    expected_status = runs == 1 ? step_status : start_status;
                    $display("[tb] %0s: run %0d with %0d iteration events, RUN_END %0s", board_case, runs,
                             iterations, ended ? "seen" : "missing");
                    board_check(ended, "run without a RUN_END event");
                    board_check(iterations == expected_status[31:16],
                                "iteration events differ from the iterations in STATUS");
                    in_run = 1'b0;
                end
                if (p < packet_count) begin
                    if (packet_type[p] == PACKET_LOSS) begin
                        $display("[tb] %0s: LOSS of origin %0d counting %0d at %0d", board_case, packet_info[p],
                                 packet_first[p], packet_time[p]);
                        losses = losses + 1;
                    end else if (packet_type[p] == PACKET_EVENT) begin
                        $display("[tb] %0s: event %02x data %08x at %0d", board_case, packet_info[p],
                                 packet_first[p], packet_time[p]);
                        if (packet_info[p] == EVENT_RUN_START) begin
                            runs = runs + 1;
                            in_run = 1'b1;
                            ended = 1'b0;
                            iterations = 0;
                        end else if (packet_info[p] == EVENT_ITERATION || packet_info[p] == EVENT_CONVERGED) begin
                            board_check(in_run && !ended, "iteration event outside a run");
                            iterations = iterations + 1;
                        end else if (packet_info[p] == EVENT_RUN_END) begin
                            expected_status = runs == 1 ? step_status : start_status;
                            board_check(in_run && !ended, "RUN_END outside a run or twice");
                            board_check(packet_first[p] == expected_status, "RUN_END data is not the STATUS word");
                            ended = 1'b1;
                        end
                    end
                end
            end
            board_check(settled, "trace did not settle");
            board_check(runs == 2, "not two RUN_START events for a STEP and a START");
            board_check(losses == 0, "events lost");
            board_check(start_status[BIT_CONVERGED] || start_status[BIT_ITER_LIMIT], "START did not end normally");
            board_end;
        end
    endtask

    // ------------------------------------------------------------------

    task run_corner_board(input integer mask);
        begin
            if ((mask >> 3) != 0)
                $fatal(1, "board corner mask %02x selects a case that is not built", mask);
            if (mask[0])
                board_pause_once;
            if (mask[1])
                board_loss_order;
            if (mask[2])
                board_run_end;
        end
    endtask
