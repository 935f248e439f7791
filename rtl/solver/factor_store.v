// Factor store slice
module factor_store #(
    // 1 encodes host writes here, 0 takes the code of the low word from a
    // lane_encode shared by all lanes on host_code
    parameter ENCODE = 1
) (
    input             clk,
    input             ce,
    input             rst_n,

    // entry stream, owns port A while the lane is busy
    input             stream_active,
    input             stream_en,
    input      [10:0] stream_addr,
    input             stream_plane,
    input             stream_load,
    input             stream_take,
    output     [36:0] entry,
    output     [31:0] value,
    output            entry_double,

    // host port
    input             host_en,
    input             host_we,
    input      [1:0]  host_plane,
    input             host_high,
    input      [10:0] host_addr,
    input      [31:0] host_wdata,
    input      [14:0] host_inject,
    input      [43:0] host_code,
    output reg [31:0] host_rdata,
    output reg        host_ack,

    // refactorization engine, raw stored words on port B
    input             rf_struct_en,
    input      [10:0] rf_struct_addr,
    output     [44:0] rf_struct_rdata,
    input             rf_value_en,
    input             rf_value_we,
    input             rf_value_plane,
    input      [10:0] rf_value_addr,
    input      [38:0] rf_value_wdata,
    output     [38:0] rf_value_rdata,

    // ECC events
    output reg        ecc_corrected,
    output reg        ecc_double,
    output reg        ecc_double_struct
);
    localparam PLANE_STRUCT = 2'd0;
    localparam PLANE_A      = 2'd1;
    localparam PLANE_B      = 2'd2;

    // The request reaches the memory in its own cycle. One that meets a
    // running stream is dropped, and the solver answers BUSY for store
    // accesses before this can happen.
    wire host_go = host_en && !stream_active;

    // stage high word
    reg  [4:0]  staged_high;
    wire [4:0]  high_word;
    wire [43:0] struct_word;
    wire [38:0] value_word;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            staged_high <= 5'd0;
        else if (ce && host_go && host_we && host_high && host_plane == PLANE_STRUCT)
            staged_high <= high_word;

    generate
        if (ENCODE) begin : encode
            wire unused_inject_bit = host_inject[7];
            wire unused_code       = ^host_code;

            // encode host write, shared by all planes
            wire [36:0] write_data = (host_plane == PLANE_STRUCT) ? {staged_high, host_wdata} : {5'd0, host_wdata};
            wire [43:0] write_code;

            wire [36:0] unused_enc_data;
            wire        unused_enc_corrected, unused_enc_double;

            secded #(.DATA_WIDTH(37)) encoder (
                .enc_data      (write_data),
                .enc_word      (write_code),
                .dec_word      (44'd0),
                .dec_data      (unused_enc_data),
                .dec_corrected (unused_enc_corrected),
                .dec_double    (unused_enc_double)
            );

            // Apply the injected flips. A value word keeps only its 32 data
            // bits, and its check bits are identical to those of the 37-bit
            // code because the extra data bits are zero.
            reg  [43:0] flip_mask;
            integer bit_index;
            always @*
                for (bit_index = 0; bit_index < 44; bit_index = bit_index + 1)
                    flip_mask[bit_index] = (host_inject[6]  && host_inject[5:0]  == bit_index[5:0])
                                        || (host_inject[14] && host_inject[13:8] == bit_index[5:0]);

            assign struct_word = write_code ^ flip_mask;
            assign value_word  = {write_code[43:37], write_code[31:0]} ^ flip_mask[38:0];
            assign high_word   = host_wdata[4:0];
        end else begin : shared
            wire unused_host = ^{host_wdata, host_inject};

            // The code is linear, so the staged bits add their own check bits
            // to the shared code of the low word. They sit at code positions
            // 39 to 43, the positions of data bits 32 to 36.
            wire [5:0] high_check = ({6{staged_high[0]}} & 6'd39) ^ ({6{staged_high[1]}} & 6'd40)
                                  ^ ({6{staged_high[2]}} & 6'd41) ^ ({6{staged_high[3]}} & 6'd42)
                                  ^ ({6{staged_high[4]}} & 6'd43);
            wire [43:0] high_code  = {^{staged_high, high_check}, high_check, staged_high, 32'd0};

            assign struct_word = host_code ^ high_code;
            assign value_word  = host_code[38:0];
            assign high_word   = host_code[4:0];
        end
    endgenerate

    // port A control
    wire host_struct = host_go && host_plane == PLANE_STRUCT;
    wire host_a      = host_go && host_plane == PLANE_A;
    wire host_b      = host_go && host_plane == PLANE_B;
    wire host_store  = host_we && !host_high;

    wire        struct_en   = stream_active ? stream_en : host_struct;
    wire        struct_we   = host_struct && host_store;
    wire        a_en        = stream_active ? stream_en && !stream_plane : host_a;
    wire        b_en        = stream_active ? stream_en && stream_plane : host_b;
    wire        value_we    = host_go && host_store;
    wire [10:0] port_addr   = stream_active ? stream_addr : host_addr;

    wire [44:0] struct_rdata;
    wire [38:0] a_rdata, b_rdata, rf_a_rdata, rf_b_rdata;

    // structure plane
    mem_tdp #(.WIDTH(45), .DEPTH(2048), .AW(11)) struct_mem (
        .clk     (clk),
        .ce      (ce),
        .a_en    (struct_en),
        .a_we    (struct_we),
        .a_addr  (port_addr),
        .a_wdata ({1'b0, struct_word}),
        .a_rdata (struct_rdata),
        .b_en    (rf_struct_en),
        .b_we    (1'b0),
        .b_addr  (rf_struct_addr),
        .b_wdata (45'd0),
        .b_rdata (rf_struct_rdata)
    );

    // L plane A
    mem_tdp #(.WIDTH(39), .DEPTH(2048), .AW(11)) plane_a_mem (
        .clk     (clk),
        .ce      (ce),
        .a_en    (a_en),
        .a_we    (value_we),
        .a_addr  (port_addr),
        .a_wdata (value_word),
        .a_rdata (a_rdata),
        .b_en    (rf_value_en && !rf_value_plane),
        .b_we    (rf_value_we),
        .b_addr  (rf_value_addr),
        .b_wdata (rf_value_wdata),
        .b_rdata (rf_a_rdata)
    );

    // L plane B
    mem_tdp #(.WIDTH(39), .DEPTH(2048), .AW(11)) plane_b_mem (
        .clk     (clk),
        .ce      (ce),
        .a_en    (b_en),
        .a_we    (value_we),
        .a_addr  (port_addr),
        .a_wdata (value_word),
        .a_rdata (b_rdata),
        .b_en    (rf_value_en && rf_value_plane),
        .b_we    (rf_value_we),
        .b_addr  (rf_value_addr),
        .b_wdata (rf_value_wdata),
        .b_rdata (rf_b_rdata)
    );

    reg rf_value_sel;

    always @(posedge clk)
        if (ce && rf_value_en)
            rf_value_sel <= rf_value_plane;

    assign rf_value_rdata = rf_value_sel ? rf_b_rdata : rf_a_rdata;

    // remember which L plane the last port A read came from
    reg value_sel;

    always @(posedge clk)
        if (ce && (a_en || b_en))
            value_sel <= b_en;

    // Hold port A words in a raw register ahead of the decoders, so that the
    // slow clock-to-output of the block RAM does not reach the correction.
    reg [43:0] struct_raw;
    reg [38:0] value_raw;
    wire       host_read_back;
    wire       raw_load = stream_load || host_read_back;

    always @(posedge clk)
        if (ce && raw_load) begin
            struct_raw <= struct_rdata[43:0];
            value_raw  <= value_sel ? b_rdata : a_rdata;
        end

    // decode port A
    wire struct_corrected, struct_double, value_corrected, value_double;

    wire [43:0] unused_struct_code;
    wire [38:0] unused_value_code;
    wire        unused_spare = struct_rdata[44];

    secded #(.DATA_WIDTH(37)) struct_decoder (
        .enc_data      (37'd0),
        .enc_word      (unused_struct_code),
        .dec_word      (struct_raw),
        .dec_data      (entry),
        .dec_corrected (struct_corrected),
        .dec_double    (struct_double)
    );

    secded #(.DATA_WIDTH(32)) value_decoder (
        .enc_data      (32'd0),
        .enc_word      (unused_value_code),
        .dec_word      (value_raw),
        .dec_data      (value),
        .dec_corrected (value_corrected),
        .dec_double    (value_double)
    );

    assign entry_double = struct_double;

    // host read return, memory stage then raw stage
    reg       ret_valid, ret_read, ret_high;
    reg [1:0] ret_plane;
    reg       raw_valid, raw_struct, raw_value, raw_high;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ret_valid  <= 1'b0;
            ret_read   <= 1'b0;
            ret_high   <= 1'b0;
            ret_plane  <= PLANE_STRUCT;
            raw_valid  <= 1'b0;
            raw_struct <= 1'b0;
            raw_value  <= 1'b0;
            raw_high   <= 1'b0;
        end else if (ce) begin
            ret_valid  <= host_en;
            ret_read   <= host_go && !host_we;
            ret_high   <= host_high;
            ret_plane  <= host_plane;
            raw_valid  <= ret_valid;
            raw_struct <= ret_read && ret_plane == PLANE_STRUCT;
            raw_value  <= ret_read && (ret_plane == PLANE_A || ret_plane == PLANE_B);
            raw_high   <= ret_high;
        end

    assign host_read_back = ret_read;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            host_ack   <= 1'b0;
            host_rdata <= 32'd0;
        end else if (ce) begin
            host_ack <= raw_valid;
            if (raw_struct)
                host_rdata <= raw_high ? {27'd0, entry[36:32]} : entry[31:0];
            else if (raw_value)
                host_rdata <= value;
            else
                host_rdata <= 32'd0;
        end

    // Queue corrected events, because a stream read can correct the entry
    // and its value in one cycle and each one is counted. A filler's L words
    // are never written, so the stream checks only the value of an entry with
    // row != col and a sound structure word.
    wire stream_value = stream_take && entry[19:10] != entry[9:0] && !struct_double;
    wire struct_check = stream_take || raw_struct;
    wire value_check  = stream_value || raw_value;
    wire [1:0] corrected_now = {1'b0, struct_check && struct_corrected}
                             + {1'b0, value_check && value_corrected};
    reg  [2:0] corrected_pending;
    wire [3:0] corrected_total = {1'b0, corrected_pending} + {2'b00, corrected_now};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            corrected_pending <= 3'd0;
            ecc_corrected     <= 1'b0;
            ecc_double        <= 1'b0;
            ecc_double_struct <= 1'b0;
        end else if (ce) begin
            ecc_corrected     <= corrected_total != 4'd0;
            if (corrected_total == 4'd0)
                corrected_pending <= 3'd0;
            else if (corrected_total > 4'd7)
                corrected_pending <= 3'd7;
            else
                corrected_pending <= corrected_total[2:0] - 3'd1;
            ecc_double        <= value_check && value_double;
            ecc_double_struct <= struct_check && struct_double;
        end
endmodule
