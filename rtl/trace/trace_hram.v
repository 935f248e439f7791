// HyperRAM ring controller
module trace_hram #(
    parameter [15:0] CONFIG0        = 16'h8FFF,
    parameter [47:0] CONFIG0_CA     = 48'h6000_0100_0000,
    parameter        LATENCY_CLOCKS = 7,
    parameter        RESET_CYCLES   = 256,
    parameter        WAKE_CYCLES    = 16384,
    parameter        RECOVERY       = 4,
    parameter        RING_LOG2      = 14
) (
    input             clk,
    input             rst_n,

    input             readout_enable,
    output reg        mem_ready,

    // write FIFO, read end
    input             wf_up,
    input             wf_avail,
    output            wf_en,
    output     [6:0]  wf_word,
    input      [31:0] wf_data,
    output            wf_release,
    input             wf_loss,
    output            wf_loss_clear,

    // read FIFO, write end
    input             rf_up,
    input             rf_room,
    output reg        rf_en,
    output reg [7:0]  rf_word,
    output reg [16:0] rf_data,
    output            rf_commit,

    // pins, rising and falling halves
    output reg        ck_enable,
    output reg        ck_disable,
    output            cs_n,
    output reg        mem_rst_n,
    output reg [7:0]  dq_rise,
    output reg [7:0]  dq_fall,
    output reg        dq_oe,
    input      [7:0]  dq_in_rise,
    input      [7:0]  dq_in_fall,
    output            rwds_rise,
    output            rwds_fall,
    output reg        rwds_oe,
    input             rwds_in_rise,
    input             rwds_in_fall
);
    localparam integer DATA_START = 3 + LATENCY_CLOCKS;
    localparam integer WRITE_END  = DATA_START + 256;
    localparam integer READ_CK    = DATA_START + 256;
    localparam integer READ_END   = READ_CK + 8;

    localparam [3:0] E_RESET   = 4'd0;
    localparam [3:0] E_WAKE    = 4'd1;
    localparam [3:0] E_CONFIG  = 4'd2;
    localparam [3:0] E_IDLE    = 4'd3;
    localparam [3:0] E_WRITE   = 4'd4;
    localparam [3:0] E_READ    = 4'd5;
    localparam [3:0] E_MARK    = 4'd6;
    localparam [3:0] E_RECOVER = 4'd7;

    localparam [7:0] ORIGIN_WRITE_CROSSING = 8'd2;
    localparam [7:0] ORIGIN_RING           = 8'd3;

    localparam [RING_LOG2:0] RING_FULL = 1 << RING_LOG2;

    reg [3:0]  engine;
    reg [14:0] timer;
    reg [8:0]  step;
    reg        last_write;
    reg        marker_burst;

    // ring
    reg [RING_LOG2-1:0] wp;
    reg [RING_LOG2-1:0] rp;
    reg [RING_LOG2:0]   count;
    reg                 head_loss;
    reg [23:0]          head_lost;
    reg [RING_LOG2-1:0] slot;

    // command-address word
    wire [21:0] word_addr = {slot, 8'd0};
    wire        reading   = (engine == E_READ);
    wire [47:0] ca_memory = {reading, 1'b0, 1'b1, 10'd0, word_addr[21:3], 13'd0, word_addr[2:0]};
    wire [47:0] ca        = (engine == E_CONFIG) ? CONFIG0_CA : ca_memory;

    // logical pin state, one cycle ahead of the pins
    reg        pin_cs;
    reg        pin_cs_late;
    reg        pin_ck;
    reg        pin_drive;
    reg        pin_strobe;

    assign cs_n      = !(pin_cs || pin_cs_late);
    assign rwds_rise = 1'b0;
    assign rwds_fall = 1'b0;

    // Write burst data, one FIFO word every two clocks. Each word is read
    // two clocks ahead and registered, because the block RAM output is slow.
    wire       data_odd    = step[0] ^ DATA_START[0];
    wire [7:0] fetch_index = step[7:0] + 8'd2 - DATA_START[7:0];
    wire [7:0] load_index  = step[7:0] + 8'd1 - DATA_START[7:0];
    wire       in_data     = step >= DATA_START[8:0] && step < WRITE_END[8:0];
    wire       fetch       = (engine == E_WRITE) && !marker_burst
                             && step >= DATA_START[8:0] - 9'd2 && step < WRITE_END[8:0] - 9'd2
                             && !fetch_index[0];
    wire       load        = (engine == E_WRITE)
                             && step >= DATA_START[8:0] - 9'd1 && step < WRITE_END[8:0] - 9'd1
                             && !load_index[0];

    assign wf_en   = fetch;
    assign wf_word = fetch_index[7:1];

    reg  [7:0]  used_last;
    reg  [31:0] word_q;

    wire [6:0] word_index = load_index[7:1];

    reg [31:0] marker_word;

    always @(*)
        case (word_index)
            7'd0:    marker_word = {4'd1, 4'd3, 8'd4, 16'd0};
            7'd3:    marker_word = {4'd6, 4'd2, ORIGIN_WRITE_CROSSING, 16'd0};
            default: marker_word = 32'd0;
        endcase

    // words past the used length go out as zeros, decided one word ahead
    reg         tail_zero;

    // Gate the block RAM data in the last logic level, because its clock to
    // output takes most of the cycle. The kept select terms stop synthesis
    // from folding the word index into the data path, which took two levels.
    (* keep *) wire        pass_data = !marker_burst && !tail_zero;
    (* keep *) wire [31:0] mark_bits = marker_burst ? marker_word : 32'd0;
    wire [31:0] out_word  = (wf_data & {32{pass_data}}) | mark_bits;

    // read capture, framed by the strobe samples
    reg        prev_fall_rwds;
    reg  [7:0] prev_fall_dq;
    reg  [1:0] frame_mode;
    reg  [8:0] got;
    reg        read_error;

    localparam [1:0] FRAME_NONE    = 2'd0;
    localparam [1:0] FRAME_ALIGNED = 2'd1;
    localparam [1:0] FRAME_SHIFTED = 2'd2;

    wire capture_window = reading && step >= DATA_START[8:0] && !got[8];

    wire start_aligned = !prev_fall_rwds && rwds_in_rise && !rwds_in_fall;
    wire start_shifted = !rwds_in_rise && rwds_in_fall;

    reg        word_valid;
    reg [15:0] word_value;
    reg        word_bad;

    always @(*) begin
        word_valid = 1'b0;
        word_value = {dq_in_rise, dq_in_fall};
        word_bad   = 1'b0;
        if (capture_window)
            case (frame_mode)
                FRAME_NONE:
                    word_valid = start_aligned;
                FRAME_ALIGNED: begin
                    word_valid = 1'b1;
                    word_bad   = !(rwds_in_rise && !rwds_in_fall);
                end
                default: begin
                    word_valid = 1'b1;
                    word_value = {prev_fall_dq, dq_in_rise};
                    word_bad   = !(prev_fall_rwds && !rwds_in_rise);
                end
            endcase
    end

    // Ring decisions, registered. The ring and FIFO state settle during the
    // recovery time, so the registered copies are current in the idle state.
    reg  write_ok;
    reg  read_ok;
    wire pick_read = read_ok && (!write_ok || last_write);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_ok <= 1'b0;
            read_ok  <= 1'b0;
        end else begin
            write_ok <= wf_up && (wf_loss || wf_avail);
            read_ok  <= rf_up && rf_room && readout_enable && (head_loss || count != 0);
        end

    wire write_done = (engine == E_WRITE) && step == WRITE_END[8:0] && wf_up;
    wire read_done  = reading && got[8] && !read_error && rf_up;

    assign wf_release    = write_done && !marker_burst;
    assign wf_loss_clear = write_done && marker_burst;
    assign rf_commit     = read_done || ((engine == E_MARK) && step == 9'd4 && rf_up);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            engine         <= E_RESET;
            timer          <= 15'd0;
            step           <= 9'd0;
            last_write     <= 1'b0;
            marker_burst   <= 1'b0;
            mem_ready      <= 1'b0;
            mem_rst_n      <= 1'b0;
            wp             <= {RING_LOG2{1'b0}};
            rp             <= {RING_LOG2{1'b0}};
            count          <= {(RING_LOG2 + 1){1'b0}};
            head_loss      <= 1'b0;
            head_lost      <= 24'd0;
            slot           <= {RING_LOG2{1'b0}};
            pin_cs         <= 1'b0;
            pin_cs_late    <= 1'b0;
            pin_ck         <= 1'b0;
            pin_drive      <= 1'b0;
            pin_strobe     <= 1'b0;
            ck_enable      <= 1'b0;
            ck_disable     <= 1'b1;
            dq_oe          <= 1'b0;
            rwds_oe        <= 1'b0;
            dq_rise        <= 8'd0;
            dq_fall        <= 8'd0;
            used_last      <= 8'd0;
            word_q         <= 32'd0;
            tail_zero      <= 1'b0;
            prev_fall_rwds <= 1'b0;
            prev_fall_dq   <= 8'd0;
            frame_mode     <= FRAME_NONE;
            got            <= 9'd0;
            read_error     <= 1'b0;
            rf_en          <= 1'b0;
            rf_word        <= 8'd0;
            rf_data        <= 17'd0;
        end else begin
            // enables follow the data registers by one cycle
            pin_cs_late <= pin_cs;
            ck_enable   <= pin_ck;

            // Register CK#'s enable apart, so that no inverter sits in the
            // 2.5 ns transfer to the hram90 clock cells.
            ck_disable  <= !pin_ck;
            dq_oe       <= pin_drive;
            rwds_oe     <= pin_strobe;

            prev_fall_rwds <= rwds_in_fall;
            prev_fall_dq   <= dq_in_fall;

            rf_en <= 1'b0;

            case (engine)
                E_RESET: begin
                    timer <= timer + 15'd1;
                    if (timer == RESET_CYCLES[14:0] - 15'd1) begin
                        mem_rst_n <= 1'b1;
                        timer     <= 15'd0;
                        engine    <= E_WAKE;
                    end
                end

                E_WAKE: begin
                    timer <= timer + 15'd1;
                    if (timer == WAKE_CYCLES[14:0] - 15'd1) begin
                        step   <= 9'd0;
                        engine <= E_CONFIG;
                    end
                end

                E_CONFIG: begin
                    // register write, no latency, one data clock
                    step      <= step + 9'd1;
                    pin_cs    <= step < 9'd4;
                    pin_ck    <= step < 9'd4;
                    pin_drive <= step < 9'd4;
                    case (step[1:0])
                        2'd0:    {dq_rise, dq_fall} <= ca[47:32];
                        2'd1:    {dq_rise, dq_fall} <= ca[31:16];
                        2'd2:    {dq_rise, dq_fall} <= ca[15:0];
                        default: {dq_rise, dq_fall} <= CONFIG0;
                    endcase
                    if (step == 9'd4) begin
                        mem_ready <= 1'b1;
                        timer     <= 15'd0;
                        engine    <= E_RECOVER;
                    end
                end

                E_IDLE: begin
                    step       <= 9'd0;
                    tail_zero  <= 1'b0;
                    frame_mode <= FRAME_NONE;
                    got        <= 9'd0;
                    read_error <= 1'b0;
                    if (pick_read) begin
                        last_write <= 1'b0;
                        if (head_loss)
                            engine <= E_MARK;
                        else begin
                            // the read pointer moves when the read is issued
                            slot   <= rp;
                            rp     <= rp + 1'b1;
                            count  <= count - 1'b1;
                            engine <= E_READ;
                        end
                    end else if (write_ok) begin
                        last_write   <= 1'b1;
                        marker_burst <= wf_loss;
                        slot         <= wp;
                        engine       <= E_WRITE;
                    end
                end

                E_WRITE: begin
                    step       <= step + 9'd1;
                    pin_cs     <= 1'b1;
                    pin_ck     <= 1'b1;
                    pin_drive  <= 1'b1;
                    pin_strobe <= step >= DATA_START[8:0] - 9'd1;

                    if (step < 9'd3)
                        case (step[1:0])
                            2'd0:    {dq_rise, dq_fall} <= ca[47:32];
                            2'd1:    {dq_rise, dq_fall} <= ca[31:16];
                            default: {dq_rise, dq_fall} <= ca[15:0];
                        endcase
                    else if (in_data)
                        {dq_rise, dq_fall} <= data_odd ? word_q[15:0] : word_q[31:16];
                    else
                        {dq_rise, dq_fall} <= 16'd0;

                    if (load) begin
                        word_q <= out_word;
                        if (word_index == 7'd0) begin
                            used_last <= wf_data[23:16];
                            tail_zero <= 1'b0;
                        end else
                            tail_zero <= {1'b0, word_index} >= used_last;
                    end

                    if (!wf_up || write_done) begin
                        // end the burst, a cut burst is not committed
                        pin_cs     <= 1'b0;
                        pin_ck     <= 1'b0;
                        pin_drive  <= 1'b0;
                        pin_strobe <= 1'b0;
                        timer      <= 15'd0;
                        engine     <= E_RECOVER;
                        if (write_done) begin
                            wp <= wp + 1'b1;
                            if (count == RING_FULL) begin
                                // overwrite the oldest unread burst
                                rp        <= rp + 1'b1;
                                head_loss <= 1'b1;
                                if (head_lost != 24'hFF_FFFF)
                                    head_lost <= head_lost + 24'd1;
                            end else
                                count <= count + 1'b1;
                        end
                    end
                end

                E_READ: begin
                    step      <= step + 9'd1;
                    pin_cs    <= step < READ_END[8:0];
                    pin_ck    <= step < READ_CK[8:0];
                    pin_drive <= step < 9'd3;
                    case (step[1:0])
                        2'd0:    {dq_rise, dq_fall} <= ca[47:32];
                        2'd1:    {dq_rise, dq_fall} <= ca[31:16];
                        default: {dq_rise, dq_fall} <= ca[15:0];
                    endcase

                    if (capture_window && frame_mode == FRAME_NONE) begin
                        if (start_aligned)
                            frame_mode <= FRAME_ALIGNED;
                        else if (start_shifted)
                            frame_mode <= FRAME_SHIFTED;
                    end

                    if (word_valid) begin
                        got     <= got + 9'd1;
                        rf_en   <= rf_up;
                        rf_word <= got[7:0];
                        rf_data <= {got[7:0] == 8'd255, word_value};
                        if (word_bad)
                            read_error <= 1'b1;
                    end

                    if (!rf_up || step == READ_END[8:0] || read_done || read_error) begin
                        pin_cs    <= 1'b0;
                        pin_ck    <= 1'b0;
                        pin_drive <= 1'b0;
                        timer     <= 15'd0;
                        engine    <= E_RECOVER;
                        if (rf_up && !read_done) begin
                            // the device did not return the burst
                            head_loss <= 1'b1;
                            if (head_lost != 24'hFF_FFFF)
                                head_lost <= head_lost + 24'd1;
                        end
                    end
                end

                E_MARK: begin
                    // four entries into the read FIFO, no memory access
                    step    <= step + 9'd1;
                    rf_en   <= rf_up && step < 9'd4;
                    rf_word <= step[7:0];
                    case (step[1:0])
                        2'd0:    rf_data <= {1'b0, 4'd6, 4'd2, ORIGIN_RING};
                        2'd1:    rf_data <= 17'd0;
                        2'd2:    rf_data <= {1'b0, 8'd0, head_lost[23:16]};
                        default: rf_data <= {1'b1, head_lost[15:0]};
                    endcase
                    if (step == 9'd4 || !rf_up) begin
                        if (rf_up) begin
                            head_loss <= 1'b0;
                            head_lost <= 24'd0;
                        end
                        timer  <= 15'd0;
                        engine <= E_RECOVER;
                    end
                end

                default: begin
                    // E_RECOVER: chip select high between transactions
                    pin_cs     <= 1'b0;
                    pin_ck     <= 1'b0;
                    pin_drive  <= 1'b0;
                    pin_strobe <= 1'b0;
                    timer      <= timer + 15'd1;
                    if (timer == RECOVERY[14:0])
                        engine <= E_IDLE;
                end
            endcase
        end
endmodule
