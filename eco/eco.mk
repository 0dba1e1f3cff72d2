# metal-only change on spare cells: make -f Makefile -f eco/eco.mk ECO=eco/NAME patch
# The folder holds the change as patches of the sources (*.patch, applied in name order to a copy of rtl, tb,
# model, tests and design.json), the patch stage's edit list edits.tcl and base.sha256, the sha256 of the
# base's final DEF that the change was made on.
ifeq ($(wildcard $(ECO)/edits.tcl),)
$(error ECO must name a folder with edits.tcl, such as eco/NAME)
endif

ECO_NAME := $(notdir $(patsubst %/,%,$(ECO)))
PATCH_DIR := $(BUILD)/patch/$(ECO_NAME)
PATCH_SRC := $(PATCH_DIR)/src
PATCH_FILES := $(sort $(wildcard $(ECO)/*.patch))
PATCH_RTL := $(addprefix $(PATCH_SRC)/,$(RTL))
PATCH_SYNTH_DIR := $(PATCH_DIR)/synth
PATCH_NETLIST := $(PATCH_SYNTH_DIR)/$(TOP).v
PATCH_POINTS := $(PATCH_DIR)/cones/points.txt
PATCH_FINAL := $(PATCH_DIR)/final
PATCH_DEF := $(PATCH_FINAL)/$(TOP).def
PATCH_GDS := $(PATCH_FINAL)/$(TOP).gds
PATCH_BASE_CHECK := $(PATCH_DIR)/base.ok
PATCH_COPY := rtl tb model tests design.json
PATCH_HANDOFF_DIR ?= handoff/$(ECO_NAME)
PATCH_SIGNOFF ?= signoff/$(TOP)_$(ECO_NAME).toml

.PHONY: patch patch-sources patch-synth patch-cones patch-base patch-layout patch-equivalence

patch: $(PATCH_DEF) $(PATCH_GDS)
patch-sources: $(PATCH_DIR)/design.json
patch-synth: $(PATCH_NETLIST)
patch-cones: $(PATCH_POINTS)
patch-base: $(PATCH_BASE_CHECK)
patch-layout: $(PATCH_DEF)

# patched copy of the sources
$(call stamp,patch_$(ECO_NAME)_sources): $(PATCH_FILES) design.json scripts/eco_design.py $(RTL) \
		$(wildcard tb/*.sv model/*.py tests/*.py tests/cases/*) FORCE
	$(write-stamp)

$(PATCH_DIR)/design.json: $(call stamp,patch_$(ECO_NAME)_sources)
	rm -rf $(PATCH_SRC)
	mkdir -p $(PATCH_SRC)
	cp -r $(PATCH_COPY) $(PATCH_SRC)/
	for file in $(PATCH_FILES); do patch --batch --silent -d $(PATCH_SRC) -p1 < $$file || exit 1; done
	$(PYTHON) scripts/eco_design.py $(PATCH_SRC)/design.json $(PATCH_SRC) $@

$(PATCH_RTL): $(PATCH_DIR)/design.json ;

# synthesis of the patched RTL, the netlist that the patched layout must equal
$(call stamp,patch_$(ECO_NAME)_synth): $(PATCH_DIR)/design.json $(PATCH_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(write-stamp)

$(PATCH_NETLIST): RTL := $(PATCH_RTL)
$(PATCH_NETLIST): RTL_INC := $(PATCH_SRC)/rtl
$(PATCH_NETLIST): $(call stamp,patch_$(ECO_NAME)_synth)
	$(call synthesize,$(PATCH_SYNTH_DIR),constraints/func.sdc)

# registers and outputs whose cones the change reaches
$(call stamp,patch_$(ECO_NAME)_cones): $(SYNTH_NETLIST) $(PATCH_NETLIST) tools/changed_points.yaml.in tools/changed_points.py FORCE
	$(write-stamp)

$(PATCH_POINTS): $(call stamp,patch_$(ECO_NAME)_cones)
	$(call find-changed-points,$(SYNTH_NETLIST),$(PATCH_NETLIST),$(PATCH_DIR)/cones)

# the base must be the layout that the change was made on, bit for bit
$(PATCH_BASE_CHECK): $(FINAL_DEF) $(ECO)/base.sha256
	@built=$$(sha256sum < $(FINAL_DEF) | cut -d ' ' -f 1); \
	expected=$$(cut -d ' ' -f 1 $(ECO)/base.sha256); \
	if [ "$$built" != "$$expected" ]; then \
		echo "the base layout $(FINAL_DEF) has sha256 $$built, the change was made on $$expected: an input of the base changed" >&2; \
		exit 1; \
	fi
	@mkdir -p $(@D)
	@echo "base layout is the one that $(ECO_NAME) was made on ($$(cut -d ' ' -f 1 $(ECO)/base.sha256))" | tee $@

# the patch stage on the base database
$(call stamp,patch_$(ECO_NAME)_layout): $(FINAL_DEF) $(PATCH_POINTS) $(ECO)/edits.tcl flow/spare_patch.tcl flow/stage.tcl \
		flow/routing.tcl flow/settings.tcl flow/clock_budget.tcl constraints/func.sdc FORCE
	$(write-stamp)

$(PATCH_DEF) $(PATCH_FINAL)/$(TOP).v $(PATCH_FINAL)/$(TOP).odb &: $(PATCH_BASE_CHECK) $(call stamp,patch_$(ECO_NAME)_layout)
	rm -rf $(PATCH_FINAL)
	mkdir -p $(PATCH_FINAL)
	PATCH_DIR=$(PATCH_FINAL) PATCH_EDITS=$(ECO)/edits.tcl PATCH_POINTS=$(PATCH_POINTS) PATCH_BASE_DB=$(FINAL_DB) \
		PATCH_BASE_SPEF_SLOW=$(BUILD)/final/$(TOP)_slow.spef PATCH_BASE_SPEF_FAST=$(BUILD)/final/$(TOP)_fast.spef \
		$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(PATCH_FINAL)/patch.log flow/spare_patch.tcl

$(call stamp,patch_$(ECO_NAME)_gds): $(PATCH_DEF) scripts/merge_gds.py FORCE
	$(write-stamp)

$(PATCH_GDS): $(call stamp,patch_$(ECO_NAME)_gds)
	$(call merge-gds,$(PATCH_DEF),$@)

# equivalence of the patched layout's netlist with the patched RTL
patch-equivalence: RTL := $(PATCH_RTL)
patch-equivalence: RTL_INC := $(PATCH_SRC)/rtl
patch-equivalence: SYNTH_DIR := $(PATCH_SYNTH_DIR)
patch-equivalence: $(PATCH_FINAL)/$(TOP).v $(PATCH_NETLIST)
	$(call prove-equivalence,$(PATCH_FINAL)/$(TOP).v,$(PATCH_DIR)/equivalence)

# hand-off views of the patched layout, written by the base's view script from the patched database
PATCH_VIEWS := $(PATCH_DIR)/views
PATCH_VIEW_LIBS := $(foreach corner,slow typ fast,$(PATCH_VIEWS)/$(TOP)_$(corner).lib)
PATCH_HANDOFF := $(PATCH_VIEW_LIBS) $(PATCH_VIEWS)/$(TOP).lef $(PATCH_VIEWS)/$(TOP)_pins.csv $(PATCH_VIEWS)/$(TOP)_spares_used.csv
PATCH_ENV = BUILD_DIR=$(PATCH_DIR) SDC_FUNC=constraints/func.sdc $(if $(ROUTER_HOOK),ROUTER_HOOK=$(ROUTER_HOOK))

.PHONY: patch-views patch-handoff
patch-views: $(PATCH_HANDOFF) $(foreach mode,func scan,$(PATCH_VIEWS)/$(TOP)_$(mode).sdc)

$(call stamp,patch_$(ECO_NAME)_views): $(PATCH_DEF) flow/views.tcl flow/stage.tcl flow/settings.tcl constraints/func.sdc \
		constraints/scan.sdc FORCE
	$(write-stamp)

$(PATCH_VIEWS)/$(TOP)_%.lib: $(call stamp,patch_$(ECO_NAME)_views)
	mkdir -p $(@D)
	VIEW_TASK=timing VIEW_CORNER=$* $(PATCH_ENV) $(ROUTER) $(ROUTER_LOG) $(@D)/views_$*.log flow/views.tcl

$(PATCH_VIEWS)/$(TOP)_%.sdc: $(call stamp,patch_$(ECO_NAME)_views)
	mkdir -p $(@D)
	VIEW_TASK=constraints VIEW_MODE=$* $(PATCH_ENV) $(ROUTER) $(ROUTER_LOG) $(@D)/views_$*.log flow/views.tcl

$(PATCH_VIEWS)/$(TOP).lef $(PATCH_VIEWS)/$(TOP)_pins.csv $(PATCH_VIEWS)/$(TOP)_spares.csv &: $(call stamp,patch_$(ECO_NAME)_views)
	mkdir -p $(PATCH_VIEWS)
	VIEW_TASK=abstract $(PATCH_ENV) $(ROUTER) $(ROUTER_LOG) $(PATCH_VIEWS)/views_abstract.log flow/views.tcl

$(PATCH_VIEWS)/$(TOP)_spares_used.csv: $(PATCH_VIEWS)/$(TOP)_spares.csv scripts/spare_list.py
	$(PYTHON) scripts/spare_list.py --spares $< --used $(PATCH_FINAL)/spare_roles.csv --change $(ECO_NAME) --out $@

# the committed copies of the patched release, beside the base's
patch-handoff: $(PATCH_HANDOFF)
	mkdir -p $(PATCH_HANDOFF_DIR)
	cp $(PATCH_VIEW_LIBS) $(PATCH_VIEWS)/$(TOP).lef $(PATCH_VIEWS)/$(TOP)_pins.csv $(PATCH_HANDOFF_DIR)/
	cp $(PATCH_VIEWS)/$(TOP)_spares_used.csv $(PATCH_HANDOFF_DIR)/$(TOP)_spares.csv

# layer-by-layer comparison of the base's masks and the patched ones
PATCH_MASKS := $(PATCH_DIR)/masks/xor.txt
.PHONY: patch-masks
patch-masks: $(PATCH_MASKS)

$(call stamp,patch_$(ECO_NAME)_masks): $(FINAL_GDS) $(PATCH_GDS) scripts/mask_compare.py FORCE
	$(write-stamp)

$(PATCH_MASKS): $(call stamp,patch_$(ECO_NAME)_masks)
	mkdir -p $(@D)
	$(PYTHON) scripts/mask_compare.py --base $(FINAL_GDS) --patched $(PATCH_GDS) \
		--layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --out $@

# the project's own checks on the patched layout
PATCH_CHECKS := patch-check-model patch-check-reset patch-check-scan patch-check-rules patch-check-clock \
	patch-check-views patch-check-pins patch-masks
.PHONY: patch-check $(PATCH_CHECKS)
patch-check:
	$(MAKE) -f Makefile -f eco/eco.mk ECO=$(ECO) $(PATCH_CHECKS)

patch-check-model: $(PATCH_DIR)/design.json
	cd $(PATCH_SRC) && $(PYTHON) -m pytest -q tests

patch-check-reset: $(PATCH_DIR)/design.json
	BUILD=$(BUILD) RTL_DIR=$(PATCH_SRC)/rtl RESET_XCHECK_DIR=$(PATCH_DIR)/reset_xcheck scripts/reset_xcheck.sh

# new registers on spare flops are in no chain, so the chains and their report are the base's
patch-check-scan: $(PATCH_FINAL)/$(TOP).v
	BUILD=$(BUILD) SCAN_NETLIST=$(PATCH_FINAL)/$(TOP).v SCAN_REPORT=$(BUILD)/place/scan_chains.rpt \
		SCAN_SHIFT_DIR=$(PATCH_DIR)/scan_shift scripts/scan_shift.sh

patch-check-rules: $(PATCH_DEF)
	$(PYTHON) scripts/rule_report.py --def $(PATCH_DEF) --settings flow/settings.tcl --out $(PATCH_DIR)/rule_report.txt

patch-check-clock: $(PATCH_DEF) scripts/clock_report.tcl flow/clock_budget.tcl
	CLOCK_DB=$(PATCH_FINAL)/$(TOP).odb CLOCK_SPEF=$(PATCH_FINAL)/$(TOP)_slow.spef CLOCK_REPORT=$(PATCH_DIR)/clock.rpt \
		$(PATCH_ENV) $(ROUTER) $(ROUTER_LOG) $(PATCH_DIR)/clock.log scripts/clock_report.tcl

patch-check-views: $(PATCH_VIEWS)/$(TOP).lef $(PATCH_VIEW_LIBS) $(PATCH_VIEWS)/$(TOP)_spares_used.csv
	$(call check-views-in,$(PATCH_VIEWS),$(PATCH_ENV))

patch-check-pins: $(PATCH_VIEWS)/$(TOP).lef
	$(call check-pins-of,$(PATCH_VIEWS)/$(TOP).lef)

# sign-off of the patched layout with its own configuration, then the project's checks on it
.PHONY: patch-signoff
patch-signoff: prerequisites patch patch-views patch-sources signoff/$(TOP).power.toml
	$(SIGNOFF) run $(PATCH_SIGNOFF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(ECO_NAME)
	$(MAKE) -f Makefile -f eco/eco.mk ECO=$(ECO) patch-check

# the patch drawn over the base: used spares and the wires of the nets routed again
.PHONY: patch-picture
patch-picture: $(PATCH_DEF)
	$(PYTHON) scripts/patch_picture.py $(PATCH_DEF) $(PATCH_DIR)/pictures/$(TOP)_patch.png \
		--used $(PATCH_FINAL)/spare_roles.csv --nets $(PATCH_FINAL)/touched_nets.txt \
		--title "$(ECO_NAME) patched on spare cells"

# timing of the patched endpoints before and after the patch, in every mode at every corner
PATCH_TIMING := $(PATCH_DIR)/timing
PATCH_TIMING_RUNS := $(foreach label,base patched,$(foreach mode,func scan,$(foreach corner,slow typ fast,\
	$(PATCH_TIMING)/$(label)_$(mode)_$(corner).txt)))
.PHONY: patch-timing
patch-timing: $(PATCH_TIMING)/endpoints.txt

$(PATCH_TIMING)/points.txt: $(PATCH_POINTS) $(PATCH_DEF)
	mkdir -p $(@D)
	cat $(PATCH_POINTS) > $@
	grep -o '^flop [^ ]*' $(PATCH_FINAL)/patch.rpt | sed 's|^flop \(.*\)|\1/D|' >> $@

$(PATCH_TIMING)/%.txt: $(PATCH_TIMING)/points.txt scripts/endpoint_timing.tcl
	label=$$(echo $* | cut -d_ -f1); mode=$$(echo $* | cut -d_ -f2); corner=$$(echo $* | cut -d_ -f3); \
	dir=$$([ $$label = base ] && echo $(BUILD)/final || echo $(PATCH_FINAL)); \
	TIMING_LABEL=$$label TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DIR=$$dir TIMING_POINTS=$< TIMING_OUT=$@ \
		$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(PATCH_TIMING)/$*.log scripts/endpoint_timing.tcl

$(PATCH_TIMING)/endpoints.txt: $(PATCH_TIMING_RUNS)
	cat $^ > $@
