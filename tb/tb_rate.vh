// Frame rates at the host port

    integer rate_clock;
    integer rate_in_first;
    integer rate_in_last;
    integer rate_out_first;
    integer rate_out_last;
    integer rate_in_seen;
    integer rate_out_seen;
    integer rate_failed;
    initial begin
        rate_clock    = 0;
        rate_in_seen  = 0;
        rate_out_seen = 0;
        rate_failed   = 0;
    end

    // Stamp the first and last byte each way, between the model's edges.
    always @(negedge usb_clk) begin
        rate_clock = rate_clock + 1;
        if (usb.bytes_to_fpga != rate_in_seen) begin
            if (rate_in_first < 0)
                rate_in_first = rate_clock;
            rate_in_last = rate_clock;
            rate_in_seen = usb.bytes_to_fpga;
        end
        if (usb.bytes_to_host != rate_out_seen) begin
            if (rate_out_first < 0)
                rate_out_first = rate_clock;
            rate_out_last = rate_clock;
            rate_out_seen = usb.bytes_to_host;
        end
    end

    // Stamp the first and last register-bus transfer in core cycles.
    reg [63:0] rate_bus_first;
    reg [63:0] rate_bus_last;
    integer    rate_bus_count;
    always @(posedge `DUT_CORE_CLK)
        if (`DUT_BUS_VALID && `DUT_BUS_READY) begin
            if (rate_bus_count == 0)
                rate_bus_first = core_cycle;
            rate_bus_last  = core_cycle;
            rate_bus_count = rate_bus_count + 1;
        end

    task rate_clear;
        begin
            @(negedge usb_clk);
            rate_bus_count = 0;
            rate_in_first  = -1;
            rate_out_first = -1;
            rate_in_seen   = usb.bytes_to_fpga;
            rate_out_seen  = usb.bytes_to_host;
        end
    endtask

    // Write 256 words and read them back, timing the bytes in and the bytes out.
    task rate_frames(input [23:0] address, input [8*24-1:0] name, input readable);
        reg [7:0] status;
        integer   i;
        integer   bytes_in;
        integer   bytes_out;
        integer   mismatches;
        begin
            for (i = 0; i < 256; i = i + 1)
                frame_words[i] = 32'h5A00_0000 + i * 32'h0001_0203;

            rate_clear;
            bytes_in = usb.bytes_to_fpga;
            send_write(address, 256);
            receive_response(8'h01, 256, status);
            bytes_in = usb.bytes_to_fpga - bytes_in;
            $display("rate: %0s write frame, 256 words: %0d bytes in, %0d usb clocks, status %02x, %0d transfers, %0.2f core clocks per word",
                     name, bytes_in, rate_in_last - rate_in_first + 1, status, rate_bus_count,
                     (rate_bus_last - rate_bus_first) / 255.0);
            if (status != ST_OK || bytes_in != 1029)
                rate_failed = rate_failed + 1;

            usb_cycles(64);
            rate_clear;
            bytes_out = usb.bytes_to_host;
            send_read(address, 256);
            receive_response(8'h02, 256, status);
            bytes_out = usb.bytes_to_host - bytes_out;
            mismatches = 0;
            for (i = 0; i < 256; i = i + 1)
                if (readable && read_words[i] !== frame_words[i])
                    mismatches = mismatches + 1;
            $display("rate: %0s read frame, 256 words: %0d bytes out, %0d usb clocks, status %02x, %0d mismatches, %0.2f core clocks per word",
                     name, bytes_out, rate_out_last - rate_out_first + 1, status, mismatches,
                     (rate_bus_last - rate_bus_first) / 255.0);
            if (status != ST_OK || bytes_out != 1026 || mismatches != 0)
                rate_failed = rate_failed + 1;
            usb_cycles(64);
        end
    endtask

    // The MAC window answers in its second cycle and the CPU SRAM window in
    // its third. The TX window is write-only, so its read is timed, not compared.
    task run_rate;
        begin
            rate_frames(24'h40_4000, "MAC TX window", 1'b0);
            rate_frames(24'h38_0000, "CPU SRAM window", 1'b1);
            rate_frames(STORE_BASE + 24'h00_4000, "L plane A", 1'b1);
            if (rate_failed != 0)
                $fatal(1, "%0d rate frames failed", rate_failed);
            checks = checks + 1;
        end
    endtask
