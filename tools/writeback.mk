# the write-back against the release's: the unit's own synthesis, equivalence and lockstep simulation

BUILD ?= build
WRITEBACK_DIR ?= $(BUILD)/writeback
WRITEBACK_RTL ?= rtl/mvdr_writeback.sv
WRITEBACK_RELEASE := $(RELEASE_DIR)/mvdr_writeback$(RELEASE_SUFFIX).sv
WRITEBACK_NETLIST := $(WRITEBACK_DIR)/synth/mvdr_writeback.v
WRITEBACK_GATES := rtl/mvdr_clock_gate.sv $(RELEASE_DIR)/mvdr_clock_gate$(RELEASE_SUFFIX).sv \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
WRITEBACK_CYCLES ?= 20000000
WRITEBACK_SEED ?= 1

ifeq ($(filter tools/units.mk,$(MAKEFILE_LIST)),)
include tools/units.mk
endif

.PHONY: check-writeback writeback-area writeback-equivalence writeback-lockstep writeback-lockstep-one-bit

check-writeback: writeback-equivalence writeback-lockstep

# the unit alone, with its area by the registers and ports that each cell drives
writeback-area: TOP := mvdr_writeback
writeback-area: RTL := $(WRITEBACK_RTL) rtl/mvdr_clock_gate.sv
writeback-area:
	$(call synthesize,$(WRITEBACK_DIR)/synth,tests/units/mvdr_writeback.sdc)
	$(PYTHON) scripts/area_by_cone.py $(WRITEBACK_NETLIST) $(WRITEBACK_DIR)/synth/cells.txt --out $(WRITEBACK_DIR)/parts.txt
	@grep -E "^(cells|area)" $(WRITEBACK_DIR)/synth/results.txt

# the unit proof of units.mk, whose harnesses clock both units behind the core's clock gate
writeback-equivalence: prove-unit-mvdr_writeback

# both units side by side on random blocks, every output compared in every cycle
writeback-lockstep:
	@mkdir -p $(WRITEBACK_DIR)
	@timeout 3600 $(SIMULATE) --top writeback_lockstep_tb -I rtl -DFUNCTIONAL -nospecify --threads $(THREADS) \
		--seed $(WRITEBACK_SEED) tests/units/writeback_lockstep_tb.sv $(WRITEBACK_RTL) $(WRITEBACK_RELEASE) \
		$(WRITEBACK_GATES) +cycles=$(WRITEBACK_CYCLES) > $(WRITEBACK_DIR)/lockstep.log 2>&1; status=$$?; \
		grep -iE "^cycles|window shifts|not seen|error|pass" $(WRITEBACK_DIR)/lockstep.log | head -20; \
		if [ $$status -ne 0 ] || ! grep -q "WRITEBACK LOCKSTEP PASS" $(WRITEBACK_DIR)/lockstep.log; then \
			echo "write-back lockstep run failed, see $(WRITEBACK_DIR)/lockstep.log"; exit 1; fi

# a short run of a copy whose slot gates ignore the core's clock enable, which the run must find
WRITEBACK_ONE_BIT_DIR = $(WRITEBACK_DIR)/one_bit
writeback_edit := s/(clock_enable & sum_valid & slot_write\[slot\])/(sum_valid \& slot_write[slot])/
writeback-lockstep-one-bit:
	@$(call rtl-with-change,$(WRITEBACK_ONE_BIT_DIR),mvdr_writeback.sv,writeback_edit)
	@if $(MAKE) --no-print-directory -f Makefile -f tools/writeback.mk writeback-lockstep WRITEBACK_CYCLES=300000 \
		WRITEBACK_RTL=$(WRITEBACK_ONE_BIT_DIR)/rtl/mvdr_writeback.sv WRITEBACK_DIR=$(WRITEBACK_ONE_BIT_DIR); then \
		echo "the changed write-back passed its lockstep run"; exit 1; fi
	@grep -q "outputs differ" $(WRITEBACK_ONE_BIT_DIR)/lockstep.log || { echo "the run failed without a difference"; exit 1; }
	@echo "the changed write-back differs from release $(RELEASE) in the lockstep run, as it must"
