// Device under test as a synthesized netlist
`include "../tb_dut.vh"

    // Synthesis renames or removes the register-bus monitor points and the
    // reset requests, so the bus monitor stays idle and the directed tests
    // that force a domain reset are refused.
    reg         netlist_core_reset;
    reg         netlist_usb_reset;
    wire        netlist_bus_idle = 1'b0;
    wire [23:2] netlist_bus_addr = 22'd0;
    wire [31:0] netlist_bus_data = 32'd0;
    wire [1:0]  netlist_bus_error = 2'd0;
    integer     netlist_directed;

    initial begin
        netlist_core_reset = 1'b1;
        netlist_usb_reset  = 1'b1;
        if (!$value$plusargs("directed=%d", netlist_directed) || netlist_directed != 0)
            $fatal(1, "netlist testbench: run it with +directed=0");
        if ($test$plusargs("period="))
            $fatal(1, "netlist testbench: the period loop needs solver probes that synthesis removes");
        $display("[tb] netlist testbench, register-bus monitor off");
    end

`undef DUT_CORE_RESET
`undef DUT_USB_RESET
`undef DUT_BUS_VALID
`undef DUT_BUS_READY
`undef DUT_BUS_MASTER
`undef DUT_BUS_WRITE
`undef DUT_BUS_ADDR
`undef DUT_BUS_WDATA
`undef DUT_BUS_RDATA
`undef DUT_BUS_ERROR
`define DUT_CORE_RESET netlist_core_reset
`define DUT_USB_RESET  netlist_usb_reset
`define DUT_BUS_VALID  netlist_bus_idle
`define DUT_BUS_READY  netlist_bus_idle
`define DUT_BUS_MASTER netlist_bus_idle
`define DUT_BUS_WRITE  netlist_bus_idle
`define DUT_BUS_ADDR   netlist_bus_addr
`define DUT_BUS_WDATA  netlist_bus_data
`define DUT_BUS_RDATA  netlist_bus_data
`define DUT_BUS_ERROR  netlist_bus_error

// The core reset synchronizer holds its state high in reset, so synthesis
// folds rst_core_n into the flops' resets and keeps only the last flop.
`undef DUT_CORE_RST_N
`define DUT_CORE_RST_N (!dut.\u_rst_core.chain [1] )

// The period and solver-event probes are internal nets that synthesis
// renames, so the period monitor sees constants.
`undef DUT_PERIOD_CYCLE
`undef DUT_PERIOD_VALID
`undef DUT_EVENT_VALID
`undef DUT_EVENT_CODE
`undef DUT_EVENT_DATA
`undef DUT_SIDE_WAIT
`define DUT_PERIOD_CYCLE 17'd0
`define DUT_PERIOD_VALID 1'b0
`define DUT_EVENT_VALID  1'b0
`define DUT_EVENT_CODE   8'd0
`define DUT_EVENT_DATA   32'd0
`define DUT_SIDE_WAIT    1'b0
