# unit proofs against release 2.0, included by the Makefile after tools.mk
# Each unit of UNITS is synthesized alone, and eqcheck proves that its netlist acts, from a reset, as a
# behaviour of its own RTL (proof current) and of its release 2.0 version NAME_2_0 (proof release).
UNITS ?= mvdr_lane mvdr_microcode mvdr_reciprocal mvdr_sequencer mvdr_mbist mvdr_writeback
UNIT_DIR ?= $(BUILD)/units
UNIT_RTL_DIR ?= rtl
RELEASE_UNIT_DIR := tests/release_2_0
RELEASE_UNIT_RTL = $(shell cat $(RELEASE_UNIT_DIR)/files.f)
UNIT_PERIOD_PS := 7398
UNIT_BUDGET_S ?= 1200
UNIT_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
UNIT_LIBERTY := $(CELL_LIBERTY) $(SRAM_LIBERTY)

unit_sources = $(patsubst rtl/%,$(1)/%,$(RTL))

# netlist, references and jobs: $(call unit-proof-inputs,UNIT,FOLDER,RTL_DIR)
# The checker refuses paths through links and inputs in its own folder, so the inputs go one level below.
define unit-proof-inputs
rm -rf $(2)
mkdir -p $(2)/in
gatesyn ports --top $(1) -I $(3) -o $(2)/ports.json $(call unit_sources,$(3)) > $(2)/ports.log 2>&1 \
	|| { tail -20 $(2)/ports.log; exit 1; }
gatesyn --top $(1) $(addprefix --lib ,$(UNIT_LIBERTY)) $(addprefix --lef ,$(UNIT_LEF)) --period $(UNIT_PERIOD_PS) \
	--registers keep --same-polarity --threads $(THREADS) --stages $(2)/in/stages -I $(3) -o $(2)/in/netlist.v \
	$(call unit_sources,$(3)) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
gatesyn ref --top $(1) -I $(3) $(addprefix --lib ,$(UNIT_LIBERTY)) --findings $(2)/in/current.findings \
	-o $(2)/in/current.v $(call unit_sources,$(3)) > $(2)/current_reference.log 2>&1 \
	|| { tail -20 $(2)/current_reference.log; exit 1; }
gatesyn ref --top $(1)_2_0 -I $(RELEASE_UNIT_DIR) $(addprefix --lib ,$(UNIT_LIBERTY)) --findings $(2)/in/release.findings \
	-o $(2)/in/release.v $(RELEASE_UNIT_RTL) > $(2)/release_reference.log 2>&1 \
	|| { tail -20 $(2)/release_reference.log; exit 1; }
for proof in current release; do \
	top=$(1); [ $$proof = release ] && top=$(1)_2_0; \
	$(PYTHON) tools/unit_job.py --ports $(2)/ports.json --unit $(1) --golden in/$$proof.v --golden-top $$top \
		--netlist in/netlist.v $(addprefix --liberty ,$(UNIT_LIBERTY)) \
		--threads $(THREADS) --budget $(UNIT_BUDGET_S) --report $$proof.json > $(2)/$$proof.yaml || exit 1; \
done
endef

# one proof, whose exit status is kept: $(call run-unit-proof,FOLDER,current|release)
# Only exit 0 passes, since a real difference can also end as 2, no answer.
define run-unit-proof
cd "$$(realpath $(1))" && eqcheck --config $(2).yaml > $(2).log 2>&1; status=$$?; echo $$status > $(2).status; \
	echo "$(notdir $(1)) against its $(2) RTL, exit $$status: $$(grep -E 'Verdict' $(2).log | tail -1 | sed 's/.*Verdict: //')"; \
	grep -E "Found difference|diagnosis" $(2).log | tail -3; \
	exit $$status
endef

.PHONY: prove-units prove-units-one-bit
prove-units: $(addprefix prove-unit-,$(UNITS))

prove-unit-%: FORCE
	$(call unit-proof-inputs,$*,$(UNIT_DIR)/$*,$(UNIT_RTL_DIR))
	$(call run-unit-proof,$(UNIT_DIR)/$*,current)
	$(call run-unit-proof,$(UNIT_DIR)/$*,release)

# The release proof must find a difference (exit 1) in a copy of the reciprocal whose stored carry row has its
# bit 6 set, one bit of the constant that the carry-save registers leave out.
UNIT_ONE_BIT_DIR = $(UNIT_DIR)/one_bit
UNIT_ONE_BIT_FOLDER = $(UNIT_ONE_BIT_DIR)/mvdr_reciprocal

prove-units-one-bit: FORCE
	rm -rf $(UNIT_ONE_BIT_DIR)
	mkdir -p $(UNIT_ONE_BIT_DIR)
	cp -r rtl $(UNIT_ONE_BIT_DIR)/rtl
	sed -i "s/{large_carry, 1'b0, large_carry_low}/{large_carry, 1'b1, large_carry_low}/" $(UNIT_ONE_BIT_DIR)/rtl/mvdr_reciprocal.sv
	! cmp -s rtl/mvdr_reciprocal.sv $(UNIT_ONE_BIT_DIR)/rtl/mvdr_reciprocal.sv
	$(call unit-proof-inputs,mvdr_reciprocal,$(UNIT_ONE_BIT_FOLDER),$(UNIT_ONE_BIT_DIR)/rtl)
	$(call run-unit-proof,$(UNIT_ONE_BIT_FOLDER),current)
	-$(call run-unit-proof,$(UNIT_ONE_BIT_FOLDER),release)
	@status=$$(cat $(UNIT_ONE_BIT_FOLDER)/release.status); if [ "$$status" != 1 ]; then \
		echo "the changed reciprocal ended with $$status against release 2.0, where a difference gives 1"; exit 1; fi
	@echo "the changed reciprocal differs from release 2.0, as it must"
