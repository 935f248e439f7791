# Planted-fault tables against the present sources
.PHONY: planted-tables

planted-tables:
	$(PYTHON) tools/planted_tables.py
