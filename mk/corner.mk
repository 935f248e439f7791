# Corner cases at the top level, on the fault testbench build
CORNER_DIR := $(BUILD)/verif/corner

.PHONY: tb-corner tb-corner-solver tb-corner-board

tb-corner: tb-corner-solver tb-corner-board

# solver cases, +corner bits 0 to 7
tb-corner-solver: $(FAULTS_DIR)/tb_top $(call TB_CASE_FILES,$(TB_FAULTS))
	@mkdir -p $(CORNER_DIR)
	stdbuf -oL $(FAULTS_DIR)/tb_top +case=$(CASE_DIR)/$(TB_FAULTS) +directed=0 +corner=FF $(TB_PLUSARGS) \
	  | tee $(CORNER_DIR)/solver.log; test $${PIPESTATUS[0]} -eq 0

# MAC and trace cases, +corner bits 8 to 15. The fault build's makefile is
# read after this one, so its targets are made from the recipe.
tb-corner-board:
	@$(MAKE) --no-print-directory $(FAULTS_DIR)/tb_top $(call TB_CASE_FILES,$(TB_FAULTS))
	@mkdir -p $(CORNER_DIR)
	stdbuf -oL $(FAULTS_DIR)/tb_top +case=$(CASE_DIR)/$(TB_FAULTS) +directed=0 +corner=FF00 $(TB_PLUSARGS) \
	  | tee $(CORNER_DIR)/board.log; test $${PIPESTATUS[0]} -eq 0
