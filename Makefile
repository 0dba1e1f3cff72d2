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
# One layout serves both grades, so synthesis and every layout stage aim at the 147.456 MHz grade's core
# period, and the product's 7.398 ns passes on the same layout with the margin that follows. Layout stamps
# read the period file, so these come before the makefiles that define the stages.
GRADE_PERIOD_NS := 6.781
FLOW_CORE_PERIOD := $(GRADE_PERIOD_NS)
FLOW_PERIOD_FILE := $(BUILD)/flow_period.txt
CHECKS := check-model check-reset check-faulty check-scan check-targets check-units check-lockstep check-windows \
	check-sram-model prove-survivors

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

.PHONY: all synth equivalence early grade-design signoff-grade-function check check-model check-reset check-faulty \
	check-sram-model check-scan check-units check-lockstep check-windows ci signoff clean prerequisites FORCE
all: place

include tests/units/release.mk
include tools/tools.mk
include tools/area.mk
include tools/units.mk
include tools/survivors.mk
include tools/bench.mk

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

# flow clock
# every stage that the period reaches takes it from here, with its value as a stamp input of its own
$(SYNTH_NETLIST) $(FLOORPLAN_DB) $(FLOORPLAN_DIR)/$(TOP).def $(PLACE_DB) $(PLACED_DEF) $(PLACED_NETLIST) $(CTS_DB) \
	$(ROUTE_DB) $(ECO_DB) $(FINAL_DEF): export CORE_PERIOD = $(FLOW_CORE_PERIOD)

$(FLOW_PERIOD_FILE): FORCE
	@mkdir -p $(@D)
	@echo "CORE_PERIOD $(FLOW_CORE_PERIOD)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(call stamp,synth): design.json constraints/func.sdc tools/synth.tcl tools/tools.mk $(RTL) $(FLOW_PERIOD_FILE) FORCE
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

# every unit against its release $(RELEASE) version: proofs of each unit, the SRAM wrapper's proof, lockstep run and
# inject test, the write-back's lockstep run, each with a one-bit change that must fail; check-lockstep runs the
# whole block beside release $(RELEASE)'s
check-units: prove-units prove-units-one-bit
	$(MAKE) -f tools/compare.mk compare-proof compare-lockstep compare-inject compare-one-bit BUILD=$(BUILD)
	$(MAKE) -f Makefile -f tools/writeback.mk writeback-lockstep writeback-lockstep-one-bit BUILD=$(BUILD)

# the runs must find one change in a copy of rtl/: the output head that no longer loads into an empty stage
LOCKSTEP_ONE_BIT_DIR = $(BUILD)/lockstep_one_bit
lockstep_edit := s/assign head_load = pop | (result_valid & ~out_valid);/assign head_load = pop | (result_valid \& out_valid);/
check-lockstep:
	BUILD=$(BUILD) scripts/lockstep.sh
	$(call rtl-with-change,$(LOCKSTEP_ONE_BIT_DIR),mvdr_output.sv,lockstep_edit)
	if BUILD=$(BUILD) RTL_DIR=$(LOCKSTEP_ONE_BIT_DIR)/rtl LOCKSTEP_DIR=$(LOCKSTEP_ONE_BIT_DIR)/runs LOCKSTEP_ONLY=cases \
		scripts/lockstep.sh > $(LOCKSTEP_ONE_BIT_DIR)/lockstep.log 2>&1; then \
		echo "the changed RTL passed the lockstep run"; exit 1; fi
	grep -q "LOCKSTEP FAIL" -r $(LOCKSTEP_ONE_BIT_DIR)/runs || { echo "the run failed without a difference"; exit 1; }
	@echo "the changed RTL differs from release $(RELEASE) in the lockstep run, as it must"

# Each derived window of the bench must fail at both core periods on a copy of rtl/ that moves the design's answer
# past it, and rtl/ itself must pass the same runs. A delay of N cycles in a change is the smallest N that fails at
# both periods, so each case also measures how far the design sits inside its window.
WINDOW_DIR = $(BUILD)/windows
WINDOW_PERIODS := 7.398 6.781
WINDOW_JOBS ?= 4
WINDOW_CASES := start_late start_slow start_timeout result_late result_early status_late bins_late count_early \
	counters_late clear_late config_late hresetn_short
WINDOW_RUNS = $(sort $(foreach case,$(WINDOW_CASES),$(window_run_$(case))))

