KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTER := RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_ENV = BUILD_DIR=$(BUILD) SDC_FUNC=constraints/func.sdc $(if $(ROUTER_HOOK),ROUTER_HOOK=$(ROUTER_HOOK))

CTS_DB := $(BUILD)/cts/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
ECO_DB := $(BUILD)/eco/$(TOP).odb
FINAL_DB := $(BUILD)/final/$(TOP).odb
VIEW_DIR := $(BUILD)/views
VIEW_LIBS := $(foreach corner,slow typ fast,$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,slow typ fast,$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,func scan,$(VIEW_DIR)/$(TOP)_$(mode).sdc)
GRADE_VIEW_SDCS := $(foreach mode,func scan,$(VIEW_DIR)/$(TOP)_147m_$(mode).sdc)
VIEW_ABSTRACT := $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP)_pins.csv $(VIEW_DIR)/$(TOP)_spares.csv $(VIEW_DIR)/$(TOP).v \
	$(VIEW_DIR)/$(TOP)_pg.v
HANDOFF_VIEWS := $(VIEW_LIBS) $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP)_pins.csv $(VIEW_DIR)/$(TOP)_spares.csv
CLOCK_REPORT := $(BUILD)/final/clock.rpt

CHECKS += check-clock check-views check-pins

.PHONY: cts route eco final views handoff check-clock check-views check-pins route-capacity

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DEF) $(FINAL_GDS)
views: $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(GRADE_VIEW_SDCS) $(VIEW_ABSTRACT) $(FINAL_GDS)

# stages, each from the database that the one before saved
$(call stamp,cts): $(PLACED_DEF) $(FLOW_PERIOD_FILE) flow/cts.tcl flow/settings.tcl flow/stage.tcl flow/placement_rules.tcl flow/clock_budget.tcl constraints/func.sdc $(ROUTER_HOOK) FORCE
	$(write-stamp)

$(CTS_DB): $(call stamp,cts)
	mkdir -p $(@D)
	$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(@D)/cts.log flow/cts.tcl

$(call stamp,route): $(CTS_DB) $(FLOW_PERIOD_FILE) flow/route.tcl flow/stage.tcl flow/routing.tcl flow/mouths.tcl flow/placement_rules.tcl flow/clock_budget.tcl $(ROUTER_HOOK) constraints/func.sdc FORCE
	$(write-stamp)

$(ROUTE_DB): $(call stamp,route)
	mkdir -p $(@D)
	$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(@D)/route.log flow/route.tcl

$(call stamp,eco): $(ROUTE_DB) $(FLOW_PERIOD_FILE) flow/eco.tcl flow/stage.tcl flow/routing.tcl flow/placement_rules.tcl flow/clock_budget.tcl $(ROUTER_HOOK) constraints/func.sdc FORCE
	$(write-stamp)

$(ECO_DB): $(call stamp,eco)
	mkdir -p $(@D)
	$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(@D)/eco.log flow/eco.tcl

$(call stamp,final): $(ECO_DB) $(FLOW_PERIOD_FILE) flow/finish.tcl flow/stage.tcl flow/settings.tcl flow/clock_budget.tcl $(ROUTER_HOOK) constraints/func.sdc FORCE
	$(write-stamp)

$(FINAL_DEF): $(call stamp,final)
	mkdir -p $(@D)
	$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(@D)/final.log flow/finish.tcl

$(call stamp,gds): $(FINAL_DEF) scripts/merge_gds.py FORCE
	$(write-stamp)

# the kit's cell and SRAM layouts merged under a routed DEF: $(call merge-gds,DEF,GDS)
define merge-gds
$(PYTHON) scripts/merge_gds.py --def $(1) --out $(2) --map $(KIT_PLATFORM)/sg13g2.map \
	--lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	--lef $(KIT_PLATFORM)/lef/$(SRAM_MASTER).lef \
	--gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds --gds $(KIT_PLATFORM)/gds/$(SRAM_MASTER).gds
endef

$(FINAL_GDS): $(call stamp,gds)
	$(call merge-gds,$(FINAL_DEF),$@)

# hand-off views
$(call stamp,views_timing): $(FINAL_DEF) flow/views.tcl flow/stage.tcl flow/settings.tcl constraints/func.sdc FORCE
	$(write-stamp)

