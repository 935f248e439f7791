# Trace unit: lint and out-of-context timing

TRACE_RTL_FILES := rtl/trace/trace_top.v rtl/trace/trace_packer.v rtl/trace/trace_fifo.v \
                   rtl/trace/trace_hram.v rtl/trace/trace_readout.v
TRACE_CDC       := rtl/common/cdc_handshake.v rtl/common/cdc_handshake_side.v \
                   rtl/common/cdc_sync2.v rtl/common/cdc_reset_sync.v
TRACE_BUILD     := $(BUILD)/trace
TRACE_SEEDS     ?= 1 2

.PHONY: trace-lint trace-ooc
lint: trace-lint

trace-lint:
	@echo "trace: verilator lint with the FPGA wrappers"
	verilator --lint-only -Wall --top-module trace_top $(TRACE_RTL_FILES) $(TRACE_CDC) \
	    rtl/wrap/fpga/mem_sdp_2clk.v rtl/wrap/fpga/mem_dist.v rtl/wrap/fpga/ddr_in.v \
	    rtl/wrap/fpga/sim/IDDRX1F.v
	@echo "trace: verilator lint with the ASIC wrappers"
	verilator --lint-only -Wall --top-module trace_top $(TRACE_RTL_FILES) $(TRACE_CDC) \
	    rtl/wrap/asic/mem_sdp_2clk.v rtl/wrap/asic/mem_dist.v rtl/wrap/asic/ddr_in.v

# hram at 133 MHz, core at 67 MHz and usb at 80 MHz, a third above their rates.
# Out of context the RWDS pin has no pad, so its cell is the behavioural ddr_in.
trace-ooc:
	@mkdir -p $(TRACE_BUILD)/ooc
	printf 'ctx.addClock("clk", 67)\nctx.addClock("hram_clk", 133)\nctx.addClock("usb_clk", 80)\n' \
	    > $(TRACE_BUILD)/ooc/clocks.py
	@echo "trace: yosys synth_ecp5"
	yosys -q -l $(TRACE_BUILD)/ooc/synth.log \
	    -p "read_verilog $(TRACE_RTL_FILES) $(TRACE_CDC) rtl/wrap/fpga/mem_sdp_2clk.v rtl/wrap/fpga/mem_dist.v \
	        rtl/wrap/asic/ddr_in.v; \
	        synth_ecp5 -nowidelut -top trace_top; stat; write_json $(TRACE_BUILD)/ooc/trace_top.json"
	@for seed in $(TRACE_SEEDS); do \
	    echo "trace: nextpnr-ecp5 seed $$seed"; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --json $(TRACE_BUILD)/ooc/trace_top.json \
	        --pre-pack $(TRACE_BUILD)/ooc/clocks.py --seed $$seed \
	        --report $(TRACE_BUILD)/ooc/report_$$seed.json \
	        -l $(TRACE_BUILD)/ooc/pnr_$$seed.log -q || exit 1; \
	    grep -E "Max frequency|Max delay" $(TRACE_BUILD)/ooc/pnr_$$seed.log | tail -7; \
	done
