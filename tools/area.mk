# shift cells of the synthesized netlist, from the stage netlists and register record beside it
SHIFT_CELLS := $(SYNTH_DIR)/shift_cells.txt

$(SHIFT_CELLS): $(SYNTH_NETLIST) tools/shift_cells.py scripts/cell_area.py
	$(PYTHON) tools/shift_cells.py $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages \
		--registers $(SYNTH_DIR)/registers.tsv --estimate $(SYNTH_DIR)/estimate.txt \
		--report $(SYNTH_DIR)/shift_cells.rst --out $@