# a run's plusargs as the sign-off bench gives them
bench_plusargs = $(or $(shell $(PYTHON) -c 'import json, sys; print(next((run for run in json.load(open("design.json"))["bench"]["plusargs"] if run.split()[0] == "+test=" + sys.argv[1]), ""))' $(1)),+test=$(1))

# the status copy carries the core's counts and test result of $(1) cycles before
window_status_copy = s/^  assign status_start = .*/&\n\n  logic [$(1)-1:0][74:0] status_late;\n  always_ff @(posedge clk or negedge core_reset_n)\n    if (!core_reset_n) status_late <= '0;\n    else status_late <= {status_late, core_mbist_record, core_mbist_failed, core_mbist_done, core_mbist_busy, core_bins, core_events};/; s/status_hold <= {core_mbist_record, core_mbist_failed, core_mbist_done, core_mbist_busy, core_bins, core_events};/status_hold <= status_late[$(1)-1];/

# the core sees the synchronized START request $(1) cycles late
window_start_delay = s/^  \/\/ memory test start, clk/  logic start_request_clk;\n  logic [$(1)-1:0] start_request_late;\n  always_ff @(posedge clk or negedge core_reset_n)\n    if (!core_reset_n) start_request_late <= '1;\n    else start_request_late <= {start_request_late, start_request_clk};\n  assign core_start_request = start_request_late[$(1)-1];\n\n&/; s/    .q     (core_start_request)/    .q     (start_request_clk)/

# start bound
window_file_start_late := mvdr_mbist.sv
window_edit_start_late := s/assign accepted = start_request & ~start_acknowledge/assign accepted = ~start_request \& start_acknowledge/
window_run_start_late := mbist
window_message_start_late := the core saw the START

window_file_start_slow := mvdr_config_sync.sv
window_edit_start_slow := $(call window_start_delay,3)
window_run_start_slow := mbist
window_message_start_slow := the core saw the START

# in_ready's fall after a START
window_file_start_timeout := mvdr_config_sync.sv
window_edit_start_timeout := $(call window_start_delay,40)
window_run_start_timeout := mbist
window_message_start_timeout := in_ready did not fall within

# memory test result
window_file_result_late := mvdr_config_sync.sv
window_edit_result_late := s/core_mbist_done, core_mbist_busy,/core_mbist_done \& core_ready, core_mbist_busy | ~core_ready,/
window_run_result_late := mbist
window_message_result_late := MBIST_STATUS reads BUSY at

