# the SRAM wrapper against the release's wrapper, run as make -f tools/compare.mk TARGET

include tests/units/release.mk
include tools/tools.mk

BUILD ?= build
COMPARE_DIR ?= $(BUILD)/compare
COMPARE_RTL ?= rtl/mvdr_sram.sv
RELEASED_TOP := mvdr_sram$(RELEASE_SUFFIX)
RELEASED_SRAM := $(RELEASE_DIR)/$(RELEASED_TOP).sv $(RELEASE_DIR)/mvdr_clock_gate$(RELEASE_SUFFIX).sv
SRAM_SDC := constraints/mvdr_sram.sdc
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: compare-area compare-proof compare-lockstep compare-inject compare-one-bit

# synthesis of one wrapper: $(call synthesize-wrapper,FOLDER,TOP,FILES)
define synthesize-wrapper
rm -rf $(1)
mkdir -p $(1)
gatesyn tools/unit_synth.tcl $(1) $(SRAM_SDC) $(2) $(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

compare-area:
	@$(call synthesize-wrapper,$(COMPARE_DIR)/area_release,$(RELEASED_TOP),$(RELEASED_SRAM))
	@$(call synthesize-wrapper,$(COMPARE_DIR)/area,mvdr_sram,$(COMPARE_RTL) rtl/mvdr_clock_gate.sv)
	@for folder in area_release area; do \
		printf '%-13s' $$folder; \
		grep -E '^(cells|area|worst slack) ' $(COMPARE_DIR)/$$folder/results.txt | tr '\n' ' '; echo; \
	done

# the release's rtl as the golden, the wrapper's netlist as the candidate, first register by register, then
# with registers free as a replacement for any power-up state, both with scan_en low
# The pairing reads clock gates as enables, so that a register may move between a gate and a hold multiplexer,
# as the capture register did in release 2.1. A latch without a partner would end the pairing with exit 2.
compare-proof:
	@$(call synthesize-wrapper,$(COMPARE_DIR)/netlist,mvdr_sram,$(COMPARE_RTL) rtl/mvdr_clock_gate.sv)
	@rm -rf $(COMPARE_DIR)/proof
	@mkdir -p $(COMPARE_DIR)/proof/in
	@gatesyn ref --top $(RELEASED_TOP) --lib $(CELL_LIBERTY) --lib $(SRAM_LIBERTY) \
		--findings $(COMPARE_DIR)/proof/in/findings.txt -o $(COMPARE_DIR)/proof/in/released.v $(RELEASED_SRAM) \
		> $(COMPARE_DIR)/proof/reference.log 2>&1 \
		|| { tail -20 $(COMPARE_DIR)/proof/reference.log; exit 1; }
	@cp $(COMPARE_DIR)/netlist/mvdr_sram.v $(COMPARE_DIR)/proof/in/netlist.v
	@cp -r $(COMPARE_DIR)/netlist/stages $(COMPARE_DIR)/proof/in/stages
	@cd "$$(realpath $(COMPARE_DIR)/proof)" && for claim in "registers: paired\nclock_gates: as_enables" "mode: replace"; do \
		sed -e 's|@CELL_LIBERTY@|$(CELL_LIBERTY)|' -e 's|@SRAM_LIBERTY@|$(SRAM_LIBERTY)|' -e "s|@CLAIM@|$$claim|" \
			-e 's|@RELEASED_TOP@|$(RELEASED_TOP)|' -e 's|@THREADS@|$(THREADS)|' $(CURDIR)/tools/sram_eqcheck.yaml.in > job.yaml; \
		eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		printf '%s: exit %s\n' "$$claim" $$status | sed 's/\\n/, /'; grep -E "Verdict|Found difference" eqcheck.log | tail -3; \
		if [ $$status -ne 0 ]; then \
			echo "the wrapper is not proved equal to release $(RELEASE)'s, see $(COMPARE_DIR)/proof/eqcheck.log"; exit 1; fi; \
	done

compare-lockstep:
	@mkdir -p $(COMPARE_DIR)
	@$(SIMULATE) --top sram_compare_tb -DFUNCTIONAL -nospecify --threads $(THREADS) --seed 1 \
		tests/units/sram_compare_tb.sv tests/units/sram_compare_macro.sv $(COMPARE_RTL) rtl/mvdr_clock_gate.sv \
		$(RELEASED_SRAM) $(CELL_MODELS) > $(COMPARE_DIR)/lockstep.log 2>&1; status=$$?; \
		grep -E "^sram compare|SRAM COMPARE|rror" $(COMPARE_DIR)/lockstep.log | head -20; \
		if [ $$status -ne 0 ] || ! grep -q "SRAM COMPARE PASS" $(COMPARE_DIR)/lockstep.log; then \
			echo "lockstep run failed, see $(COMPARE_DIR)/lockstep.log"; exit 1; fi

# the faulty model with no faults stands in for the kit's SRAM model
INJECT_RTL := $(filter-out rtl/mvdr_sram.sv,$(wildcard rtl/*.sv)) $(COMPARE_RTL)
compare-inject:
	@mkdir -p $(COMPARE_DIR)
	@$(SIMULATE) --top sram_inject_tb -I rtl -DFUNCTIONAL -nospecify --threads $(THREADS) --seed 1 \
		tb/faulty_sram.sv tb/mvdr_tb_ahb.sv tests/units/sram_inject_tb.sv $(INJECT_RTL) $(CELL_MODELS) \
		$(INJECT_OPTIONS) > $(COMPARE_DIR)/inject.log 2>&1; status=$$?; \
		grep -E "^sram inject|SRAM INJECT|rror" $(COMPARE_DIR)/inject.log | head -30; \
		if [ $$status -ne 0 ] || ! grep -q "SRAM INJECT PASS" $(COMPARE_DIR)/inject.log; then \
			echo "inject run failed, see $(COMPARE_DIR)/inject.log"; exit 1; fi

# One change in a copy of the wrapper, the injected row one place too high, which the proof, the lockstep run
# and the inject run must each find: $(call compare-must-fail,TARGET,FOLDER,EVIDENCE)
COMPARE_ONE_BIT_DIR = $(COMPARE_DIR)/one_bit
define compare-must-fail
@if $(MAKE) --no-print-directory -f tools/compare.mk $(1) COMPARE_RTL=$(COMPARE_ONE_BIT_DIR)/rtl/mvdr_sram.sv \
	COMPARE_DIR=$(COMPARE_ONE_BIT_DIR)/$(2) BUILD=$(BUILD) > $(COMPARE_ONE_BIT_DIR)/$(2).log 2>&1; then \
	echo "the changed wrapper passed $(1)"; exit 1; fi
@grep -q "$(3)" -r $(COMPARE_ONE_BIT_DIR)/$(2) $(COMPARE_ONE_BIT_DIR)/$(2).log \
	|| { echo "$(1) failed on the changed wrapper without '$(3)', see $(COMPARE_ONE_BIT_DIR)/$(2).log"; exit 1; }
@echo "the changed wrapper fails $(1), as it must"
endef

compare_edit := s/8'd1 << inject_bit\[5:3\]/8'd2 << inject_bit[5:3]/
compare-one-bit:
	@$(call rtl-with-change,$(COMPARE_ONE_BIT_DIR),mvdr_sram.sv,compare_edit)
	$(call compare-must-fail,compare-proof,proof,Found difference)
	$(call compare-must-fail,compare-lockstep,lockstep,SRAM COMPARE DIFFERENCE)
	$(call compare-must-fail,compare-inject,inject,SRAM INJECT FAIL)
