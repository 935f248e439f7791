# Closed-loop periods at the top level against the model's loop
PERIOD_LOOP_DIR    := $(VERIF_DIR)/period_loop
PERIOD_LOOP_CASE   ?= period_loop_n2m1h4
PERIOD_LOOP_HALF   ?= 7
PERIOD_LOOP_WRITES ?= 3
PERIOD_LOOP_HEX    := $(PERIOD_LOOP_DIR)/$(PERIOD_LOOP_CASE)/period.hex
PERIOD_LOOP_ARGS    = +case=$(CASE_DIR)/$(PERIOD_LOOP_CASE) +directed=0 +period=$(PERIOD_LOOP_HEX) $(TB_PLUSARGS)
PERIOD_MARGIN_CASE := period_loop_n2m1h3
PERIOD_MARGIN_HEX  := $(PERIOD_LOOP_DIR)/$(PERIOD_MARGIN_CASE)/period.hex
PERIOD_MARGIN_ARGS  = +case=$(CASE_DIR)/$(PERIOD_MARGIN_CASE) +directed=0 +period=$(PERIOD_MARGIN_HEX) $(TB_PLUSARGS)

.PHONY: tb-period-loop tb-period-loop-long tb-period-loop-margin tb-period-loop-planted

$(PERIOD_LOOP_DIR)/%/period.hex: $(CASE_DIR)/%/problem.txt $(CASE_DIR)/%/schedule.txt $(MODEL_BIN) \
  tb/period_loop.py
	$(PYTHON) tb/period_loop.py $(CASE_DIR)/$* --model $(MODEL_BIN) --half-step $(PERIOD_LOOP_HALF) \
	  --l-writes $(PERIOD_LOOP_WRITES) -o $(@D)

tb-period-loop: $(VERIF_DIR)/fpga/tb_top $(call TB_CASE_FILES,$(PERIOD_LOOP_CASE)) $(PERIOD_LOOP_HEX)
	@echo "tb-period-loop: case $(PERIOD_LOOP_CASE)"
	$(VERIF_DIR)/fpga/tb_top $(PERIOD_LOOP_ARGS) | tee $(PERIOD_LOOP_DIR)/$(PERIOD_LOOP_CASE)/run.log; \
	  test $${PIPESTATUS[0]} -eq 0

# 16 periods with three underruns in a row, outside CI
tb-period-loop-long:
	$(MAKE) --no-print-directory tb-period-loop PERIOD_LOOP_CASE=period_loop_long_n2m1h4

# 4 periods whose solves start 59 cycles before the latest start of the
# model's window, the last one cut by the solve deadline, outside CI
tb-period-loop-margin:
	$(MAKE) --no-print-directory tb-period-loop PERIOD_LOOP_CASE=$(PERIOD_MARGIN_CASE)

# faults planted in copies of the RTL and of the expected results, each must be caught
tb-period-loop-planted: $(VERIF_DIR)/fpga/tb_top $(call TB_CASE_FILES,$(PERIOD_LOOP_CASE) $(PERIOD_MARGIN_CASE)) \
  $(PERIOD_LOOP_HEX) $(PERIOD_MARGIN_HEX)
	$(PYTHON) tb/period_loop_planted.py --harness $(VERIF_DIR)/fpga/tb_top --period-hex $(PERIOD_LOOP_HEX) \
	  --plusargs "$(PERIOD_LOOP_ARGS)" --margin-hex $(PERIOD_MARGIN_HEX) --margin-plusargs "$(PERIOD_MARGIN_ARGS)" \
	  --verilator "$(VERILATOR_TB)" --sources "$(TB_SOURCES) $(TB_FPGA_RTL)" \
	  --work $(PERIOD_LOOP_DIR)/planted

test-fast: tb-period-loop
