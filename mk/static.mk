# Static checks of reset assertion and memory inference

STATIC_DIR      := $(BUILD)/static
STATIC_INCLUDES  = $(patsubst -I%,--include %,$(INCLUDES))

# files under check, replaced by the planted runs below
RESET_RTL ?= $(DESIGN_RTL)
MEM_RTL   ?= $(DESIGN_RTL)

# FPGA netlist, make synth's own unless given
MEM_FPGA  ?=

.PHONY: reset-check mem-check reset-check-planted mem-check-planted

# asynchronous resets under a running reader, on the elaborated design
reset-check:
	@echo "reset-check: $(words $(RESET_RTL)) files, report in $(STATIC_DIR)/resets/findings.txt"
	$(PYTHON) fpga/check_resets.py --clocks doc/clocks.rst $(STATIC_INCLUDES) --wrappers "$(WRAP_ASIC)" \
	  --build $(STATIC_DIR)/resets $(RESET_RTL)

# memories outside the wrappers, in the ASIC elaboration and the FPGA netlist
mem-check: $(if $(MEM_FPGA),,synth)
	@echo "mem-check: $(words $(MEM_RTL)) files, FPGA netlist $(or $(MEM_FPGA),$(SYNTH_DIR)/turini.json)"
	$(PYTHON) fpga/check_memories.py $(STATIC_INCLUDES) --wrappers "$(WRAP_ASIC)" \
	  --fpga $(or $(MEM_FPGA),$(SYNTH_DIR)/turini.json) --build $(STATIC_DIR)/memories $(MEM_RTL)

# Each planted run must fail and name the planted fault. A check that
# passed, or failed only on the faults already in the tree, fails the target.
reset-check-planted:
	@mkdir -p $(STATIC_DIR)/plant
	$(PYTHON) tools/plant_static.py cdc_fifo_unguarded $(STATIC_DIR)/plant/cdc_fifo.v
	@if $(MAKE) --no-print-directory reset-check STATIC_DIR=$(STATIC_DIR)/plant \
	    RESET_RTL="$(filter-out rtl/common/cdc_fifo.v,$(DESIGN_RTL)) $(STATIC_DIR)/plant/cdc_fifo.v" \
	    > $(STATIC_DIR)/plant/resets.log 2>&1; then \
	  echo "reset-check-planted: FAIL, the check passed"; exit 1; fi
	@grep "FINDING u_host\.\(command\|response\)_fifo\.\(wr\|rd\)_gray " $(STATIC_DIR)/plant/resets.log \
	  || { echo "reset-check-planted: FAIL, no finding on a host FIFO pointer"; exit 1; }
	@echo "reset-check-planted: PASS, the unguarded FIFO pointers were reported"

mem-check-planted: synth
	@mkdir -p $(STATIC_DIR)/plant
	$(PYTHON) tools/plant_static.py register_file_array $(STATIC_DIR)/plant/rv32_core.v
	@if $(MAKE) --no-print-directory mem-check STATIC_DIR=$(STATIC_DIR)/plant \
	    MEM_RTL="$(filter-out rtl/cpu/rv32_core.v,$(DESIGN_RTL)) $(STATIC_DIR)/plant/rv32_core.v" \
	    > $(STATIC_DIR)/plant/memories.log 2>&1; then \
	  echo "mem-check-planted: FAIL, the check passed"; exit 1; fi
	@grep "OUTSIDE module rv32_core array registers, 32 x 32 bits" $(STATIC_DIR)/plant/memories.log \
	  || { echo "mem-check-planted: FAIL, the register file array was not reported"; exit 1; }
	@echo "mem-check-planted: PASS, the register file array was reported"
