# Top level, FPGA flow

TOP        := turini_top
TOP_BUILD  := $(BUILD)/top
SYNTH_DIR  := $(BUILD)/synth
PNR_DIR    := $(BUILD)/pnr
SEED       ?= 1
SEEDS      ?= 1 2 3 4
NEXTPNR    ?= nextpnr-ecp5
DEVICE     := --85k --package CABGA554 --speed 7
PNR_FLAGS  ?= --placer static --threads 3

# units not written yet fall back to private stand-ins
SOLVER_RTL := $(if $(wildcard rtl/solver/solver.v),$(sort $(wildcard rtl/solver/*.v)),$(TOP_BUILD)/standin/solver.v)
HOST_RTL   := $(if $(wildcard rtl/host/host_bridge.v),$(sort $(wildcard rtl/host/*.v)),$(TOP_BUILD)/standin/host_bridge.v)
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))

# units not built yet are placeholder modules in rtl/top
CPU_RTL    := $(if $(wildcard rtl/cpu/cpu_complex.v),$(sort $(wildcard rtl/cpu/*.v)),rtl/top/cpu_complex_stub.v)
ETH_RTL    := $(if $(wildcard rtl/eth/eth_mac.v),$(sort $(wildcard rtl/eth/*.v)),rtl/top/eth_mac_stub.v)
TRACE_RTL  := $(if $(wildcard rtl/trace/trace_top.v),$(sort $(wildcard rtl/trace/*.v)),rtl/top/trace_stub.v)
TOP_RTL    := $(filter-out %_stub.v,$(sort $(wildcard rtl/top/*.v)))
DESIGN_RTL := $(TOP_RTL) $(SOLVER_RTL) $(HOST_RTL) $(COMMON_RTL) $(CPU_RTL) $(ETH_RTL) $(TRACE_RTL)
INCLUDES   := -Irtl/gen -Irtl/solver -Irtl/host

WRAP_FPGA  := $(sort $(wildcard rtl/wrap/fpga/*.v))
WRAP_ASIC  := $(sort $(wildcard rtl/wrap/asic/*.v))
FPGA_MODELS := $(sort $(wildcard rtl/wrap/fpga/sim/*.v))

VERILATOR  ?= verilator
LINT_FLAGS := --lint-only -Wall --timing $(INCLUDES)

.PHONY: FORCE lint lint-top lint-wrap pins pins-check synth pack pnr pnr-seeds bit placement wrap-equiv wrap-map top-check

lint: lint-top

# whole design once per wrapper set, then every wrapper on its own
lint-top: pins-check lint-wrap
	@echo "lint: top level with FPGA wrappers"
	$(VERILATOR) $(LINT_FLAGS) --top-module $(TOP) $(DESIGN_RTL) $(WRAP_FPGA) $(FPGA_MODELS)
	@echo "lint: top level with ASIC wrappers"
	$(VERILATOR) $(LINT_FLAGS) --top-module $(TOP) $(DESIGN_RTL) $(WRAP_ASIC)

lint-wrap:
	@for f in $(WRAP_ASIC) $(WRAP_FPGA) $(FPGA_MODELS); do \
	  m=$$(basename $$f .v); echo "lint: $$f"; \
	  models=; case $$f in rtl/wrap/fpga/*) for x in $(FPGA_MODELS); do [ $$x = $$f ] || models="$$models $$x"; done;; esac; \
	  $(VERILATOR) $(LINT_FLAGS) --top-module $$m $$f $$models || exit 1; \
	done

# pin plan and its generated files
pins:
	$(PYTHON) tools/pinplan.py --top rtl/top/turini_top.v --lpf fpga/turini.lpf --doc doc/pins.rst

pins-check:
	$(PYTHON) tools/pinplan.py --top rtl/top/turini_top.v --lpf fpga/turini.lpf --doc doc/pins.rst --check

# ASIC and FPGA wrappers against each other
wrap-equiv:
	@mkdir -p $(TOP_BUILD)/equiv
	$(PYTHON) rtl/wrap/check/run_equiv.py --build $(TOP_BUILD)/equiv

# synthesis of the whole design
synth: $(SYNTH_DIR)/turini.json

# rebuild when the file list changes, not only the files
$(SYNTH_DIR)/files.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo "$(DESIGN_RTL) $(WRAP_FPGA)" | cmp -s - $@ || echo "$(DESIGN_RTL) $(WRAP_FPGA)" > $@

$(SYNTH_DIR)/turini.json: $(DESIGN_RTL) $(WRAP_FPGA) fpga/synth.ys $(SYNTH_DIR)/files.txt
	yosys -q -l $(SYNTH_DIR)/synth.log \
	  -p "read_verilog $(INCLUDES) $(DESIGN_RTL) $(WRAP_FPGA); script fpga/synth.ys; write_json $@.tmp"
	mv $@.tmp $@

# packing only, for CI
pack: $(SYNTH_DIR)/turini.json fpga/turini.lpf
	@mkdir -p $(PNR_DIR)
	$(NEXTPNR) $(DEVICE) --json $< --lpf fpga/turini.lpf --pack-only \
	  --log $(PNR_DIR)/pack.log --report $(PNR_DIR)/pack-report.json

# full place and route with one seed
pnr: $(SYNTH_DIR)/turini.json fpga/turini.lpf
	@mkdir -p $(PNR_DIR)/seed$(SEED)
	@rm -f $(PNR_DIR)/seed$(SEED)/crossings.txt $(PNR_DIR)/seed$(SEED)/kill_path.txt
	$(NEXTPNR) $(DEVICE) --json $< --lpf fpga/turini.lpf --seed $(SEED) $(PNR_FLAGS) \
	  --log $(PNR_DIR)/seed$(SEED)/pnr.log \
	  --report $(PNR_DIR)/seed$(SEED)/report.json --detailed-timing-report \
	  --write $(PNR_DIR)/seed$(SEED)/routed.json \
	  --textcfg $(PNR_DIR)/seed$(SEED)/turini.config
	$(PYTHON) fpga/check_crossings.py --report $(PNR_DIR)/seed$(SEED)/report.json --clocks doc/clocks.rst \
	  | tee $(PNR_DIR)/seed$(SEED)/crossings.txt; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) fpga/kill_path.py $(PNR_DIR)/seed$(SEED)/report.json \
	  | tee $(PNR_DIR)/seed$(SEED)/kill_path.txt; test $${PIPESTATUS[0]} -eq 0

# four seeds side by side with one thread each, failed seeds reported too
SEED_JOBS ?= 4

pnr-seeds: $(SYNTH_DIR)/turini.json
	@$(MAKE) --no-print-directory -j$(SEED_JOBS) $(addprefix pnr-seed-,$(SEEDS))
	@status=0; for s in $(SEEDS); do \
	  result=$$(cat $(PNR_DIR)/seed$$s.status); \
	  echo "seed $$s: $$result"; \
	  grep -h "crossings: \(clock\|PASS\|FAIL\|ERROR\)" $(PNR_DIR)/seed$$s/crossings.txt 2>/dev/null | sed 's/^/    /'; \
	  grep -h "kill-path: .*\(ns\|ERROR\)" $(PNR_DIR)/seed$$s/kill_path.txt 2>/dev/null | sed 's/^/    /'; \
	  [ "$$result" = pass ] || status=1; \
	done; exit $$status

pnr-seed-%:
	@mkdir -p $(PNR_DIR)
	@echo "pnr-seeds: seed $* started"
	@if $(MAKE) --no-print-directory pnr SEED=$* PNR_FLAGS="--placer static --router router2 --threads 1" \
	    > $(PNR_DIR)/seed$*.out 2>&1; then echo pass; else echo fail; fi > $(PNR_DIR)/seed$*.status
	@echo "pnr-seeds: seed $* $$(cat $(PNR_DIR)/seed$*.status)"

# every unit but the solver, which a register-window stand-in replaces, so
# that the other clocks, the crossings and the pad paths get routed figures
STANDIN_DIR := $(BUILD)/standin
STANDIN_VARS = SOLVER_RTL=fpga/standin/solver.v SYNTH_DIR=$(STANDIN_DIR)/synth PNR_DIR=$(STANDIN_DIR)/pnr

.PHONY: pnr-standin placement-standin bit-standin
pnr-standin:
	@$(MAKE) --no-print-directory pnr-seeds $(STANDIN_VARS)

placement-standin:
	@$(MAKE) --no-print-directory placement $(STANDIN_VARS)

bit-standin:
	@$(MAKE) --no-print-directory bit $(STANDIN_VARS)

# bitstream of one seed, routed first if needed
bit:
	@test -f $(PNR_DIR)/seed$(SEED)/turini.config || $(MAKE) --no-print-directory pnr SEED=$(SEED)
	ecppack --compress $(PNR_DIR)/seed$(SEED)/turini.config $(PNR_DIR)/seed$(SEED)/turini.bit

# small placement picture for run records
placement: $(PNR_DIR)/seed$(SEED)/routed.json
	$(PYTHON) fpga/placement_png.py $< $(PNR_DIR)/seed$(SEED)/placement.png

# register bus and top-level smoke tests, four-state, both wrapper sets
IVERILOG := iverilog -g2005 -Wall -Wno-timescale

top-check:
	@mkdir -p $(TOP_BUILD)/check
	@echo "top-check: register bus and system registers"
	$(IVERILOG) -o $(TOP_BUILD)/check/reg_bus.vvp rtl/top/check/reg_bus_tb.v rtl/top/reg_bus.v rtl/top/sys_regs.v rtl/top/cpu_complex_stub.v
	vvp -n $(TOP_BUILD)/check/reg_bus.vvp | tee $(TOP_BUILD)/check/reg_bus.log
	@grep -q "reg_bus: PASS" $(TOP_BUILD)/check/reg_bus.log
	@for w in asic fpga; do \
	  echo "top-check: top level with $$w wrappers"; \
	  models=; [ $$w = fpga ] && models="$(FPGA_MODELS)"; \
	  $(IVERILOG) $(INCLUDES) -o $(TOP_BUILD)/check/top_$$w.vvp rtl/top/check/top_smoke_tb.v \
	    $(DESIGN_RTL) rtl/wrap/$$w/*.v $$models || exit 1; \
	  vvp -n $(TOP_BUILD)/check/top_$$w.vvp | tee $(TOP_BUILD)/check/top_$$w.log; \
	  grep -q "top_smoke: PASS" $(TOP_BUILD)/check/top_$$w.log || exit 1; \
	done

# FPGA memory wrappers map to block RAM alone
wrap-map:
	$(PYTHON) rtl/wrap/check/run_map.py --build $(TOP_BUILD)/map
