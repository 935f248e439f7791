# Host bridge: lint and out-of-context timing

HOST_SOURCES := rtl/host/host_bridge.v rtl/host/host_pins.v rtl/host/host_parser.v \
                rtl/host/host_response.v rtl/host/host_master.v
CDC_SOURCES  := rtl/common/cdc_fifo.v rtl/common/cdc_handshake.v \
                rtl/common/cdc_handshake_side.v rtl/common/cdc_sync2.v
HOST_WRAP    := rtl/wrap/asic/mem_dist.v rtl/wrap/asic/mem_sdp_2clk.v
HOST_WRAP_FPGA := rtl/wrap/fpga/mem_dist.v rtl/wrap/fpga/mem_sdp_2clk.v
HOST_BUILD   := $(BUILD)/host
HOST_SEEDS   ?= 1 2 3 4

.PHONY: host-lint host-ooc host-rate host-frames
lint: host-lint

host-lint:
	@echo "host: verilator lint of host_bridge"
	verilator --lint-only -Wall -Irtl/host $(HOST_SOURCES) $(CDC_SOURCES) $(HOST_WRAP) --top-module host_bridge
	@echo "host: verilator lint of cdc_fifo and cdc_reset_sync"
	verilator --lint-only -Wall $(CDC_SOURCES) rtl/wrap/asic/mem_sdp_2clk.v --top-module cdc_fifo
	verilator --lint-only -Wall rtl/common/cdc_reset_sync.v

# usb at 80 MHz and core at 67 MHz, a third above their rates
host-ooc:
	@mkdir -p $(HOST_BUILD)/ooc
	@echo "host: yosys synth_ecp5"
	yosys -q -l $(HOST_BUILD)/ooc/synth.log \
	    -p "script fpga/ooc/host/host_synth.ys; write_json $(HOST_BUILD)/ooc/host_bridge.json"
	@for seed in $(HOST_SEEDS); do \
	    echo "host: nextpnr-ecp5 seed $$seed"; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --json $(HOST_BUILD)/ooc/host_bridge.json \
	        --pre-pack fpga/ooc/host/host_clocks.py --seed $$seed \
	        --report $(HOST_BUILD)/ooc/report_$$seed.json \
	        -l $(HOST_BUILD)/ooc/pnr_$$seed.log -q || exit 1; \
	    grep -E "Max frequency|Max delay" $(HOST_BUILD)/ooc/pnr_$$seed.log | tail -4; \
	done

# Place the bridge on bank 0 pads and check which registers went into the
# I/O logic: the eight data outputs and RD#, WR#, OE#, SIWU#.
.PHONY: host-pads
host-pads:
	@mkdir -p $(HOST_BUILD)/pads
	$(PYTHON) fpga/ooc/host/host_pads_lpf.py $(HOST_BUILD)/pads/host_pads.lpf
	@echo "host: yosys synth_ecp5 with pads"
	yosys -q -l $(HOST_BUILD)/pads/synth.log \
	    -p "read_verilog -Irtl/host $(HOST_SOURCES) $(CDC_SOURCES) $(HOST_WRAP_FPGA) fpga/ooc/host/host_pads.v; \
	        synth_ecp5 -top host_pads -json $(HOST_BUILD)/pads/host_pads.json"
	@echo "host: nextpnr-ecp5 with pads"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(HOST_BUILD)/pads/host_pads.json \
	    --lpf $(HOST_BUILD)/pads/host_pads.lpf -l $(HOST_BUILD)/pads/pnr.log -q
	@packed=$$(grep "IOLOGIC component" $(HOST_BUILD)/pads/pnr.log | grep -c -E "usb_data_out|usb_rd_n|usb_wr_n|usb_oe_n|usb_siwu_n"); \
	echo "host: $$packed of 12 pad registers in the I/O logic"; \
	test "$$packed" -eq 12

# back-to-back response bytes leave at one per clock
host-rate:
	@mkdir -p $(HOST_BUILD)/rate
	iverilog -g2012 -o $(HOST_BUILD)/rate/pins_rate.vvp tb/host/pins_rate_tb.v rtl/host/host_pins.v rtl/wrap/asic/mem_dist.v
	vvp -n $(HOST_BUILD)/rate/pins_rate.vvp | tee $(HOST_BUILD)/rate/run.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q "pins_rate: PASS" $(HOST_BUILD)/rate/run.log

# 256-word frames through the assembled design with no stalls, outside CI
HOST_RATE_TB := $(BUILD)/host/frames
host-frames: $(HOST_RATE_TB)/tb_top
	$(HOST_RATE_TB)/tb_top +directed=0 +usb_rx_stall=0 +usb_tx_stall=0 | tee $(HOST_RATE_TB)/run.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) tools/host_frames.py $(HOST_RATE_TB)/run.log doc/host.rst

$(HOST_RATE_TB)/tb_top: $(TB_SOURCES) $(TB_HEADERS) $(TB_FPGA_RTL)
	@mkdir -p $(@D)
	$(VERILATOR_TB) +define+TB_RATE $(TB_SOURCES) $(TB_FPGA_RTL) -Mdir $(@D)/obj -o ../tb_top > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }
