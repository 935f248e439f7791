# Motor I/O: lint with both wrapper sets and out-of-context timing

MOTOR_RTL    := rtl/cpu/motor_io.v rtl/cpu/period_timer.v rtl/cpu/pwm.v rtl/cpu/encoder.v \
                rtl/cpu/adc_port.v rtl/cpu/adc_port_spi.v rtl/cpu/kill_logic.v rtl/cpu/uart.v
MOTOR_CDC    := rtl/common/cdc_fifo.v rtl/common/cdc_handshake.v rtl/common/cdc_handshake_side.v \
                rtl/common/cdc_sync2.v rtl/common/cdc_reset_sync.v
MOTOR_BUILD  := $(BUILD)/motor
MOTOR_SEEDS  ?= 1 2 3
MOTOR_CLOCKS ?= fpga/ooc/motor/motor_clocks.py

.PHONY: motor-lint motor-ooc
lint: motor-lint

motor-lint: rtl/gen/solver_params.vh
	@echo "motor: verilator lint of motor_io with ASIC wrappers"
	verilator --lint-only -Wall --timing -Irtl/gen --top-module motor_io $(MOTOR_RTL) $(MOTOR_CDC) \
	    rtl/wrap/asic/osc_internal.v rtl/wrap/asic/mem_sdp_2clk.v
	@echo "motor: verilator lint of motor_io with FPGA wrappers"
	verilator --lint-only -Wall --timing -Irtl/gen --top-module motor_io $(MOTOR_RTL) $(MOTOR_CDC) \
	    rtl/wrap/fpga/osc_internal.v rtl/wrap/fpga/mem_sdp_2clk.v $(sort $(wildcard rtl/wrap/fpga/sim/*.v))

# core at 67 MHz, adc at 133 MHz and osc at 33.3 MHz, a third above their rates
motor-ooc: rtl/gen/solver_params.vh
	@mkdir -p $(MOTOR_BUILD)/ooc
	@echo "motor: yosys synth_ecp5"
	yosys -q -l $(MOTOR_BUILD)/ooc/synth.log \
	    -p "read_verilog -Irtl/gen $(MOTOR_RTL) $(MOTOR_CDC) rtl/wrap/fpga/osc_internal.v rtl/wrap/fpga/mem_sdp_2clk.v; \
	        synth_ecp5 -top motor_io -nowidelut; stat; write_json $(MOTOR_BUILD)/ooc/motor_io.json"
	@grep -A20 "=== motor_io ===" $(MOTOR_BUILD)/ooc/synth.log | grep -E "LUT4|CCU2C|TRELLIS_FF|DPR16X4|DP16KD|MULT18X18D|OSCG"
	@for seed in $(MOTOR_SEEDS); do \
	    echo "motor: nextpnr-ecp5 seed $$seed"; \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --json $(MOTOR_BUILD)/ooc/motor_io.json --pre-pack $(MOTOR_CLOCKS) --seed $$seed \
	        --report $(MOTOR_BUILD)/ooc/report_$$seed.json \
	        -l $(MOTOR_BUILD)/ooc/pnr_$$seed.log -q || exit 1; \
	    grep -E "Max frequency|Max delay" $(MOTOR_BUILD)/ooc/pnr_$$seed.log | tail -10; \
	done
