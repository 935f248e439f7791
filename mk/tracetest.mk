# Trace unit and HyperRAM testbench
TRACE_TEST_DIR  ?= $(BUILD)/tracetest
TRACE_RTL_DIR   ?= rtl/trace
TRACE_NAME      ?= trace
TRACE_TB        := tb/trace/tb_trace.v tb/hyperram/hyperram_model.v
TRACE_TB_DEPS   := $(TRACE_TB) tb/trace/tb_trace_cases.vh
TRACE_CELLS     := rtl/common/cdc_reset_sync.v rtl/common/cdc_sync2.v rtl/common/cdc_handshake.v \
                   rtl/common/cdc_handshake_side.v rtl/wrap/fpga/mem_sdp_2clk.v rtl/wrap/fpga/mem_dist.v \
                   rtl/wrap/fpga/ddr_in.v rtl/wrap/fpga/ddr_out.v \
                   rtl/wrap/fpga/sim/IDDRX1F.v rtl/wrap/fpga/sim/ODDRX1F.v
TRACE_CELLS_ASIC := rtl/common/cdc_reset_sync.v rtl/common/cdc_sync2.v rtl/common/cdc_handshake.v \
                   rtl/common/cdc_handshake_side.v rtl/wrap/asic/mem_sdp_2clk.v rtl/wrap/asic/mem_dist.v \
                   rtl/wrap/asic/ddr_in.v rtl/wrap/asic/ddr_out.v
TRACE_COMPARE   ?= basic reset_hram
TRACE_VERILATOR  = verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                   -j 4 -Itb/trace --top-module tb_trace
TRACE_CHECK      = $(PYTHON) tb/trace/check_trace.py
TRACE_SHORT     ?= basic overflow trigger_event trigger_bus trigger_sample trigger_manual \
                   reset_core reset_hram reset_usb $(TRACE_MURPHI)
TRACE_FULL_MS   ?= 100
TRACE_MURPHI    := $(shell sed -n 's/^scenario \(T[0-9]*\) .*/murphi_\L\1/p' tests/cases/murphi_trace_ring.txt)

.PHONY: trace-test trace-full trace-planted tracetest-lint