window_file_result_early := mvdr_mbist.sv
window_edit_result_early := s/assign busy = draining | testing;/assign busy = draining | (testing \& (background != 3'd6));/
window_run_result_early := mbist
window_message_result_early := too early

# status bound
# At 6.781 ns a copy 26 cycles old still passes and one 27 cycles old fails the status read after the START
# handshake first, so this case runs at 7.398 ns alone. Case result_late fails the same bound at both periods.
window_file_status_late := mvdr_config_sync.sv
window_edit_status_late := $(call window_status_copy,25)
window_run_status_late := mbist
window_message_status_late := MBIST_STATUS reads BUSY at
window_periods_status_late := 7.398

window_file_bins_late := mvdr_config_sync.sv
window_edit_bins_late := $(call window_status_copy,25)
window_run_bins_late := absent
window_message_bins_late := BINS reads

window_file_count_early := mvdr_sequencer.sv
window_edit_count_early := s/      if (done) begin/      if (begin_bin) begin/
window_run_count_early := absent
window_message_count_early := BINS reads

# counters after the last output and after rst_n
window_file_counters_late := mvdr_config_sync.sv
window_edit_counters_late := $(call window_status_copy,48)
window_run_counters_late := coherent
window_message_counters_late := BINS after the case

window_file_clear_late := mvdr_config_sync.sv
window_edit_clear_late := s/^  assign status_start = \(.*\);/  logic [19:0] status_wake;\n  always_ff @(posedge clk or negedge core_reset_n)\n    if (!core_reset_n) status_wake <= '0;\n    else status_wake <= {status_wake, 1'b1};\n\n  assign status_start = \1 \& status_wake[19];/
window_run_clear_late := resets_alone
window_message_clear_late := BINS after rst_n

# configuration bound
window_file_config_late := mvdr_config_sync.sv
window_edit_config_late := s/^  assign core_config0 = {3'd0, config_core\[33\], config_core\[27:0\]};/  logic [34:0][33:0] config_late;\n  always_ff @(posedge clk or negedge core_reset_n)\n    if (!core_reset_n) config_late <= {35{CONFIG_RESET}};\n    else config_late <= {config_late, config_core};\n\n  assign core_config0 = {3'd0, config_late[34][33], config_late[34][27:0]};/; s/^  assign core_config1 = {27'd0, config_core\[32:28\]};/  assign core_config1 = {27'd0, config_late[34][32:28]};/
window_run_config_late := omni
window_message_config_late := uses set

# hresetn minimum
window_file_hresetn_short := mvdr_config_sync.sv
window_edit_hresetn_short := s/^      config_acknowledge <= config_request_clk;/      config_acknowledge <= config_request_clk | (|config_held);/; s/^  assign config_capture = config_request_clk & ~config_acknowledge;/  logic [11:0] config_held;\n  always_ff @(posedge clk or negedge core_reset_n)\n    if (!core_reset_n) config_held <= '0;\n    else config_held <= {config_held, config_request_clk};\n\n&/
window_run_hresetn_short := resets_min
window_message_hresetn_short := output bin 0 (index 0) expected

check-windows:
	$(MAKE) -j $(WINDOW_JOBS) -O --no-print-directory $(addprefix window-unchanged-,$(WINDOW_RUNS)) \
		$(addprefix window-case-,$(WINDOW_CASES))
	@echo "every window fails on its changed copy at $(WINDOW_PERIODS) ns (status_late at 7.398 ns), and rtl/ passes"

window-unchanged-%: FORCE
	@mkdir -p $(WINDOW_DIR)/unchanged
	@for period in $(WINDOW_PERIODS); do \
		log=$(WINDOW_DIR)/unchanged/$*-$$period.log; \
		status=$$($(call bench-run,rtl,$(call bench_plusargs,$*) +period_ns=$$period,$$log)); \
		tail -1 $$log | grep -q "^BENCH PASS" && [ "$$status" = 0 ] || { echo "run $* failed at $$period ns, see $$log"; exit 1; }; \
		echo "rtl/ passes run $* at $$period ns"; \
	done

window-case-%: FORCE
	$(call rtl-with-change,$(WINDOW_DIR)/$*,$(window_file_$*),window_edit_$*)
	@for period in $(or $(window_periods_$*),$(WINDOW_PERIODS)); do \
		log=$(WINDOW_DIR)/$*/$$period.log; \
		status=$$($(call bench-run,$(WINDOW_DIR)/$*/rtl,$(call bench_plusargs,$(window_run_$*)) +period_ns=$$period,$$log)); \
		if [ "$$status" = 0 ]; then echo "$* passed at $$period ns"; exit 1; fi; \
		grep -q "BENCH FAIL.*$(window_message_$*)" $$log || { echo "$* failed at $$period ns without '$(window_message_$*)', see $$log"; exit 1; }; \
		echo "$* at $$period ns: $$(grep -m1 'BENCH FAIL' $$log | cut -c1-150)"; \
	done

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

# the 147.456 MHz grade's description follows design.json but for the core period
GRADE := $(TOP)_147m
grade-design:
	$(PYTHON) scripts/grade_design.py --period-ns $(GRADE_PERIOD_NS) --out designs/$(GRADE).json

# the grade's function checks: its bench, coverage, mutants and gate-level runs at its own core period
signoff-grade-function: prerequisites $(SYNTH_NETLIST) $(FINAL_DEF)
	$(PYTHON) scripts/grade_design.py --period-ns $(GRADE_PERIOD_NS) --out designs/$(GRADE).json --check
	$(SIGNOFF) run signoff/$(GRADE).toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants,gatesim \
		--out $(BUILD)/signoff/$(GRADE)_function

# full sign-off of both grades from the one routed layout
signoff: prerequisites $(FINAL_DEF) $(FINAL_GDS) signoff/$(TOP).power.toml
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_CORES)
	$(PYTHON) scripts/grade_design.py --period-ns $(GRADE_PERIOD_NS) --out designs/$(GRADE).json --check
	$(SIGNOFF) run signoff/$(GRADE).toml -j $(SIGNOFF_CORES)
	$(MAKE) check

clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/place $(BUILD)/final $(BUILD)/equivalence $(BUILD)/signoff $(STAMP_DIR)

FORCE:
