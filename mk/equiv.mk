# Timing rewrites of eth_rx and fp_mul proved equal to the RTL before them
# (yosys equiv, registers paired by name), then a planted edit of each that
# the check must reject. Needs the git history, outside CI.
EQUIV_BASE ?= 0acdf76
.PHONY: check-equiv

check-equiv:
	$(PYTHON) fpga/check_equiv.py --base $(EQUIV_BASE)
	$(PYTHON) fpga/check_equiv.py --base $(EQUIV_BASE) --plant
