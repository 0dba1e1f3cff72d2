# lockstep simulation of the current RTL against the release of tests/units/release.mk, started by scripts/lockstep.sh

include tests/units/release.mk
include tools/tools.mk

BUILD ?= build
PYTHON ?= python3
RTL_DIR ?= rtl
LOCKSTEP_DIR ?= $(BUILD)/lockstep
LOCKSTEP_RUNS ?= tests/units/lockstep.runs
LOCKSTEP_SECONDS ?= 900
LOCKSTEP_STIMULUS := $(LOCKSTEP_DIR)/stimulus

LOCKSTEP_NAMES := $(shell awk '!/^\#/ && NF {print $$1}' $(LOCKSTEP_RUNS))
LOCKSTEP_ONLY ?= $(LOCKSTEP_NAMES)

# the current RTL from design.json, read from RTL_DIR, beside the release's copy and the kit's SRAM model
LOCKSTEP_RTL := $(patsubst rtl/%,$(RTL_DIR)/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LOCKSTEP_SOURCES := tb/mvdr_tb_ahb.sv tests/units/lockstep_tb.sv $(LOCKSTEP_RTL) $(RELEASE_RTL) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: lockstep FORCE

# each run writes its status and never stops make, so that every run is reported
lockstep: $(LOCKSTEP_ONLY:%=$(LOCKSTEP_DIR)/%.status)
	@failed=0; \
	if [ -z "$(strip $(LOCKSTEP_ONLY))" ]; then echo "no lockstep run listed"; exit 1; fi; \
	for name in $(LOCKSTEP_ONLY); do \
		status=$$(cat $(LOCKSTEP_DIR)/$$name.status); \
		figures=$$(grep -E "^[0-9]+ clk cycles" $(LOCKSTEP_DIR)/$$name.log | head -1); \
		printf "%-16s %-8s %s\n" $$name "$$status" "$$figures"; \
		[ "$$status" = pass ] || { failed=1; grep -E -A3 "LOCKSTEP FAIL|BENCH FAIL|rror" $(LOCKSTEP_DIR)/$$name.log | head -8; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "lockstep failed, see $(LOCKSTEP_DIR)"; exit 1; fi; \
	echo "LOCKSTEP PASS: $(words $(LOCKSTEP_ONLY)) runs"

$(LOCKSTEP_STIMULUS)/names.txt: tests/units/lockstep_stimulus.py model/gen_cases.py model/mvdr_model.py model/arith.py
	@mkdir -p $(LOCKSTEP_STIMULUS)
	@$(PYTHON) tests/units/lockstep_stimulus.py --out $(LOCKSTEP_STIMULUS) > $@.new && mv $@.new $@

$(LOCKSTEP_DIR)/%.status: $(LOCKSTEP_STIMULUS)/names.txt FORCE
	@seed=$$(awk '$$1 == "$*" {print $$2}' $(LOCKSTEP_RUNS)); \
	arguments=$$(awk '$$1 == "$*" {$$1 = ""; $$2 = ""; print}' $(LOCKSTEP_RUNS)); \
	start=$$(date +%s); \
	timeout $(LOCKSTEP_SECONDS) $(SIMULATE) --top lockstep_tb -I $(RTL_DIR) -I $(RELEASE_DIR) -DFUNCTIONAL -nospecify \
		--threads 1 --seed $$seed $(LOCKSTEP_SOURCES) +seed=$$seed +stimulus_dir=$(LOCKSTEP_STIMULUS) $$arguments \
		> $(LOCKSTEP_DIR)/$*.log 2>&1; code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$code -eq 0 ] && grep -q "^LOCKSTEP PASS" $(LOCKSTEP_DIR)/$*.log; then echo pass > $@; \
	elif [ $$code -eq 124 ]; then echo timeout > $@; \
	else echo "fail" > $@; fi; \
	echo "$* $$(cat $@) in $$seconds s"

FORCE:
