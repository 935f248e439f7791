// Device under test and watched signals

`ifdef TB_SELFTEST
    ref_host dut (
        .usb_clk     (usb_clk),
        .usb_data    (usb_data),
        .usb_rxf_n   (usb_rxf_n),
        .usb_txe_n   (usb_txe_n),
        .usb_rd_n    (usb_rd_n),
        .usb_wr_n    (usb_wr_n),
        .usb_oe_n    (usb_oe_n),
        .board_rst_n (board_rst_n)
    );

    wire [2:0] control_outputs = {usb_rd_n, usb_wr_n, usb_oe_n};

`define DUT_CORE_CLK   dut.core_clk
`define DUT_CORE_RST_N dut.core_rst_n
`define DUT_CORE_RESET dut.core_rst_n
`define DUT_USB_RESET  dut.usb_rst_n
`define DUT_BUS_MASTER 1'b0
`define DUT_BUS_VALID  dut.bus_valid
`define DUT_BUS_READY  dut.bus_ready
`define DUT_BUS_WRITE  dut.bus_write
`define DUT_BUS_ADDR   dut.bus_addr
`define DUT_BUS_WDATA  dut.bus_wdata
`define DUT_BUS_RDATA  dut.ack_rdata
`define DUT_BUS_ERROR  dut.ack_error
`define DUT_USB_DATA_OE 1'b0
`define DUT_PERIOD_START 1'b0
`define DUT_PERIOD_CYCLE 17'd0
`define DUT_PERIOD_VALID 1'b0
`define DUT_EVENT_VALID  1'b0
`define DUT_EVENT_CODE   8'd0
`define DUT_EVENT_DATA   32'd0
`define DUT_SIDE_WAIT    1'b0
`else
`ifdef TB_FAULTS
    // receive pins driven by the PHY model below
    wire       rgmii_rxc;
    wire [3:0] rgmii_rxd;
    wire       rgmii_rx_ctl;
`else
    // idle board around the device
    reg rgmii_rxc;
    initial rgmii_rxc = 1'b0;
    always #4000 rgmii_rxc = ~rgmii_rxc;

    wire [3:0] rgmii_rxd    = 4'h0;
    wire       rgmii_rx_ctl = 1'b0;
`endif

    wire       usb_siwu_n;
    wire       rgmii_txc;
    wire [3:0] rgmii_txd;
    wire       rgmii_tx_ctl;
    wire       mdc;
    wire       mdio;
    wire       phy_rst_n;
    wire       hram_ck;
    wire       hram_ck_n;
    wire       hram_cs_n;
    wire       hram_rst_n;
    wire       hram_rwds;
    wire [7:0] hram_dq;
    wire [5:0] pwm_h;
    wire [5:0] pwm_l;
    wire [1:0] gate_en;
    wire       adc_sclk;
    wire       adc_cs_n;
    wire       adc_sdi;
    wire       uart_tx;
    wire [3:0] led;

    pullup   (mdio);
    pulldown (hram_rwds);
    pulldown hram_pull [7:0] (hram_dq);

    turini_top dut (
        .osc_clk      (osc_25m),
        .board_rst_n  (board_rst_n),
        .usb_clk      (usb_clk),
        .usb_data     (usb_data),
        .usb_rxf_n    (usb_rxf_n),
        .usb_txe_n    (usb_txe_n),
        .usb_rd_n     (usb_rd_n),
        .usb_wr_n     (usb_wr_n),
        .usb_oe_n     (usb_oe_n),
        .usb_siwu_n   (usb_siwu_n),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_rst_n    (phy_rst_n),
        .hram_ck      (hram_ck),
        .hram_ck_n    (hram_ck_n),
        .hram_cs_n    (hram_cs_n),
        .hram_rst_n   (hram_rst_n),
        .hram_rwds    (hram_rwds),
        .hram_dq      (hram_dq),
        .pwm_h        (pwm_h),
        .pwm_l        (pwm_l),
        .gate_en      (gate_en),
        .fault_n      (2'b11),
        .enc_a        (2'b00),
        .enc_b        (2'b00),
        .enc_z        (2'b00),
        .adc_sclk     (adc_sclk),
        .adc_cs_n     (adc_cs_n),
        .adc_sdi      (adc_sdi),
        .adc_sdo      (4'h0),
        .uart_tx      (uart_tx),
        .uart_rx      (1'b1),
        .led          (led)
    );

`ifdef TB_FAULTS
    // PHY on the RGMII and MDIO pins
    wire phy_mdio_out;
    wire phy_mdio_oe;

    rgmii_phy phy (
        .phy_rst_n (phy_rst_n),
        .txc       (rgmii_txc),
        .txd       (rgmii_txd),
        .tx_ctl    (rgmii_tx_ctl),
        .rxc       (rgmii_rxc),
        .rxd       (rgmii_rxd),
        .rx_ctl    (rgmii_rx_ctl),
        .mdc       (mdc),
        .mdio      (mdio),
        .mdio_out  (phy_mdio_out),
        .mdio_oe   (phy_mdio_oe)
    );

    assign mdio = phy_mdio_oe ? phy_mdio_out : 1'bz;

    // HyperRAM on its pins
    wire [7:0] hyperram_dq;
    wire       hyperram_dq_oe;
    wire       hyperram_rwds;
    wire       hyperram_rwds_oe;

    hyperram_model hyperram (
        .ck       (hram_ck),
        .ck_n     (hram_ck_n),
        .cs_n     (hram_cs_n),
        .reset_n  (hram_rst_n),
        .dq_in    (hram_dq),
        .dq_out   (hyperram_dq),
        .dq_oe    (hyperram_dq_oe),
        .rwds_in  (hram_rwds),
        .rwds_out (hyperram_rwds),
        .rwds_oe  (hyperram_rwds_oe)
    );

    assign hram_dq   = hyperram_dq_oe ? hyperram_dq : 8'hzz;
    assign hram_rwds = hyperram_rwds_oe ? hyperram_rwds : 1'bz;
`endif

    // control outputs for the four-state check
    wire [40:0] control_outputs = {usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, rgmii_txc, rgmii_txd,
                                   rgmii_tx_ctl, mdc, phy_rst_n, hram_ck, hram_ck_n, hram_cs_n,
                                   hram_rst_n, pwm_h, pwm_l, gate_en, adc_sclk, adc_cs_n, adc_sdi,
                                   uart_tx, led};

    // Domain resets are forced at the synchronizer request, so they end on the domain's own clock.
`define DUT_CORE_CLK   dut.clk_core
`define DUT_CORE_RST_N dut.rst_core_n
`define DUT_CORE_RESET dut.u_rst_core.rst_in_n
`define DUT_USB_RESET  dut.u_rst_usb.rst_in_n
`define DUT_BUS_VALID  dut.u_bus.busy
`define DUT_BUS_READY  dut.u_bus.target_ready
`define DUT_BUS_MASTER dut.u_bus.owner
`define DUT_BUS_WRITE  dut.u_bus.bus_write
`define DUT_BUS_ADDR   dut.u_bus.bus_addr
`define DUT_BUS_WDATA  dut.u_bus.bus_wdata
`define DUT_BUS_RDATA  dut.u_bus.target_rdata
`define DUT_BUS_ERROR  dut.u_bus.target_error
`define DUT_USB_DATA_OE dut.usb_data_oe
`define DUT_PERIOD_START dut.period_start
`define DUT_PERIOD_CYCLE dut.period_cycle
`define DUT_PERIOD_VALID dut.period_valid
`define DUT_EVENT_VALID  dut.sol_ev_valid
`define DUT_EVENT_CODE   dut.sol_ev_code
`define DUT_EVENT_DATA   dut.sol_ev_data
`define DUT_SIDE_WAIT    dut.u_solver.unit_wait
`endif
