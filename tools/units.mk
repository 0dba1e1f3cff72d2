# unit proofs against the release of tests/units/release.mk, included by the Makefile after tools.mk
# Each unit of UNITS is synthesized alone, and eqcheck proves that its netlist acts, from a reset, as a
# behaviour of its own RTL (proof current) and of its release version NAME_X_Y (proof release).
# Units behind the core clock gate are proved inside a harness that clocks them through it, as the block does
# (tests/units/unit_harness.py).
GATED_UNITS := mvdr_writeback mvdr_registers mvdr_fetch mvdr_lane mvdr_microcode
UNITS ?= $(GATED_UNITS) mvdr_sequencer mvdr_input mvdr_output mvdr_sram mvdr_reciprocal mvdr_mbist
UNIT_DIR ?= $(BUILD)/units
UNIT_RTL_DIR ?= rtl
UNIT_PERIOD_PS := 7398
UNIT_BUDGET_S ?= 1200
UNIT_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
UNIT_LIBERTY := $(CELL_LIBERTY) $(SRAM_LIBERTY)

unit_sources = $(patsubst rtl/%,$(1)/%,$(RTL))
gated = $(filter $(1),$(GATED_UNITS))
unit_top = $(if $(call gated,$(1)),$(1)_harness,$(1))
unit_harness = $(if $(call gated,$(1)),$(2)/harness/harness$(3).sv)

# ports of a design: $(call unit-ports,TOP,INCLUDE_DIR,SOURCES,FILE)
define unit-ports
gatesyn ports --top $(1) -I $(2) -o $(4) $(3) > $(4:.json=.log) 2>&1 || { tail -20 $(4:.json=.log); exit 1; }
endef

# a gated unit's harness from the unit's ports, around the unit or its release version:
# $(call write-harness,UNIT,FOLDER,SUFFIX)
define write-harness
$(if $(call gated,$(1)),$(PYTHON) tests/units/unit_harness.py --ports $(2)/unit_ports.json --unit $(1) \
	$(if $(3),--suffix $(3)) --out $(call unit_harness,$(1),$(2),$(3)))
endef

# the unit's netlist and ports: $(call unit-netlist,UNIT,FOLDER,RTL_DIR)
# The checker refuses paths through links and inputs in its own folder, so the inputs go one level below.
define unit-netlist
rm -rf $(2)
mkdir -p $(2)/in
$(if $(call gated,$(1)),$(call unit-ports,$(1),$(3),$(call unit_sources,$(3)),$(2)/unit_ports.json))
$(call write-harness,$(1),$(2))
$(call unit-ports,$(call unit_top,$(1)),$(3),$(call unit_sources,$(3)) $(call unit_harness,$(1),$(2)),$(2)/ports.json)
gatesyn --top $(call unit_top,$(1)) $(addprefix --lib ,$(UNIT_LIBERTY)) $(addprefix --lef ,$(UNIT_LEF)) \
	--period $(UNIT_PERIOD_PS) --registers keep --same-polarity --threads $(THREADS) --stages $(2)/in/stages \
	-I $(3) -o $(2)/in/netlist.v $(call unit_sources,$(3)) $(call unit_harness,$(1),$(2)) \
	> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# netlist, references and jobs of the current and release proofs: $(call unit-proof-inputs,UNIT,FOLDER,RTL_DIR)
define unit-proof-inputs
$(call unit-netlist,$(1),$(2),$(3))
$(call unit-reference,$(1),$(2),current,$(call unit_top,$(1)),$(3),$(call unit_sources,$(3)) $(call unit_harness,$(1),$(2)))
$(call write-harness,$(1),$(2),$(RELEASE_SUFFIX))
$(call unit-reference,$(1),$(2),release,$(call unit_top,$(1))$(RELEASE_SUFFIX),$(RELEASE_DIR),$(RELEASE_RTL) \
	$(call unit_harness,$(1),$(2),$(RELEASE_SUFFIX)))
endef

