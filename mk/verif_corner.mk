# Corner cases at the top level, on the fault testbench build
CORNER_DIR := $(BUILD)/verif/corner

.PHONY: tb-corner tb-corner-solver tb-corner-board

tb-corner: tb-corner-solver tb-corner-board

# solver cases, +corner bits 0 to 4, on cases of their own
CORNER_SOLVER_MASK  := 1F
CORNER_SOLVER_CASES := corner_n3m2h4 corner_relane_n3m2h4 corner_n2m1h3 corner_loop_n3m1h3
CORNER_SOLVER_FILES  = $(call TB_CASE_FILES,$(CORNER_SOLVER_CASES)) $(CASE_DIR)/corner_n3m2h4/engine.hex \
                       $(CASE_DIR)/corner_loop_n3m1h3/actions.hex
CORNER_CHECKS       := ^ERROR: \|%Error: [a-z_]*\.v:\|%Error: rtl/\|ignored due to +verilator

# the same problem with every lane stream moved to the next lane down
$(BUILD)/cases/corner_relane_n3m2h4/problem.txt: $(BUILD)/cases/corner_n3m2h4/problem.txt
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/cases/corner_relane_n3m2h4/schedule.txt: $(BUILD)/cases/corner_n3m2h4/schedule.txt \
  $(BUILD)/cases/corner_relane_n3m2h4/problem.txt tools/relane.py tools/schedc.py tools/sched_check.py
	$(PYTHON) tools/relane.py $< -o $@.tmp
	$(PYTHON) tools/schedc.py check $@.tmp --problem $(word 2,$^) --params $(SCHED_PARAMS)
	mv $@.tmp $@

# engine flow: no L plane, no CONFIG, engine tables
$(BUILD)/cases/%/engine.hex: $(BUILD)/cases/%/problem.txt $(BUILD)/cases/%/schedule.txt \
  tools/engine_load.py tools/mkload.py tools/refprog.py
	$(PYTHON) tools/engine_load.py $(word 1,$^) $(word 2,$^) -o $@

# three periods of the model's loop, with host actions that never reach a slice
$(BUILD)/cases/%/actions.hex: $(BUILD)/cases/%/problem.txt $(BUILD)/cases/%/schedule.txt \
  $(BUILD)/cases/%/scenario.txt $(BUILD)/model/turini_model tools/quiet_loop.py tb/period_loop.py
	$(PYTHON) tools/quiet_loop.py $(@D) --model $(MODEL_BIN) --periods 3 -o $(@D)

# The design's own crossbar and port checks stop a run at their first
# message. Raise the limit so that every case reaches its own checks, then
# fail the run on any such message.
tb-corner-solver: $(FAULTS_DIR)/tb_top $(call TB_CASE_FILES,$(TB_FAULTS)) $(CORNER_SOLVER_FILES)
	@mkdir -p $(CORNER_DIR)
	@status=0; stdbuf -oL $(FAULTS_DIR)/tb_top +case=$(CASE_DIR)/$(TB_FAULTS) +directed=0 \
	  +corner=$(CORNER_SOLVER_MASK) +corner_root=$(CASE_DIR) +verilator+error+limit+10000 $(TB_PLUSARGS) 2>&1 \
	  | tee $(CORNER_DIR)/solver.log; test $${PIPESTATUS[0]} -eq 0 || status=1; \
	if grep -q "$(CORNER_CHECKS)" $(CORNER_DIR)/solver.log; then \
	  echo "tb-corner-solver: $$(grep -c "$(CORNER_CHECKS)" $(CORNER_DIR)/solver.log) design check messages, the first:"; \
	  grep -m 5 "$(CORNER_CHECKS)" $(CORNER_DIR)/solver.log; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "tb-corner-solver: every case passed" || echo "tb-corner-solver: FAILED"; \
	exit $$status

# MAC and trace cases, +corner bits 8 to 10
tb-corner-board: $(FAULTS_DIR)/tb_top $(call TB_CASE_FILES,$(TB_FAULTS))
	@mkdir -p $(CORNER_DIR)
	stdbuf -oL $(FAULTS_DIR)/tb_top +case=$(CASE_DIR)/$(TB_FAULTS) +directed=0 +corner=700 $(TB_PLUSARGS) \
	  | tee $(CORNER_DIR)/board.log; test $${PIPESTATUS[0]} -eq 0
