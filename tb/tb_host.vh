// Host port frames

    reg [31:0] frame_words [0:255];
    reg [31:0] read_words  [0:255];
    reg [7:0]  last_status;

    task usb_cycles(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(posedge usb_clk);
        end
    endtask

    task send_header(input [7:0] kind, input [23:0] address, input integer count);
        begin
            if (count < 1 || count > 256)
                $fatal(1, "frame of %0d words", count);
            usb.send_byte(kind);
            usb.send_byte(address[23:16]);
            usb.send_byte(address[15:8]);
            usb.send_byte(address[7:0]);
            usb.send_byte(count - 1);
        end
    endtask

    task send_write(input [23:0] address, input integer count);
        integer i;
        begin
            send_header(8'h01, address, count);
            for (i = 0; i < count; i = i + 1) begin
                usb.send_byte(frame_words[i][7:0]);
                usb.send_byte(frame_words[i][15:8]);
                usb.send_byte(frame_words[i][23:16]);
                usb.send_byte(frame_words[i][31:24]);
            end
        end
    endtask

    task send_read(input [23:0] address, input integer count);
        send_header(8'h02, address, count);
    endtask

    task receive_byte(output [7:0] value);
        integer waited;
        begin
            waited = 0;
            while (!usb.host_has_byte(0)) begin
                @(posedge usb_clk);
                waited = waited + 1;
                if (waited > timeout_usb_cycles) begin
                    $display("[tb] %0t FAIL time-out after %0d USB cycles waiting for a response byte",
                             $time, waited);
                    $fatal(1, "time-out waiting for the host port");
                end
            end
            usb.take_byte(value);
        end
    endtask

    // Take a whole response. A read response carries all its words, then its status.
    task receive_response(input [7:0] kind, input integer count, output [7:0] status);
        reg [7:0] value;
        integer   i;
        begin
            receive_byte(value);
`ifdef TB_FAULTS
            // set aside trace frames that arrive ahead of the response
            while (value == 8'h13 || value == 8'h62) begin
                take_trace_frame(value);
                receive_byte(value);
            end
`endif
            if (value == 8'hFF)
                kind = 8'hFF;
            else if (value != (kind | 8'h80)) begin
                $display("[tb] %0t FAIL response byte %02x, expected %02x", $time, value, kind | 8'h80);
                $fatal(1, "bad response header");
            end
            if (kind != 8'h02)
                receive_byte(status);
            else
                for (i = 0; i < count; i = i + 1) begin
                    receive_byte(value);
                    read_words[i][7:0] = value;
                    receive_byte(value);
                    read_words[i][15:8] = value;
                    receive_byte(value);
                    read_words[i][23:16] = value;
                    receive_byte(value);
                    read_words[i][31:24] = value;
                end
            if (kind == 8'h02)
                receive_byte(status);
            last_status = status;
        end
    endtask

    task host_write(input [23:0] address, input integer count, output [7:0] status);
        begin
            send_write(address, count);
            receive_response(8'h01, count, status);
        end
    endtask

    task host_read(input [23:0] address, input integer count, output [7:0] status);
        begin
            send_read(address, count);
            receive_response(8'h02, count, status);
        end
    endtask

    task write_word(input [23:0] address, input [31:0] value, input [7:0] expected);
        reg [7:0] status;
        begin
            frame_words[0] = value;
            host_write(address, 1, status);
            checks = checks + 1;
            if (status != expected) begin
                $display("[tb] %0t FAIL write %06x status %02x, expected %02x", $time, address, status, expected);
                errors = errors + 1;
            end
        end
    endtask

    task read_word(input [23:0] address, output [31:0] value, input [7:0] expected);
        reg [7:0] status;
        begin
            host_read(address, 1, status);
            value = read_words[0];
            checks = checks + 1;
            if (status != expected) begin
                $display("[tb] %0t FAIL read %06x status %02x, expected %02x", $time, address, status, expected);
                errors = errors + 1;
            end
        end
    endtask

    task check_word(input [23:0] address, input [31:0] expected_value);
        reg [31:0] value;
        begin
            read_word(address, value, ST_OK);
            checks = checks + 1;
            if (value !== expected_value) begin
                $display("[tb] %0t FAIL read %06x = %08x, expected %08x", $time, address, value, expected_value);
                errors = errors + 1;
            end
        end
    endtask

    // Send the no-op bytes a host uses to find the next frame boundary.
    task send_resync;
        integer i;
        begin
            for (i = 0; i < 1024; i = i + 1)
                usb.send_byte(8'h00);
        end
    endtask

    // Expect no byte from the host port for a while.
    task expect_silence(input integer cycles);
        reg [7:0] value;
        begin
            usb_cycles(cycles);
            checks = checks + 1;
            if (usb.host_has_byte(0)) begin
                usb.take_byte(value);
                $display("[tb] %0t FAIL unexpected byte %02x from the host port", $time, value);
                errors = errors + 1;
                usb.purge;
            end
        end
    endtask

    // Poll ID until the core answers, as a host does after power-up.
    task wait_ready;
        reg [7:0] status;
        integer   tries;
        begin
            status = ST_RESET;
            tries = 0;
            while (status != ST_OK) begin
                usb_cycles(200);
                host_read(SYS_BASE, 1, status);
                tries = tries + 1;
                if (tries > 200)
                    $fatal(1, "core never left reset, status %02x", status);
            end
            $display("[tb] %0t core ready after %0d polls", $time, tries);
        end
    endtask
