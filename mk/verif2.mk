# Fault cases and the netlist smoke test
FAULTS_DIR    := $(BUILD)/verif/faults
TB_FAULTS     ?= small_n2m1h4
VERILATOR_TB3 := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 3 +define+TB_FAULTS \
                 -Itb $(INCLUDES) --top-module tb_top
TB_BOARD_MODELS := tb/phy/rgmii_phy.v tb/hyperram/hyperram_model.v

.PHONY: tb-faults tb-gate

$(FAULTS_DIR)/tb_top: $(TB_SOURCES) $(TB_BOARD_MODELS) $(TB_HEADERS) $(TB_FPGA_RTL)
	@mkdir -p $(@D)
	$(VERILATOR_TB3) $(TB_SOURCES) $(TB_BOARD_MODELS) $(TB_FPGA_RTL) -Mdir $(@D)/obj -o ../tb_top > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

# ECC flips, ABORT, refused writes and the core reset edge on one small case
tb-faults: $(FAULTS_DIR)/tb_top $(call TB_CASE_FILES,$(TB_FAULTS)) $(CASE_DIR)/$(TB_FAULTS)/schedule.txt
	stdbuf -oL $(FAULTS_DIR)/tb_top +case=$(CASE_DIR)/$(TB_FAULTS) +directed=1 +faults=1 $(TB_PLUSARGS) \
	  | tee $(FAULTS_DIR)/$(TB_FAULTS).log; test $${PIPESTATUS[0]} -eq 0

# planted faults, each in its own copy of rtl/, must make their cases fail
PLANT_TABLE   := tests/cases/fault_planted.tsv
PLANTS        := $(shell awk -F'\t' '!/^\#/ {print $$1}' $(PLANT_TABLE))
PLANT_DIR     := $(BUILD)/verif/planted
PLANT_JOBS    ?= 3
PLANT_PATCH   := import sys; name, table, root = sys.argv[1:]; \
  row = [l.rstrip("\n").split("\t") for l in open(table) if l.startswith(name + "\t")][0]; \
  row = [field.replace("\\n", "\n") for field in row]; \
  path = root + "/" + row[1]; text = open(path).read(); \
  sys.exit("original text not found once in " + row[1]) if text.count(row[2]) != 1 else None; \
  open(path, "w").write(text.replace(row[2], row[3])); print(row[4], row[5])

.PHONY: tb-faults-planted

tb-faults-planted: $(call TB_CASE_FILES,$(TB_FAULTS)) $(CASE_DIR)/$(TB_FAULTS)/schedule.txt
	@rm -f $(PLANT_DIR)/*.status
	@$(MAKE) --no-print-directory -j$(PLANT_JOBS) $(addprefix planted-,$(PLANTS)); \
	status=0; for name in $(PLANTS); do \
	  echo "tb-faults-planted: $$name $$(cat $(PLANT_DIR)/$$name.status 2>/dev/null || echo missing)"; \
	  grep -q "^caught$$" $(PLANT_DIR)/$$name.status 2>/dev/null || status=1; \
	done; exit $$status

planted-%:
	@mkdir -p $(PLANT_DIR)
	@dir=$(PLANT_DIR)/$*; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	$(PYTHON) -c '$(PLANT_PATCH)' $* $(PLANT_TABLE) $$dir > $$dir/patch.txt \
	  || { echo "patch failed" > $(PLANT_DIR)/$*.status; exit 0; }; \
	set -- $$(cat $$dir/patch.txt); \
	mask=$$1; shift; \
	echo "planted-$*: built with the fault, cases $$*"; \
	$(subst -j 3,-j 1,$(VERILATOR_TB3)) -I$$dir/rtl/gen -I$$dir/rtl/solver -I$$dir/rtl/host \
	  $(TB_SOURCES) $(TB_BOARD_MODELS) $(patsubst rtl/%,$$dir/rtl/%,$(TB_FPGA_RTL)) -Mdir $$dir/obj -o ../tb_top > $$dir/build.log 2>&1 \
	  || { echo "build failed" > $(PLANT_DIR)/$*.status; exit 0; }; \
	stdbuf -oL $$dir/tb_top +case=$(CASE_DIR)/$(TB_FAULTS) +directed=0 +faults=1 +fault_mask=$$mask $(TB_PLUSARGS) \
	  > $$dir/run.log 2>&1; \
	result=caught; for name in "$$@"; do \
	  grep -q "FAIL $$name:\|fault case $$name FAILED" $$dir/run.log || result="missed $$name"; \
	done; \
	[ $$# -gt 0 ] || result="no cases listed"; \
	echo "$$result" > $(PLANT_DIR)/$*.status; echo "planted-$*: $$result"
