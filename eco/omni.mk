# release 1.2: OMNI patched into the release 1.1 layout on spare cells
OMNI_DIR := $(BUILD)/omni
OMNI_SRC := $(OMNI_DIR)/src
OMNI_PATCHES := $(sort $(wildcard eco/omni/*.patch))
OMNI_RTL := $(addprefix $(OMNI_SRC)/,$(RTL))
OMNI_SYNTH_DIR := $(OMNI_DIR)/synth
OMNI_NETLIST := $(OMNI_SYNTH_DIR)/$(TOP).v
OMNI_POINTS := $(OMNI_DIR)/cones/points.txt
OMNI_FINAL := $(OMNI_DIR)/final
OMNI_DEF := $(OMNI_FINAL)/$(TOP).def
OMNI_GDS := $(OMNI_FINAL)/$(TOP).gds
OMNI_BASE_CHECK := $(OMNI_DIR)/base.ok
BASE_HASH := eco/omni/base.sha256
OMNI_COPY := rtl tb model tests design.json

.PHONY: omni omni-sources omni-synth omni-cones omni-base omni-layout omni-equivalence

omni: $(OMNI_DEF) $(OMNI_GDS)
omni-sources: $(OMNI_DIR)/design.json
omni-synth: $(OMNI_NETLIST)
omni-cones: $(OMNI_POINTS)
omni-base: $(OMNI_BASE_CHECK)
omni-layout: $(OMNI_DEF)

# patched copy of the sources
$(call stamp,omni_sources): $(OMNI_PATCHES) design.json scripts/eco_design.py $(RTL) \
		$(wildcard tb/*.sv model/*.py tests/*.py tests/cases/*) FORCE
	$(write-stamp)

$(OMNI_DIR)/design.json: $(call stamp,omni_sources)
	rm -rf $(OMNI_SRC)
	mkdir -p $(OMNI_SRC)
	cp -r $(OMNI_COPY) $(OMNI_SRC)/
	for patch in $(OMNI_PATCHES); do patch --batch --silent -d $(OMNI_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(OMNI_SRC)/design.json $(OMNI_SRC) $@

$(OMNI_RTL): $(OMNI_DIR)/design.json ;

# synthesis of the patched RTL, the netlist that the patched layout must equal
$(call stamp,omni_synth): $(OMNI_DIR)/design.json $(OMNI_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(write-stamp)

$(OMNI_NETLIST): RTL := $(OMNI_RTL)
$(OMNI_NETLIST): RTL_INC := $(OMNI_SRC)/rtl
$(OMNI_NETLIST): $(call stamp,omni_synth)
	$(call synthesize,$(OMNI_SYNTH_DIR),constraints/func.sdc)

# registers and outputs whose cones the change reaches
$(call stamp,omni_cones): $(SYNTH_NETLIST) $(OMNI_NETLIST) tools/changed_points.yaml.in tools/changed_points.py FORCE
	$(write-stamp)

$(OMNI_POINTS): $(call stamp,omni_cones)
	$(call find-changed-points,$(SYNTH_NETLIST),$(OMNI_NETLIST),$(OMNI_DIR)/cones)

# the base must be release 1.1's layout, bit for bit
$(OMNI_BASE_CHECK): $(FINAL_DEF) $(BASE_HASH)
	@built=$$(sha256sum < $(FINAL_DEF) | cut -d ' ' -f 1); \
	expected=$$(cut -d ' ' -f 1 $(BASE_HASH)); \
	if [ "$$built" != "$$expected" ]; then \
		echo "the base layout $(FINAL_DEF) has sha256 $$built, release 1.1's is $$expected: an input of the base changed" >&2; \
		exit 1; \
	fi
	@mkdir -p $(@D)
	@echo "base layout is release 1.1's ($$(cut -d ' ' -f 1 $(BASE_HASH)))" | tee $@

# the patch stage on the base database
$(call stamp,omni_layout): $(FINAL_DEF) $(OMNI_POINTS) flow/spare_patch.tcl eco/omni/edits.tcl flow/settings.tcl \
		flow/clock_budget.tcl constraints/func.sdc FORCE
	$(write-stamp)

$(OMNI_DEF) $(OMNI_FINAL)/$(TOP).v $(OMNI_FINAL)/$(TOP).odb &: $(OMNI_BASE_CHECK) $(call stamp,omni_layout)
	rm -rf $(OMNI_FINAL)
	mkdir -p $(OMNI_FINAL)
	PATCH_DIR=$(OMNI_FINAL) PATCH_EDITS=eco/omni/edits.tcl PATCH_POINTS=$(OMNI_POINTS) PATCH_BASE_DB=$(BUILD)/final/$(TOP).odb \
		PATCH_BASE_SPEF_SLOW=$(BUILD)/final/$(TOP)_slow.spef PATCH_BASE_SPEF_FAST=$(BUILD)/final/$(TOP)_fast.spef \
		$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(OMNI_FINAL)/patch.log flow/spare_patch.tcl

$(call stamp,omni_gds): $(OMNI_DEF) scripts/merge_gds.py FORCE
	$(write-stamp)

$(OMNI_GDS): $(call stamp,omni_gds)
	$(call merge-gds,$(OMNI_DEF),$@)

# equivalence of the patched layout's netlist with the patched RTL
omni-equivalence: RTL := $(OMNI_RTL)
omni-equivalence: RTL_INC := $(OMNI_SRC)/rtl
omni-equivalence: SYNTH_DIR := $(OMNI_SYNTH_DIR)
omni-equivalence: $(OMNI_FINAL)/$(TOP).v $(OMNI_NETLIST)
	$(call prove-equivalence,$(OMNI_FINAL)/$(TOP).v,$(OMNI_DIR)/equivalence)

# hand-off views of release 1.2, written by the base's view script from the patched database
OMNI_VIEWS := $(OMNI_DIR)/views
OMNI_VIEW_LIBS := $(foreach corner,slow typ fast,$(OMNI_VIEWS)/$(TOP)_$(corner).lib)
OMNI_HANDOFF := $(OMNI_VIEW_LIBS) $(OMNI_VIEWS)/$(TOP).lef $(OMNI_VIEWS)/$(TOP)_pins.csv $(OMNI_VIEWS)/$(TOP)_spares_used.csv
OMNI_ENV = BUILD_DIR=$(OMNI_DIR) SDC_FUNC=constraints/func.sdc $(if $(ROUTER_HOOK),ROUTER_HOOK=$(ROUTER_HOOK))

.PHONY: omni-views omni-handoff
omni-views: $(OMNI_HANDOFF) $(foreach mode,func scan,$(OMNI_VIEWS)/$(TOP)_$(mode).sdc)

$(call stamp,omni_views): $(OMNI_DEF) flow/views.tcl flow/settings.tcl constraints/func.sdc constraints/scan.sdc FORCE
	$(write-stamp)

$(OMNI_VIEWS)/$(TOP)_%.lib: $(call stamp,omni_views)
	mkdir -p $(@D)
	VIEW_TASK=timing VIEW_CORNER=$* $(OMNI_ENV) $(ROUTER) $(ROUTER_LOG) $(@D)/views_$*.log flow/views.tcl

$(OMNI_VIEWS)/$(TOP)_%.sdc: $(call stamp,omni_views)
	mkdir -p $(@D)
	VIEW_TASK=constraints VIEW_MODE=$* $(OMNI_ENV) $(ROUTER) $(ROUTER_LOG) $(@D)/views_$*.log flow/views.tcl

$(OMNI_VIEWS)/$(TOP).lef $(OMNI_VIEWS)/$(TOP)_pins.csv $(OMNI_VIEWS)/$(TOP)_spares.csv &: $(call stamp,omni_views)
	mkdir -p $(OMNI_VIEWS)
	VIEW_TASK=abstract $(OMNI_ENV) $(ROUTER) $(ROUTER_LOG) $(OMNI_VIEWS)/views_abstract.log flow/views.tcl

$(OMNI_VIEWS)/$(TOP)_spares_used.csv: $(OMNI_VIEWS)/$(TOP)_spares.csv scripts/spare_list.py
	$(PYTHON) scripts/spare_list.py --spares $< --used $(OMNI_FINAL)/spare_roles.csv --out $@

# the committed copies of release 1.2, beside release 1.1's
omni-handoff: $(OMNI_HANDOFF)
	mkdir -p handoff/release_1_2
	cp $(OMNI_VIEW_LIBS) $(OMNI_VIEWS)/$(TOP).lef $(OMNI_VIEWS)/$(TOP)_pins.csv handoff/release_1_2/
	cp $(OMNI_VIEWS)/$(TOP)_spares_used.csv handoff/release_1_2/$(TOP)_spares.csv

# layer-by-layer comparison of the two releases' masks
OMNI_MASKS := $(OMNI_DIR)/masks/xor.txt
.PHONY: omni-masks
omni-masks: $(OMNI_MASKS)

$(call stamp,omni_masks): $(FINAL_GDS) $(OMNI_GDS) scripts/mask_compare.py FORCE
	$(write-stamp)

$(OMNI_MASKS): $(call stamp,omni_masks)
	mkdir -p $(@D)
	$(PYTHON) scripts/mask_compare.py --base $(FINAL_GDS) --patched $(OMNI_GDS) \
		--layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --out $@

# the project's own checks on release 1.2
OMNI_CHECKS := omni-check-model omni-check-reset omni-check-scan omni-check-rules omni-check-clock omni-check-views \
	omni-masks
.PHONY: omni-check $(OMNI_CHECKS)
omni-check:
	$(MAKE) $(OMNI_CHECKS)

omni-check-model: $(OMNI_DIR)/design.json
	cd $(OMNI_SRC) && $(PYTHON) -m pytest -q tests

omni-check-reset: $(OMNI_DIR)/design.json
	BUILD=$(BUILD) RTL_DIR=$(OMNI_SRC)/rtl RESET_XCHECK_DIR=$(OMNI_DIR)/reset_xcheck scripts/reset_xcheck.sh

# the new registers are in no chain, so the chains and their report are the base's
omni-check-scan: $(OMNI_FINAL)/$(TOP).v
	BUILD=$(BUILD) SCAN_NETLIST=$(OMNI_FINAL)/$(TOP).v SCAN_REPORT=$(BUILD)/place/scan_chains.rpt \
		SCAN_SHIFT_DIR=$(OMNI_DIR)/scan_shift scripts/scan_shift.sh

omni-check-rules: $(OMNI_DEF)
	$(PYTHON) scripts/rule_report.py --def $(OMNI_DEF) --settings flow/settings.tcl --out $(OMNI_DIR)/rule_report.txt

omni-check-clock: $(OMNI_DEF) scripts/clock_report.tcl flow/clock_budget.tcl
	CLOCK_DB=$(OMNI_FINAL)/$(TOP).odb CLOCK_SPEF=$(OMNI_FINAL)/$(TOP)_slow.spef CLOCK_REPORT=$(OMNI_DIR)/clock.rpt \
		$(OMNI_ENV) $(ROUTER) $(ROUTER_LOG) $(OMNI_DIR)/clock.log scripts/clock_report.tcl

omni-check-views: $(OMNI_VIEWS)/$(TOP).lef $(OMNI_VIEW_LIBS) $(OMNI_VIEWS)/$(TOP)_spares_used.csv
	$(call check-views-in,$(OMNI_VIEWS),$(OMNI_ENV))

# sign-off of release 1.2 with its own configuration, then the project's checks on it
.PHONY: omni-signoff
omni-signoff: prerequisites omni omni-views omni-sources signoff/$(TOP).power.toml
	$(SIGNOFF) run signoff/$(TOP)_omni.toml -j $(SIGNOFF_CORES)
	$(MAKE) omni-check

# the patch drawn over the base: used spares and the wires of the nets routed again
.PHONY: omni-picture
omni-picture: $(OMNI_DEF)
	$(PYTHON) scripts/patch_picture.py $(OMNI_DEF) $(OMNI_DIR)/pictures/$(TOP)_patch.png \
		--used $(OMNI_FINAL)/spare_roles.csv --nets $(OMNI_FINAL)/touched_nets.txt \
		--title "Release 1.2, OMNI patched on spare cells"

# timing of the patched endpoints before and after the patch, in every mode at every corner
OMNI_TIMING := $(OMNI_DIR)/timing
OMNI_TIMING_RUNS := $(foreach label,base patched,$(foreach mode,func scan,$(foreach corner,slow typ fast,\
	$(OMNI_TIMING)/$(label)_$(mode)_$(corner).txt)))
.PHONY: omni-timing
omni-timing: $(OMNI_TIMING)/endpoints.txt

$(OMNI_TIMING)/points.txt: $(OMNI_POINTS) $(OMNI_DEF)
	mkdir -p $(@D)
	cat $(OMNI_POINTS) > $@
	grep -o '^flop [^ ]*' $(OMNI_FINAL)/patch.rpt | sed 's|^flop \(.*\)|\1/D|' >> $@

$(OMNI_TIMING)/%.txt: $(OMNI_TIMING)/points.txt scripts/endpoint_timing.tcl
	label=$$(echo $* | cut -d_ -f1); mode=$$(echo $* | cut -d_ -f2); corner=$$(echo $* | cut -d_ -f3); \
	dir=$$([ $$label = base ] && echo $(BUILD)/final || echo $(OMNI_FINAL)); \
	TIMING_LABEL=$$label TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DIR=$$dir TIMING_POINTS=$< TIMING_OUT=$@ \
		$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(OMNI_TIMING)/$*.log scripts/endpoint_timing.tcl

$(OMNI_TIMING)/endpoints.txt: $(OMNI_TIMING_RUNS)
	cat $^ > $@
