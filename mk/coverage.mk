# Merged RTL line coverage of every testbench
COV_DIR      := $(BUILD)/coverage
COV_MIN      ?= 90
COV_JOBS     ?= 3
COV_BENCHES  := top faults io refctl periodrho swap period trace mac cpu fw fp refactor recip
COV_RTL      := $(wildcard rtl/*/*.v rtl/*/*.vh rtl/wrap/*/*.v rtl/wrap/fpga/sim/*.v)
COV_DEPENDS  := $(wildcard tb/*.v tb/*.vh tb/board/*) $(COV_RTL)
COV_VERILATOR = verilator --binary --timing --coverage-line -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 1

# This file is read before the unit makefiles, so their variables appear in
# recipes only, where they are expanded after every file has been read.

.PHONY: coverage coverage-report cov-planted $(addprefix cov-,$(COV_BENCHES))

# Run every bench, then give one figure over the RTL of the FPGA build. The
# results are cleared first, so a bench that fails to build leaves no stale PASS.
coverage:
	@start=$$(date +%s); \
	rm -f $(foreach bench,$(COV_BENCHES),$(COV_DIR)/$(bench)/status); \
	echo "coverage: running $(COV_BENCHES) with line coverage, $(COV_JOBS) at a time"; \
	$(MAKE) --no-print-directory -k -j$(COV_JOBS) $(addprefix cov-,$(COV_BENCHES)); \
	$(MAKE) --no-print-directory coverage-report; status=$$?; \
	echo "coverage: $$(( $$(date +%s) - start )) s"; exit $$status

# The engine bench builds its factor stores with ENCODE 1, and the lanes
# with 0, so the store's encoder lines exist in that bench alone.
COV_DIFFER := refactor=rtl/solver/factor_store.v

coverage-report: $(COV_DIR)/hierarchy.json
	$(PYTHON) tools/covmerge.py --root . --out $(COV_DIR) --min $(COV_MIN) --hierarchy $< \
	  --sources "$(DESIGN_RTL) $(WRAP_FPGA)" --universe top,faults,io \
	  $(foreach bench,$(COV_BENCHES),--bench $(bench)=$(COV_DIR)/$(bench)) \
	  $(foreach item,$(COV_DIFFER),--differ $(item))

# modules below turini_top in the FPGA build, for the list of counted files
$(COV_DIR)/hierarchy.json: $(COV_RTL)
	@mkdir -p $(@D)
	verilator --json-only -Wno-fatal -Wno-lint -Wno-style $(INCLUDES) --top-module $(TOP) -Mdir $(@D)/hierarchy \
	  $(DESIGN_RTL) $(WRAP_FPGA) $(FPGA_MODELS) --json-only-output $@ > $(@D)/hierarchy.log 2>&1 \
	  || { tail -20 $(@D)/hierarchy.log; exit 1; }

# Each bench writes its data files under dat/, the names it must have
# written into expected.txt and PASS or FAIL into status. A run that fails,
# in the simulator or in a check after it, is listed in failed.txt, and its
# data file never counts.
COV_START = rm -rf $(COV_DIR)/$(1)/dat $(COV_DIR)/$(1)/log $(COV_DIR)/$(1)/status $(COV_DIR)/$(1)/expected.txt \
  $(COV_DIR)/$(1)/failed.txt; mkdir -p $(COV_DIR)/$(1)/dat $(COV_DIR)/$(1)/log; touch $(COV_DIR)/$(1)/failed.txt; failed=
COV_FAIL = { failed="$$failed $(2)$(3)"; echo $(2).dat >> $(COV_DIR)/$(1)/failed.txt; }
COV_RUN = echo "cov-$(1): $(2)"; echo $(2).dat >> $(COV_DIR)/$(1)/expected.txt; \
  $(3) +verilator+coverage+file+$(COV_DIR)/$(1)/dat/$(2).dat > $(COV_DIR)/$(1)/log/$(2).log 2>&1 \
  || $(call COV_FAIL,$(1),$(2))
COV_END = if [ -n "$$failed" ]; then echo "FAIL:$$failed" > $(COV_DIR)/$(1)/status; echo "cov-$(1): FAIL:$$failed"; \
  else echo PASS > $(COV_DIR)/$(1)/status; echo "cov-$(1): PASS"; fi

# top-level testbench: the short cases, the closed loop and the coverage cases
COV_TOP_CASES ?= small_n2m1h4
COV_TOP_MASK  ?= 7F

$(COV_DIR)/top/tb_top $(COV_DIR)/faults/tb_top: $(COV_DIR)/%/tb_top: $(COV_DEPENDS)
	@mkdir -p $(@D)
	@echo "cov-$*: building the top-level testbench"
	$(COV_VERILATOR) $(if $(filter faults,$*),+define+TB_FAULTS,+define+TB_COV) -Itb $(INCLUDES) \
	  --top-module tb_top $(TB_SOURCES) $(if $(filter faults,$*),$(TB_BOARD_MODELS)) $(TB_FPGA_RTL) \
	  -Mdir $(@D)/obj -o ../tb_top > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

cov-top:
	@$(MAKE) --no-print-directory $(COV_DIR)/top/tb_top $(call TB_CASE_FILES,$(TB_SHORT) $(COV_TOP_CASES)) \
	  $(call TB_CASE_FILES,$(PERIOD_LOOP_CASE)) $(PERIOD_LOOP_HEX)
	@$(call COV_START,top); directed=2; \
	for name in $(TB_SHORT); do \
	  $(call COV_RUN,top,short_$$name,$(COV_DIR)/top/tb_top +case=$(CASE_DIR)/$$name +directed=$$directed $(TB_PLUSARGS)); \
	  directed=1; \
	done; \
	$(call COV_RUN,top,period_loop,$(COV_DIR)/top/tb_top $(PERIOD_LOOP_ARGS)); \
	for name in $(COV_TOP_CASES); do \
	  $(call COV_RUN,top,cov_$$name,$(COV_DIR)/top/tb_top +case=$(CASE_DIR)/$$name +directed=0 \
	    +cov=$(COV_TOP_MASK) +iterations=1 $(TB_PLUSARGS)); \
	done; \
	$(call COV_END,top)

# fault cases
cov-faults:
	@$(MAKE) --no-print-directory $(COV_DIR)/faults/tb_top $(call TB_CASE_FILES,$(TB_FAULTS)) \
	  $(CASE_DIR)/$(TB_FAULTS)/schedule.txt
	@$(call COV_START,faults); \
	$(call COV_RUN,faults,$(TB_FAULTS),$(COV_DIR)/faults/tb_top +case=$(CASE_DIR)/$(TB_FAULTS) +directed=1 \
	  +faults=1 $(TB_PLUSARGS)); \
	$(call COV_END,faults)

# motor I/O and CPU cases at the top level, short versions as in CI
$(COV_DIR)/io/tb_top: $(COV_DEPENDS)
	@mkdir -p $(@D)
	@echo "cov-io: building the motor I/O testbench"
	$(COV_VERILATOR) +define+TB_IO -Itb $(INCLUDES) --top-module tb_top $(IO_SOURCES) $(TB_FPGA_RTL) \
	  -Mdir $(@D)/obj -o ../tb_top > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

cov-io: $(COV_DIR)/io/tb_top
	@$(call COV_START,io); \
	for pair in $(IO_SHORT_CASES); do \
	  name=$${pair%%:*}; mask=$${pair##*:}; \
	  $(call COV_RUN,io,io_$$name,$(COV_DIR)/io/tb_top +io=$$mask +io_short=1 $(IO_PLUSARGS)); \
	done; \
	$(call COV_END,io)

# period controller alone
$(COV_DIR)/period/tb_period: tb/period/tb_period.v $(COV_RTL)
	@mkdir -p $(@D)
	@echo "cov-period: building the period controller testbench"
	$(COV_VERILATOR) -Irtl/gen -Irtl/solver --top-module tb_period $(PERIOD_TB) $(PERIOD_RTL) rtl/wrap/fpga/mem_sdp.v \
	  -Mdir $(@D)/obj -o ../tb_period > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

cov-period:
	@$(MAKE) --no-print-directory $(COV_DIR)/period/tb_period \
	  $(foreach case,$(PERIOD_CASES),$(PERIOD_BUILD)/$(case)/stim.hex)
	@$(call COV_START,period); \
	for name in $(PERIOD_CASES); do \
	  $(call COV_RUN,period,$$name,$(COV_DIR)/period/tb_period +case=$(PERIOD_BUILD)/$$name); \
	done; \
	$(call COV_END,period)

# trace unit with the HyperRAM model, each run checked by the trace checker
$(COV_DIR)/trace/ring14/tb_trace $(COV_DIR)/trace/ring4/tb_trace: $(COV_DIR)/trace/ring%/tb_trace: $(wildcard tb/trace/*.v tb/trace/*.vh tb/hyperram/*.v) $(COV_RTL)
	@mkdir -p $(@D)
	@echo "cov-trace: building the trace testbench, ring of 2^$* slots"
	$(COV_VERILATOR) -O2 -Itb/trace --top-module tb_trace -GRING_LOG2=$* $(TRACE_TB) $(wildcard rtl/trace/*.v) \
	  $(TRACE_CELLS) -Mdir $(@D)/obj -o ../tb_trace > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

cov-trace: $(COV_DIR)/trace/ring14/tb_trace $(COV_DIR)/trace/ring4/tb_trace
	@$(call COV_START,trace); \
	for name in $(TRACE_SHORT) overrun; do \
	  bin=$(COV_DIR)/trace/ring14/tb_trace; [ $$name = overrun ] && bin=$(COV_DIR)/trace/ring4/tb_trace; \
	  $(call COV_RUN,trace,$$name,$$bin +case=$$name +log=$(COV_DIR)/trace/log/$$name.trace); \
	  $(TRACE_CHECK) $(COV_DIR)/trace/log/$$name.trace > $(COV_DIR)/trace/log/$$name.check 2>&1 \
	    || $(call COV_FAIL,trace,$$name,(checker)); \
	done; \
	$(call COV_END,trace)

# MAC acceptance cases of CI, one binary each
$(COV_DIR)/mac/%/tb_mac: $(wildcard tb/mac/*.v tb/mac/*.vh tb/mac/*.vlt tb/phy/*.v) $(COV_RTL)
	@mkdir -p $(@D)
	@echo "cov-mac: building case $*"
	define=$$(echo $* | tr a-z A-Z); \
	$(COV_VERILATOR) -Itb/mac --top-module tb_mac +define+MAC_CASE_$$define \
	  $(MACTEST_TB) $(MACTEST_RTL) -Mdir $(@D)/obj -o ../tb_mac > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

cov-mac:
	@$(MAKE) --no-print-directory $(foreach case,$(MACTEST_CASES),$(COV_DIR)/mac/$(case)/tb_mac)
	@$(call COV_START,mac); \
	for name in $(MACTEST_CASES); do \
	  $(call COV_RUN,mac,$$name,$(COV_DIR)/mac/$$name/tb_mac +case=$$name +scale=1 +limit_ms=100); \
	  grep -q "tb: PASS case $$name" $(COV_DIR)/mac/log/$$name.log || $(call COV_FAIL,mac,$$name,(no PASS line)); \
	done; \
	$(call COV_END,mac)

# CPU core against the instruction-set model, as cpu-check runs it. The
# wrapper script names each data file after its program, and every program
# that lockstep.py passes must have left one.
$(COV_DIR)/cpu/tb_core: tb/cov/tb_core_cov.cpp tests/cpu/tb_core.cpp $(COV_RTL)
	@mkdir -p $(@D)
	@echo "cov-cpu: building the core testbench"
	$(VERILATOR) --cc --exe --build -j 1 -O2 --x-assign unique --x-initial unique --coverage-line \
	  -Wno-fatal -Wno-lint -Wno-style $(INCLUDES) --top-module rv32_core \
	  -Mdir $(@D)/obj -o ../tb_core $(CPU_CORE) $(COMMON_RTL) $(WRAP_FPGA) $(FPGA_MODELS) \
	  $(abspath tb/cov/tb_core_cov.cpp) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

COV_LOCKSTEP = cd $(CPU_TESTS) && COV_BENCH=$(abspath $(COV_DIR)/cpu/tb_core) COV_DATA=$(abspath $(COV_DIR)/cpu/dat) \
  BUILD=$(abspath $(COV_DIR)/cpu/work) $(PYTHON) lockstep.py --bench $(abspath tb/cov/covwrap.sh)

cov-cpu: $(COV_DIR)/cpu/tb_core
	@$(call COV_START,cpu); \
	for run in "stall directed" "stall --seed 1 random --count 6 --length 4000" \
	    "timing --stall 0 --zero-wait 0 --timing directed" \
	    "timing --stall 0 --zero-wait 0 --timing --seed 101 random --count 2 --length 4000"; do \
	  tag=$${run%% *}; options=$${run#* }; \
	  echo "cov-cpu: lockstep.py $$options"; \
	  ( export COV_TAG=$$tag; $(COV_LOCKSTEP) $$options ) > $(COV_DIR)/cpu/log/lockstep.log 2>&1 \
	    || failed="$$failed $$tag($$options)"; \
	  sed -n "s/^lockstep: \([a-z0-9_]*\): .*PASS$$/$${tag}_\1.dat/p" $(COV_DIR)/cpu/log/lockstep.log \
	    >> $(COV_DIR)/cpu/expected.txt; \
	  cat $(COV_DIR)/cpu/log/lockstep.log >> $(COV_DIR)/cpu/log/all.log; \
	done; \
	grep -q . $(COV_DIR)/cpu/expected.txt || failed="$$failed (no program passed)"; \
	$(call COV_END,cpu)

# firmware periods on the CPU complex
$(COV_DIR)/fw/tb_fw: tests/cpu/tb_fw.v $(COV_RTL)
	@mkdir -p $(@D)
	@echo "cov-fw: building the firmware testbench"
	$(COV_VERILATOR) $(INCLUDES) --top-module tb_fw -Mdir $(@D)/obj -o ../tb_fw $(CPU_TESTS)/tb_fw.v \
	  $(sort $(wildcard rtl/cpu/*.v)) $(COMMON_RTL) $(WRAP_FPGA) $(FPGA_MODELS) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

cov-fw:
	@$(MAKE) --no-print-directory $(COV_DIR)/fw/tb_fw $(FW_IMAGE)
	@$(call COV_START,fw); \
	echo fw_firmware.dat > $(COV_DIR)/fw/expected.txt; \
	echo "cov-fw: fw_rtl.py"; \
	( cd $(CPU_TESTS) && COV_BENCH=$(abspath $(COV_DIR)/fw/tb_fw) COV_DATA=$(abspath $(COV_DIR)/fw/dat) COV_TAG=fw \
	    BUILD=$(abspath $(COV_DIR)/fw/work) $(PYTHON) fw_rtl.py --bench $(abspath tb/cov/covwrap.sh) \
	    --image $(abspath $(FW_IMAGE)) ) > $(COV_DIR)/fw/log/fw_rtl.log 2>&1 || $(call COV_FAIL,fw,fw_firmware); \
	$(call COV_END,fw)

# FP adder and multiplier on the hand-derived boundary vectors
$(COV_DIR)/fp/tb_fp: tb/fp/tb_fp.v $(COV_RTL)
	@mkdir -p $(@D)
	@echo "cov-fp: building the FP unit testbench"
	$(COV_VERILATOR) --top-module tb_fp tb/fp/tb_fp.v rtl/solver/fp_add.v rtl/solver/fp_mul.v \
	  -Mdir $(@D)/obj -o ../tb_fp > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

cov-fp: $(COV_DIR)/fp/tb_fp
	@$(call COV_START,fp); \
	$(call COV_RUN,fp,boundary,$(PYTHON) tb/cov/fp_vectors.py --bench $(COV_DIR)/fp/tb_fp \
	  --vectors tests/cases/verif_fp_boundary.txt --params rtl/params.json --work $(COV_DIR)/fp/work); \
	$(call COV_END,fp)

# refactorization control through the host port, the cases and checker of tb-refctl
$(COV_DIR)/refctl/tb_refctl: tb/refctl/tb_refctl.v tb/usb_fifo_model.v $(wildcard tb/*.vh tb/refctl/*.vh) $(COV_RTL)
	@mkdir -p $(@D)
	@echo "cov-refctl: building the refactorization control testbench"
	$(subst -j 3,-j 1,$(call REFCTL_VERILATOR,.)) --coverage-line $(REFCTL_TB) $(call REFCTL_RTL_OF,.) \
	  -Mdir $(@D)/obj -o ../tb_refctl > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

COV_REFCTL_ITERATIONS ?= 40

cov-refctl:
	@$(MAKE) --no-print-directory $(COV_DIR)/refctl/tb_refctl $(REFCTL_DIR)/refctl_check \
	  $(REFCTL_DIR)/cases/$(REFCTL_CASE)/load.hex $(REFCTL_DIR)/cases/$(REFCTL_CASE)/expect.hex
	@$(call COV_START,refctl); \
	$(call COV_RUN,refctl,$(REFCTL_CASE),$(COV_DIR)/refctl/tb_refctl +case=$(REFCTL_DIR)/cases/$(REFCTL_CASE) \
	  +refctl_mask=$(REFCTL_MASK) +refctl_log=$(COV_DIR)/refctl/log/refctl.log \
	  +adapt_iterations=$(COV_REFCTL_ITERATIONS) $(REFCTL_ARGS)); \
	echo "cov-refctl: refctl_check"; \
	$(REFCTL_DIR)/refctl_check --params $(MODEL_PARAMS) $(CASE_DIR)/$(REFCTL_CASE)/problem.txt \
	  $(CASE_DIR)/$(REFCTL_CASE)/schedule.txt $(COV_DIR)/refctl/log/refctl.log > $(COV_DIR)/refctl/log/check.log 2>&1 \
	  || $(call COV_FAIL,refctl,$(REFCTL_CASE),(checker)); \
	$(call COV_END,refctl)

# rho changes in the periodic loop, the short case of tb-period-rho
$(COV_DIR)/periodrho/tb_periodrho: tb/periodrho/tb_periodrho.v tb/usb_fifo_model.v $(wildcard tb/*.vh tb/periodrho/*.vh) \
  $(COV_RTL)
	@mkdir -p $(@D)
	@echo "cov-periodrho: building the periodic rho testbench"
	$(subst -j 3,-j 1,$(call PERIODRHO_VERILATOR,.)) --coverage-line $(PERIODRHO_TB) $(call PERIODRHO_RTL_OF,.) \
	  -Mdir $(@D)/obj -o ../tb_periodrho > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# run_periodrho.py runs the testbench a second time when the RTL's swap
# points change the expected results, and that run then rewrites the data file.
cov-periodrho:
	@$(MAKE) --no-print-directory $(COV_DIR)/periodrho/tb_periodrho $(CASE_DIR)/$(PERIODRHO_CASE)/scenario.txt \
	  $(PERIODRHO_DIR)/cases/$(PERIODRHO_CASE)/load.hex $(PERIODRHO_DIR)/cases/$(PERIODRHO_CASE)/expect.hex
	@$(call COV_START,periodrho); \
	name=$(PERIODRHO_CASE); echo "cov-periodrho: $$name"; echo $$name.dat >> $(COV_DIR)/periodrho/expected.txt; \
	$(PYTHON) tb/periodrho/run_periodrho.py $(CASE_DIR)/$$name --tb-case $(PERIODRHO_DIR)/cases/$$name \
	  --model $(MODEL_BIN) --params $(MODEL_PARAMS) --harness $(COV_DIR)/periodrho/tb_periodrho \
	  --work $(COV_DIR)/periodrho/work --refactor-cycles $(PERIODRHO_CYCLES) \
	  --plusargs "$(PERIODRHO_ARGS) +verilator+coverage+file+$(COV_DIR)/periodrho/dat/$$name.dat" \
	  > $(COV_DIR)/periodrho/log/$$name.log 2>&1 || $(call COV_FAIL,periodrho,$$name); \
	$(call COV_END,periodrho)

# run_swap.py builds its own testbench, here with line coverage and one job
COV_SWAP_PLANT ?=

cov-swap:
	@$(MAKE) --no-print-directory $(MODEL_BIN) case-$(REFACTOR_SWAP_CASE) rtl/gen/solver_params.vh
	@$(call COV_START,swap); \
	name=$(REFACTOR_SWAP_CASE); echo "cov-swap: $$name"; echo $$name.dat >> $(COV_DIR)/swap/expected.txt; \
	$(PYTHON) tb/refactor/run_swap.py --case $(CASE_DIR)/$$name --model $(MODEL_BIN) --work $(COV_DIR)/swap/work \
	  --jobs 1 --verilator-flag=--coverage-line $(if $(COV_SWAP_PLANT),--plant $(COV_SWAP_PLANT)) \
	  --plusarg verilator+coverage+file+$(abspath $(COV_DIR))/swap/dat/$$name.dat \
	  > $(COV_DIR)/swap/log/$$name.log 2>&1 \
	  || $(call COV_FAIL,swap,$$name); \
	$(call COV_END,swap)

# engine alone with the eight factor stores, the runs of tests/test_refactor.py
# that must pass: two rho, a core reset in a run, a corrected and a double error
COV_REFACTOR_RUNS ?= rho_m4:-4: rho_p3:3: reset:2:reset_at=9000 \
                     single:0:inject_entry=100,inject_mode=1 double:0:inject_entry=100,inject_mode=2

cov-refactor:
	@$(MAKE) --no-print-directory $(MODEL_BIN) case-small_n4m2h8
	@$(call COV_START,refactor); \
	for run in $(COV_REFACTOR_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; rho=$${rest%%:*}; extra=; \
	  for plusarg in $$(echo $${rest#*:} | tr , ' '); do extra="$$extra --plusarg $$plusarg"; done; \
	  echo "cov-refactor: $$name"; echo $$name.dat >> $(COV_DIR)/refactor/expected.txt; \
	  $(PYTHON) tb/refactor/run_refactor.py --case $(CASE_DIR)/small_n4m2h8 \
	    --rho-k $$rho --model $(MODEL_BIN) --work $(COV_DIR)/refactor/work $$extra \
	    --jobs 1 --verilator-flag=--coverage-line \
	    --plusarg verilator+coverage+file+$(abspath $(COV_DIR))/refactor/dat/$$name.dat \
	    > $(COV_DIR)/refactor/log/$$name.log 2>&1 || $(call COV_FAIL,refactor,$$name); \
	done; \
	$(call COV_END,refactor)

# reciprocal alone, the hand-picked classes and the random run of
# tests/test_refactor.py. run_recip.py starts the harness once per group,
# so each invocation runs through covwrap.sh with its own data file.
$(COV_DIR)/recip/tb_recip: tb/refactor/tb_recip.v rtl/solver/fp_recip.v
	@mkdir -p $(@D)
	@echo "cov-recip: building the reciprocal testbench"
	$(COV_VERILATOR) --top-module tb_recip tb/refactor/tb_recip.v rtl/solver/fp_recip.v \
	  -Mdir $(@D)/obj -o ../tb_recip > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

COV_RECIP = echo "cov-recip: $(1)"; echo $(1)_run.dat >> $(COV_DIR)/recip/expected.txt; \
  COV_BENCH=$(abspath $(COV_DIR)/recip/tb_recip) COV_DATA=$(abspath $(COV_DIR)/recip/dat) COV_TAG=$(1) \
  $(PYTHON) tb/refactor/run_recip.py --harness tb/cov/covwrap.sh --model $(MODEL_BIN) $(2) \
  > $(COV_DIR)/recip/log/$(1).log 2>&1 || $(call COV_FAIL,recip,$(1)_run)

cov-recip: $(COV_DIR)/recip/tb_recip
	@$(MAKE) --no-print-directory $(MODEL_BIN)
	@$(call COV_START,recip); \
	$(call COV_RECIP,classes,); \
	$(call COV_RECIP,random,--random 50000); \
	$(call COV_END,recip)

# faults planted in copies of rtl/, each must make its coverage case fail
COV_PLANT_JOBS ?= 3
COV_PLANT_ONLY ?=

cov-planted:
	@$(MAKE) --no-print-directory $(call TB_CASE_FILES,$(COV_TOP_CASES))
	$(PYTHON) tb/cov/planted.py --table tests/cases/cov_planted.tsv --build $(COV_DIR)/planted --jobs $(COV_PLANT_JOBS) \
	  --verilator "$(subst --coverage-line ,,$(COV_VERILATOR)) +define+TB_COV -Itb $(INCLUDES) --top-module tb_top" \
	  --sources "$(TB_SOURCES) $(TB_FPGA_RTL)" --timeout 900 $(if $(COV_PLANT_ONLY),--only $(COV_PLANT_ONLY)) \
	  --plusargs "+case=$(CASE_DIR)/$(firstword $(COV_TOP_CASES)) +directed=0 +iterations=1 $(TB_PLUSARGS)"
