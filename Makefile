BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4

design = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open("design.json"))[sys.argv[1]]; print(" ".join(value) if isinstance(value, list) else value)' $(1))
TOP := $(call design,top)
RTL := $(call design,files)
RTL_INC := $(call design,inc)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF ?= $(BUILD)/place/$(TOP).def
PLACED_NETLIST ?= $(BUILD)/place/$(TOP).v
FINAL_DEF ?= $(BUILD)/final/$(TOP).def
FINAL_GDS ?= $(BUILD)/final/$(TOP).gds
CHECKS := check-model check-reset check-faulty check-scan check-targets check-units check-lockstep check-sram-model

# content stamps
# Each stage depends on a stamp of its inputs, rewritten only when their content changes, so that a
# checkout or a revert that only moves file dates redoes no stage.
STAMP_DIR := $(BUILD)/stamps
stamp = $(STAMP_DIR)/$(1).sha256
define write-stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth equivalence early check check-model check-reset check-faulty check-sram-model check-scan check-units check-lockstep ci signoff clean \
	prerequisites FORCE
all: place

include tools/tools.mk
include tools/area.mk
include tools/units.mk

# prerequisites
# a long run stops at once, with the names, when a program or Python module that its targets need is missing
PYTHON_MODULES := pytest numpy klayout.db klayout.lay
PROGRAMS := $(firstword $(SIGNOFF)) $(TOOL_PROGRAMS) sha256sum
prerequisites:
	@missing=""; \
	for module in $(PYTHON_MODULES); do \
		$(PYTHON) -c "import $$module" 2> /dev/null || missing="$$missing $$module (Python module for $(PYTHON))"; \
	done; \
	for program in $(PROGRAMS); do \
		command -v $$program > /dev/null || missing="$$missing $$program (program)"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing:$$missing" >&2; exit 1; fi
-include flow/layout.mk
-include flow/finish.mk
-include flow/pictures.mk

# synthesis
synth: $(SYNTH_NETLIST)

$(call stamp,synth): design.json constraints/func.sdc tools/synth.tcl tools/tools.mk $(RTL) FORCE
	$(write-stamp)

$(SYNTH_NETLIST): $(call stamp,synth)
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc)

# equivalence of the placed netlist with the rtl
equivalence: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call prove-equivalence,$(PLACED_NETLIST),$(BUILD)/equivalence)

# constraints and taps on the placed design
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# project checks
check: prerequisites
	$(MAKE) $(CHECKS)

check-model:
	$(PYTHON) -m pytest -q tests

check-reset:
	BUILD=$(BUILD) scripts/reset_xcheck.sh

# release 2.1's reworked units against release 2.0's: proofs of each unit, the SRAM wrapper's proof, lockstep
# run and inject test, the write-back's lockstep run, each with a one-bit change that must fail; check-lockstep
# runs the whole block beside release 2.0's
check-units: prove-units prove-units-one-bit
	$(MAKE) -f tools/compare.mk compare-proof compare-lockstep compare-inject compare-one-bit BUILD=$(BUILD)
	$(MAKE) -f Makefile -f tools/writeback.mk writeback-lockstep writeback-lockstep-one-bit BUILD=$(BUILD)

# the runs must find one change in a copy of rtl/: the output head that no longer loads into an empty stage
LOCKSTEP_ONE_BIT_DIR = $(BUILD)/lockstep_one_bit
check-lockstep:
	BUILD=$(BUILD) scripts/lockstep.sh
	rm -rf $(LOCKSTEP_ONE_BIT_DIR)
	mkdir -p $(LOCKSTEP_ONE_BIT_DIR)
	cp -r rtl $(LOCKSTEP_ONE_BIT_DIR)/rtl
	sed -i 's/assign head_load = pop | (result_valid & ~out_valid);/assign head_load = pop | (result_valid \& out_valid);/' \
		$(LOCKSTEP_ONE_BIT_DIR)/rtl/mvdr_output.sv
	diff rtl/mvdr_output.sv $(LOCKSTEP_ONE_BIT_DIR)/rtl/mvdr_output.sv | grep '^[<>]' || { echo "the change matched nothing"; exit 1; }
	if BUILD=$(BUILD) RTL_DIR=$(LOCKSTEP_ONE_BIT_DIR)/rtl LOCKSTEP_DIR=$(LOCKSTEP_ONE_BIT_DIR)/runs LOCKSTEP_ONLY=cases \
		scripts/lockstep.sh > $(LOCKSTEP_ONE_BIT_DIR)/lockstep.log 2>&1; then \
		echo "the changed RTL passed the lockstep run"; exit 1; fi
	grep -q "LOCKSTEP FAIL" -r $(LOCKSTEP_ONE_BIT_DIR)/runs || { echo "the run failed without a difference"; exit 1; }
	@echo "the changed RTL differs from release 2.0 in the lockstep run, as it must"

check-faulty:
	BUILD=$(BUILD) scripts/faulty_sram.sh $(FAULTY_OPTIONS)

# the testbench's SRAM model against the PDK's behavioural core, pin for pin
SRAM_MODEL_DIR := $(BUILD)/sram_model
check-sram-model:
	mkdir -p $(SRAM_MODEL_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sram_model_tb -o sram_model \
		--Mdir $(SRAM_MODEL_DIR)/obj tb/mvdr_tb_sram.sv \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		tests/sram_model_tb.sv > $(SRAM_MODEL_DIR).log 2>&1 || { tail -20 $(SRAM_MODEL_DIR).log; exit 1; }
	$(SRAM_MODEL_DIR)/obj/sram_model +verilator+rand+reset+2 | tee -a $(SRAM_MODEL_DIR).log | grep -q "SRAM MODEL PASS"

# through every chain of the final netlist once it exists, else of the placed one
SCAN_NETLIST = $(if $(wildcard $(FINAL_DEF)),$(BUILD)/final/$(TOP).v,$(PLACED_NETLIST))
check-scan: $(PLACED_NETLIST)
	BUILD=$(BUILD) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(BUILD)/place/scan_chains.rpt scripts/scan_shift.sh

# area by unit and cell class at synthesis, and the final cell area of the routed layout
AREA_DIR := $(BUILD)/area
.PHONY: area-report final-area
area-report: $(SYNTH_NETLIST) $(SHIFT_CELLS)
	mkdir -p $(AREA_DIR)
	$(PYTHON) scripts/area_report.py $(SYNTH_NETLIST) --shift-cells $(SHIFT_CELLS) \
		$(if $(wildcard $(BUILD)/floorplan/$(TOP).def),--floorplan-def $(BUILD)/floorplan/$(TOP).def) \
		--rst $(AREA_DIR)/synth_area.rst --csv $(AREA_DIR)/synth_area.csv

final-area: $(FINAL_DEF)
	mkdir -p $(AREA_DIR)
	$(PYTHON) scripts/final_area.py $(FINAL_DEF) --rst $(AREA_DIR)/final_area.rst --csv $(AREA_DIR)/final_area.csv

ci:
	bash .ci/run

# supply feed points for the IR-drop check, from the grid's settings
$(call stamp,power): flow/settings.tcl scripts/feed_points.py FORCE
	$(write-stamp)

signoff/$(TOP).power.toml: $(call stamp,power)
	$(PYTHON) scripts/feed_points.py --settings flow/settings.tcl --out $@

# full sign-off from the routed layout
signoff: prerequisites $(FINAL_DEF) $(FINAL_GDS) signoff/$(TOP).power.toml
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_CORES)
	$(MAKE) check

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/place $(BUILD)/final $(BUILD)/equivalence $(BUILD)/signoff $(STAMP_DIR)

FORCE:
