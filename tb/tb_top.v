// Top-level testbench
`timescale 1ps/1ps

module tb_top;
    localparam LOAD_WORDS   = 1 << 19;
    localparam EXPECT_WORDS = 1 << 20;
    localparam SYS_BASE     = 24'h00_0000;
    localparam SOLVER_BASE  = 24'h00_1000;
    localparam SLICE_BASE   = 24'h20_0000;
    localparam STORE_BASE   = 24'h10_0000;

    localparam ST_OK     = 8'h00;
    localparam ST_DECODE = 8'h01;
    localparam ST_BUSY   = 8'h02;
    localparam ST_RESET  = 8'h03;
    localparam ST_FRAME  = 8'h04;

    // board clocks and reset
    reg osc_25m;
    reg board_rst_n;

    // the oscillator can be stopped for the kill cases
    reg osc_running;
    initial begin
        osc_25m     = 1'b0;
        osc_running = 1'b1;
    end
    always #20000 osc_25m = osc_running ? ~osc_25m : osc_25m;

    wire       usb_clk;
    wire [7:0] usb_data;
    wire       usb_rxf_n;
    wire       usb_txe_n;
    wire       usb_rd_n;
    wire       usb_wr_n;
    wire       usb_oe_n;

`ifndef TB_USB_QUEUE_BITS
`define TB_USB_QUEUE_BITS 16
`endif

    usb_fifo_model #(
        .QUEUE_BITS (`TB_USB_QUEUE_BITS)
    ) usb (
        .clkout (usb_clk),
        .data   (usb_data),
        .rxf_n  (usb_rxf_n),
        .txe_n  (usb_txe_n),
        .rd_n   (usb_rd_n),
        .wr_n   (usb_wr_n),
        .oe_n   (usb_oe_n)
    );

`include "tb_dut.vh"

    // run settings
    reg [1023:0] case_dir;
    reg [1023:0] trace_name;
    reg [1023:0] file_name;
    integer      do_directed;
    integer      do_faults;
    integer      do_load;
    integer      do_period;
    integer      max_iterations;
    integer      timeout_usb_cycles;
    integer      found;

`ifdef TB_IO
`include "tb_io_board.vh"
`endif

    // results
    integer errors;
    integer checks;

    task fail(input [8*96-1:0] message);
        begin
            errors = errors + 1;
            $display("[tb] %0t FAIL %0s", $time, message);
        end
    endtask

    // Count core cycles from the first core reset release.
    reg [63:0] core_cycle;
    reg        core_counting;
    initial begin
        core_cycle    = 0;
        core_counting = 1'b0;
    end
    always @(posedge `DUT_CORE_CLK) begin
        if (`DUT_CORE_RST_N)
            core_counting <= 1'b1;
        if (core_counting)
            core_cycle <= core_cycle + 1;
    end

    // Write every register-bus transfer with its core cycle.
    integer trace_file;
    integer bus_transfers;
    integer bus_writes_watch;
    reg [23:0] watch_low;
    reg [23:0] watch_high;
    initial begin
        trace_file       = 0;
        bus_transfers    = 0;
        bus_writes_watch = 0;
        watch_low        = 24'hFFFFFF;
        watch_high       = 24'h000000;
    end
    always @(posedge `DUT_CORE_CLK) begin
        if (`DUT_BUS_VALID && `DUT_BUS_READY) begin
            bus_transfers = bus_transfers + 1;
            if (`DUT_BUS_WRITE && {`DUT_BUS_ADDR, 2'b00} >= watch_low
                    && {`DUT_BUS_ADDR, 2'b00} <= watch_high)
                bus_writes_watch = bus_writes_watch + 1;
            if (trace_file != 0)
                $fwrite(trace_file, "%0d %s %s %06x %08x %0d\n", core_cycle,
                        `DUT_BUS_MASTER ? "C" : "H",
                        `DUT_BUS_WRITE ? "W" : "R", {`DUT_BUS_ADDR, 2'b00},
                        `DUT_BUS_WRITE ? `DUT_BUS_WDATA : `DUT_BUS_RDATA, `DUT_BUS_ERROR);
        end
    end

`include "tb_host.vh"
`include "tb_directed.vh"
`include "tb_period.vh"
`include "tb_case.vh"
`ifdef TB_FAULTS
`include "tb_faults.vh"
`include "tb_corner.vh"
`endif
`ifdef TB_IO
`include "tb_io.vh"
`endif
`ifdef TB_COV
`include "tb_cov.vh"
`endif
`ifdef TB_RATE
`include "tb_rate.vh"
`endif

    // Check the control outputs once the core has answered.
    integer xcheck;
    integer xcheck_cycles;
    reg     after_reset;
    initial begin
        xcheck        = 0;
        xcheck_cycles = 0;
        after_reset   = 1'b0;
    end
    // Start when the core domain has been out of reset for a few cycles, since
    // every other domain leaves reset before or with it.
    integer core_up_cycles;
    initial core_up_cycles = 0;
    always @(posedge `DUT_CORE_CLK)
        if (`DUT_CORE_RST_N === 1'b1 && !after_reset) begin
            core_up_cycles = core_up_cycles + 1;
            if (core_up_cycles == 8)
                after_reset = 1'b1;
        end

    always @(posedge usb_clk)
        if (xcheck != 0 && after_reset) begin
            xcheck_cycles = xcheck_cycles + 1;
            if (^control_outputs === 1'bx) begin
                $display("[tb] %0t FAIL control outputs unknown after reset: %b", $time, control_outputs);
                $fatal(1, "unknown control output");
            end
        end

    // Fail when both sides drive the data pins, which the chip does while OE# is low.
    always @(posedge usb_clk)
        if (usb_oe_n === 1'b0 && `DUT_USB_DATA_OE === 1'b1) begin
            $display("[tb] %0t FAIL USB data bus driven by both sides", $time);
            $fatal(1, "USB data bus contention");
        end

    // Fail on any FIFO protocol error.
    always @(posedge usb_clk)
        if (usb.protocol_errors != 0) begin
            $display("[tb] %0t FAIL USB FIFO protocol error", $time);
            $fatal(1, "USB FIFO protocol error");
        end

    initial begin
        errors = 0;
        checks = 0;
        board_rst_n = 1'b0;

        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "";
        do_directed = 2;
        do_faults = 0;
        do_load = 1;
        do_period = $value$plusargs("period=%s", period_file);
        max_iterations = 1 << 30;
        timeout_usb_cycles = 400000;
        found = $value$plusargs("directed=%d", do_directed);
        found = $value$plusargs("faults=%d", do_faults);
        found = $value$plusargs("xcheck=%d", xcheck);
        found = $value$plusargs("iterations=%d", max_iterations);
        found = $value$plusargs("timeout=%d", timeout_usb_cycles);
        if ($value$plusargs("trace=%s", trace_name)) begin
            trace_file = $fopen(trace_name, "w");
            if (trace_file == 0)
                $fatal(1, "cannot open trace file %0s", trace_name);
        end
        if (case_dir == "")
            do_load = 0;

        // release the board reset
        #2000000;
        board_rst_n = 1'b1;
        wait_ready;

        if (do_directed != 0)
            run_directed;
`ifdef TB_RATE
        run_rate;
`endif
`ifdef TB_IO
        if (io_mask != 0)
            run_io;
`endif
`ifdef TB_COV
        if (do_load != 0 && cov_mask != 0) begin
            read_case_files;
            run_cov;
        end
`endif

`ifdef TB_FAULTS
        found = $value$plusargs("corner=%h", corner_mask);
        if (do_load != 0 && corner_mask != 0) begin
            read_case_files;
            run_corner;
        end else if (do_load != 0 && do_faults != 0) begin
            read_case_files;
            run_faults;
        end else
`else
        if (do_faults != 0)
            $fatal(1, "+faults needs a testbench built with TB_FAULTS");
`endif
        if (do_load != 0) begin
            read_case_files;
            if (do_period != 0)
                read_period_file;
            load_case;
            if (do_period != 0)
                run_periods;
            else
                run_iterations;
        end

        if (trace_file != 0)
            $fclose(trace_file);
        $display("[tb] %0d checks, %0d errors, %0d bus transfers, %0d bytes to FPGA, %0d bytes to host, %0d unknown",
                 checks, errors, bus_transfers, usb.bytes_to_fpga, usb.bytes_to_host, usb.unknown_bytes);
        if (xcheck != 0) begin
            usb_cycles(xcheck);
            $display("[tb] control outputs known on %0d USB cycles after reset", xcheck_cycles);
            if (xcheck_cycles < 1000)
                $fatal(1, "four-state check ran only %0d cycles", xcheck_cycles);
        end
`ifdef TB_FAULTS
        checks = checks + 1;
        if (phy.errors != 0 || hyperram.errors != 0) begin
            $display("[tb] %0t FAIL %0d PHY model errors, %0d HyperRAM model errors", $time,
                     phy.errors, hyperram.errors);
            errors = errors + 1;
        end
`endif
        if (errors != 0)
            $fatal(1, "testbench failed with %0d errors", errors);
        if (checks == 0)
            $fatal(1, "testbench checked nothing");
        $display("[tb] PASS");
        $finish;
    end
endmodule
