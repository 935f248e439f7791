# Timing rewrites of eth_rx, fp_mul and cdc_reset_sync proved equal to the RTL before them
# (yosys equiv or a miter from reset), then a planted edit of each that
# the check must reject. Needs the git history, outside CI.
EQUIV_BASE ?= 0acdf76
.PHONY: check-equiv

check-equiv:
	$(PYTHON) fpga/check_equiv.py --base $(EQUIV_BASE)
	$(PYTHON) fpga/check_equiv.py --base $(EQUIV_BASE) --plant