$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.spef: $(call stamp,views_timing)
	mkdir -p $(@D)
	VIEW_TASK=timing VIEW_CORNER=$* $(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(@D)/views_$*.log flow/views.tcl

$(call stamp,views_constraints): constraints/func.sdc constraints/scan.sdc $(FINAL_DEF) flow/views.tcl flow/stage.tcl FORCE
	$(write-stamp)

$(VIEW_DIR)/$(TOP)_%.sdc: $(call stamp,views_constraints)
	mkdir -p $(@D)
	VIEW_TASK=constraints VIEW_MODE=$* $(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(@D)/views_$*.log flow/views.tcl

# the 147.456 MHz grade's constraints, which differ only in the core period and what follows it
$(VIEW_DIR)/$(TOP)_147m_%.sdc: $(call stamp,views_constraints)
	mkdir -p $(@D)
	VIEW_TASK=constraints VIEW_MODE=$* VIEW_NAME=$(TOP)_147m CORE_PERIOD=$(GRADE_PERIOD_NS) $(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) \
		$(@D)/views_147m_$*.log flow/views.tcl

$(call stamp,views_abstract): $(FINAL_DEF) flow/views.tcl flow/stage.tcl flow/settings.tcl FORCE
	$(write-stamp)

$(VIEW_ABSTRACT) &: $(call stamp,views_abstract)
	mkdir -p $(VIEW_DIR)
	VIEW_TASK=abstract $(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(VIEW_DIR)/views_abstract.log flow/views.tcl

# the committed copies carry the header line of the built views and must equal them
handoff: $(HANDOFF_VIEWS)
	mkdir -p handoff
	cp $(HANDOFF_VIEWS) handoff/

# sign-off holds the committed views to the built ones
signoff: views

# abstract against the rules, and the slow model against flat timing of the routed block:
# $(call check-views-in,VIEW FOLDER,FLOW ENVIRONMENT)
define check-views-in
$(PYTHON) scripts/check_abstract.py --lef $(1)/$(TOP).lef --netlist $(1)/$(TOP).v \
	--tech-lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef --cell-lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef --settings flow/settings.tcl
mkdir -p $(1)/check
$(PYTHON) scripts/model_check.py wrapper --netlist $(1)/$(TOP).v --out $(1)/check/wrapper.v
PORT_TIMING_SIDE=flat PORT_TIMING_OUT=$(1)/check/flat.txt PORT_TIMING_SPEF=$(1)/$(TOP)_slow.spef \
	$(2) $(ROUTER) $(ROUTER_LOG) $(1)/check/flat.log scripts/port_timing.tcl
PORT_TIMING_SIDE=model PORT_TIMING_OUT=$(1)/check/model.txt PORT_TIMING_LIB=$(1)/$(TOP)_slow.lib \
	PORT_TIMING_LEF=$(1)/$(TOP).lef \
	PORT_TIMING_WRAPPER=$(1)/check/wrapper.v $(2) $(ROUTER) $(ROUTER_LOG) $(1)/check/model.log \
	scripts/port_timing.tcl
$(PYTHON) scripts/model_check.py compare --flat $(1)/check/flat.txt --model $(1)/check/model.txt \
	--netlist $(1)/$(TOP).v
endef

check-views: $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_slow.lib $(VIEW_DIR)/$(TOP)_slow.spef
	$(call check-views-in,$(VIEW_DIR),$(FLOW_ENV))

# pins, layers, shapes and pin order held to the released abstract: $(call check-pins-of,LEF)
define check-pins-of
$(PYTHON) scripts/check_pins.py --lef $(1) --pins $(basename $(1))_pins.csv \
	--reference-lef $(PIN_REFERENCE)/$(TOP).lef --reference-pins $(PIN_REFERENCE)/$(TOP)_pins.csv
endef

check-pins: $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP)_pins.csv
	$(call check-pins-of,$(VIEW_DIR)/$(TOP).lef)

# core clock skew and insertion delay on the final layout
check-clock: $(FINAL_DEF) scripts/clock_report.tcl flow/clock_budget.tcl
	CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(BUILD)/final/$(TOP)_slow.spef CLOCK_REPORT=$(CLOCK_REPORT) \
		$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(BUILD)/final/clock.log scripts/clock_report.tcl

# capacity that global routing counts in a box, from the globally routed database
CAPACITY_BOX ?= 784.8 936.0 792.0 943.2
CAPACITY_REPORT ?= $(BUILD)/route/capacity.rpt
route-capacity: $(ROUTE_DB)
	CAPACITY_DB=$(BUILD)/route/$(TOP)_global.odb CAPACITY_BOX="$(CAPACITY_BOX)" CAPACITY_REPORT=$(CAPACITY_REPORT) \
		$(if $(CAPACITY_ADJUSTMENTS),CAPACITY_ADJUSTMENTS="$(CAPACITY_ADJUSTMENTS)") \
		$(if $(CAPACITY_STRIP),CAPACITY_STRIP="$(CAPACITY_STRIP)") \
		$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(BUILD)/route/capacity.log scripts/route_capacity.tcl