# one binary with the whole ring, one with a ring of 16 slots for the overrun
$(TRACE_TEST_DIR)/$(TRACE_NAME)/ring14/tb_trace: $(TRACE_TB_DEPS) $(wildcard $(TRACE_RTL_DIR)/*.v) $(TRACE_CELLS)
	@mkdir -p $(@D)
	$(TRACE_VERILATOR) -GRING_LOG2=14 $(TRACE_TB) $(wildcard $(TRACE_RTL_DIR)/*.v) $(TRACE_CELLS) \
	  -Mdir $(@D)/obj -o ../tb_trace > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(TRACE_TEST_DIR)/$(TRACE_NAME)/ring4/tb_trace: $(TRACE_TB_DEPS) $(wildcard $(TRACE_RTL_DIR)/*.v) $(TRACE_CELLS)
	@mkdir -p $(@D)
	$(TRACE_VERILATOR) -GRING_LOG2=4 $(TRACE_TB) $(wildcard $(TRACE_RTL_DIR)/*.v) $(TRACE_CELLS) \
	  -Mdir $(@D)/obj -o ../tb_trace > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(TRACE_TEST_DIR)/$(TRACE_NAME)/asic14/tb_trace: $(TRACE_TB_DEPS) $(wildcard $(TRACE_RTL_DIR)/*.v) $(TRACE_CELLS_ASIC)
	@mkdir -p $(@D)
	$(TRACE_VERILATOR) -GRING_LOG2=14 $(TRACE_TB) $(wildcard $(TRACE_RTL_DIR)/*.v) $(TRACE_CELLS_ASIC) \
	  -Mdir $(@D)/obj -o ../tb_trace > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

TRACE_BIN := $(TRACE_TEST_DIR)/$(TRACE_NAME)

# short cases for CI, each simulated and then checked
trace-test: $(TRACE_BIN)/ring14/tb_trace $(TRACE_BIN)/ring4/tb_trace $(TRACE_BIN)/asic14/tb_trace
	@mkdir -p $(TRACE_BIN)/runs
	@failed=; for name in $(TRACE_SHORT) overrun; do \
	  bin=$(TRACE_BIN)/ring14/tb_trace; [ $$name = overrun ] && bin=$(TRACE_BIN)/ring4/tb_trace; \
	  echo "trace-test: case $$name"; \
	  if ! $$bin +case=$$name +log=$(TRACE_BIN)/runs/$$name.log > $(TRACE_BIN)/runs/$$name.out 2>&1; then \
	    grep -h "FAIL\|ERROR" $(TRACE_BIN)/runs/$$name.out | head -10 | sed 's/^/    /'; \
	    failed="$$failed $$name"; continue; fi; \
	  grep -h "as expected\|MB/s" $(TRACE_BIN)/runs/$$name.out | sed 's/^/    /'; \
	  $(TRACE_CHECK) $(TRACE_BIN)/runs/$$name.log | sed 's/^/    /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$name"; \
	done; \
	for name in $(TRACE_COMPARE); do \
	  echo "trace-test: case $$name with the ASIC wrappers"; \
	  $(TRACE_BIN)/asic14/tb_trace +case=$$name +log=$(TRACE_BIN)/runs/$${name}_asic.log \
	    > $(TRACE_BIN)/runs/$${name}_asic.out 2>&1 || failed="$$failed $${name}_asic"; \
	  if cmp -s $(TRACE_BIN)/runs/$$name.log $(TRACE_BIN)/runs/$${name}_asic.log; then \
	    echo "    identical to the FPGA wrapper log"; \
	  else echo "    FAIL: differs from the FPGA wrapper log"; failed="$$failed $${name}_asic"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "trace-test: FAIL:$$failed"; exit 1; fi; \
	echo "trace-test: PASS, every case"

# the basic case at both ends of the assumed tCKD range
$(TRACE_TEST_DIR)/$(TRACE_NAME)/tckd%/tb_trace: $(TRACE_TB_DEPS) $(wildcard $(TRACE_RTL_DIR)/*.v) $(TRACE_CELLS)
	@mkdir -p $(@D)
	$(TRACE_VERILATOR) -GRING_LOG2=14 -GT_CKD=$* $(TRACE_TB) $(wildcard $(TRACE_RTL_DIR)/*.v) $(TRACE_CELLS) \
	  -Mdir $(@D)/obj -o ../tb_trace > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# full length, outside CI
trace-full: $(TRACE_BIN)/ring14/tb_trace $(TRACE_BIN)/tckd1.0/tb_trace $(TRACE_BIN)/tckd5.5/tb_trace
	@mkdir -p $(TRACE_BIN)/runs
	@failed=; for name in rate ring; do \
	  echo "trace-full: case $$name, $(TRACE_FULL_MS) ms"; \
	  start=$$(date +%s); \
	  stdbuf -oL $(TRACE_BIN)/ring14/tb_trace +case=$$name +ms=$(TRACE_FULL_MS) \
	    +log=$(TRACE_BIN)/runs/full_$$name.log | tee $(TRACE_BIN)/runs/full_$$name.out | sed 's/^/    /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$name"; \
	  echo "    simulated in $$(( $$(date +%s) - start )) s"; \
	  $(TRACE_CHECK) $(TRACE_BIN)/runs/full_$$name.log | sed 's/^/    /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$name"; \
	done; \
	for delay in 1.0 5.5; do \
	  echo "trace-full: case basic at tCKD $$delay ns"; \
	  $(TRACE_BIN)/tckd$$delay/tb_trace +case=basic +log=$(TRACE_BIN)/runs/tckd$$delay.log \
	    > $(TRACE_BIN)/runs/tckd$$delay.out 2>&1 || failed="$$failed tckd$$delay"; \
	  $(TRACE_CHECK) $(TRACE_BIN)/runs/tckd$$delay.log | tail -2 | sed 's/^/    /'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed tckd$$delay"; \
	done; \
	if [ -n "$$failed" ]; then echo "trace-full: FAIL:$$failed"; exit 1; fi; \
	echo "trace-full: PASS"

# lint of the testbench and model with both wrapper sets
tracetest-lint:
	verilator --lint-only -Wall --timing -Itb/trace --top-module tb_trace $(TRACE_TB) \
	  $(wildcard $(TRACE_RTL_DIR)/*.v) $(TRACE_CELLS)
	verilator --lint-only -Wall --timing -Itb/trace --top-module tb_trace $(TRACE_TB) \
	  $(wildcard $(TRACE_RTL_DIR)/*.v) $(TRACE_CELLS_ASIC)

# planted faults, each must be caught by its case
TRACE_PLANT_JOBS ?= 4

trace-planted: $(TRACE_BIN)/ring14/tb_trace
	$(PYTHON) tb/trace/planted.py --table tests/cases/trace_planted.tsv --build $(TRACE_TEST_DIR) \
	    --jobs $(TRACE_PLANT_JOBS)