# a reference of the unit and the job that proves the netlist against it:
# $(call unit-reference,UNIT,FOLDER,NAME,TOP,INCLUDE_DIR,SOURCES)
define unit-reference
gatesyn ref --top $(4) -I $(5) $(addprefix --lib ,$(UNIT_LIBERTY)) --findings $(2)/in/$(3).findings -o $(2)/in/$(3).v $(6) \
	> $(2)/$(3)_reference.log 2>&1 || { tail -20 $(2)/$(3)_reference.log; exit 1; }
$(PYTHON) tools/unit_job.py --ports $(2)/ports.json --unit $(call unit_top,$(1)) --golden in/$(3).v --golden-top $(4) \
	--netlist in/netlist.v $(addprefix --liberty ,$(UNIT_LIBERTY)) --threads $(THREADS) --budget $(UNIT_BUDGET_S) \
	--report $(3).json > $(2)/$(3).yaml
endef

# one proof, whose exit status is kept: $(call run-unit-proof,FOLDER,current|release)
# Only exit 0 passes, since a real difference can also end as 2, no answer.
define run-unit-proof
cd "$$(realpath $(1))" && start=$$(date +%s); eqcheck --config $(2).yaml > $(2).log 2>&1; status=$$?; \
	echo $$status > $(2).status; \
	echo "$(notdir $(1)) against its $(2) RTL, exit $$status in $$(( $$(date +%s) - start )) s:" \
		"$$(grep -E 'Verdict' $(2).log | tail -1 | sed 's/.*Verdict: //')"; \
	grep -E "Found difference|diagnosis" $(2).log | tail -3; \
	exit $$status
endef

.PHONY: prove-units prove-units-one-bit
prove-units: $(addprefix prove-unit-,$(UNITS))

prove-unit-%: FORCE
	$(call unit-proof-inputs,$*,$(UNIT_DIR)/$*,$(UNIT_RTL_DIR))
	@$(call run-unit-proof,$(UNIT_DIR)/$*,current)
	@$(call run-unit-proof,$(UNIT_DIR)/$*,release)

# One change in a copy of rtl/ for each kind of proof, each of which the release proof must find (exit 1) while
# the copy's own proof passes: a bit of the reciprocal's stored carry row that the release always holds at 0, a
# lane's accumulator gate without the core's clock enable, an input entry gate on the other write pointer, and
# the SRAM capture gate on the inverted read flag.
ONE_BIT_UNITS := mvdr_reciprocal mvdr_lane mvdr_input mvdr_sram
one_bit_edit_mvdr_reciprocal := s/{large_carry, 1'b0, large_carry_low}/{large_carry, 1'b1, large_carry_low}/
one_bit_edit_mvdr_lane := s/(clock_enable & product_valid_copy)/(product_valid_copy)/
one_bit_edit_mvdr_input := s/(push & (write_pointer == 1'(number)))/(push \& (write_pointer != 1'(number)))/
one_bit_edit_mvdr_sram := s/\.enable      (read_issued)/.enable      (~read_issued)/
UNIT_ONE_BIT_DIR = $(UNIT_DIR)/one_bit

prove-units-one-bit: $(addprefix prove-unit-one-bit-,$(ONE_BIT_UNITS))

prove-unit-one-bit-%: FORCE
	$(call rtl-with-change,$(UNIT_ONE_BIT_DIR)/copy_$*,$*.sv,one_bit_edit_$*)
	$(call unit-proof-inputs,$*,$(UNIT_ONE_BIT_DIR)/$*,$(UNIT_ONE_BIT_DIR)/copy_$*/rtl)
	@$(call run-unit-proof,$(UNIT_ONE_BIT_DIR)/$*,current)
	-@$(call run-unit-proof,$(UNIT_ONE_BIT_DIR)/$*,release)
	@status=$$(cat $(UNIT_ONE_BIT_DIR)/$*/release.status); if [ "$$status" != 1 ]; then \
		echo "the changed $* ended with $$status against release $(RELEASE), where a difference gives 1"; exit 1; fi
	@echo "the changed $* differs from release $(RELEASE), as it must"
