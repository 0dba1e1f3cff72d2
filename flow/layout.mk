FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(TOP).odb
PLACE_DB := $(PLACE_DIR)/$(TOP).odb
LAYOUT_PICTURE ?= $(PLACE_DIR)/$(TOP).png
# the released abstract whose pins every later layout keeps
PIN_REFERENCE := handoff/release_1_2
comma := ,

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/stage.tcl flow/mouths.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/grid.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/stage.tcl flow/routing.tcl flow/mouths.tcl flow/place.tcl flow/placement_rules.tcl flow/scan_stitch.tcl flow/spares.tcl

CHECKS += check-rules

.PHONY: floorplan place check-targets check-rules picture mouth-nets

floorplan: $(FLOORPLAN_DB)

place: $(PLACE_DB)

$(call stamp,floorplan): $(SYNTH_NETLIST) $(FLOW_PERIOD_FILE) $(FLOORPLAN_SCRIPTS) $(ROUTER_HOOK) $(PIN_REFERENCE)/$(TOP).lef FORCE
	$(write-stamp)

$(FLOORPLAN_DB) $(FLOORPLAN_DIR)/$(TOP).def &: $(call stamp,floorplan)
	rm -rf $(FLOORPLAN_DIR)
	mkdir -p $(FLOORPLAN_DIR)
	BUILD_DIR=$(BUILD) NETLIST=$(SYNTH_NETLIST) PIN_REFERENCE=$(PIN_REFERENCE) $(ROUTER) $(ROUTER_LOG) $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl

$(call stamp,place): $(FLOORPLAN_DB) $(FLOW_PERIOD_FILE) $(PLACE_SCRIPTS) $(ROUTER_HOOK) constraints/func.sdc FORCE
	$(write-stamp)

$(PLACE_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(call stamp,place)
	rm -rf $(PLACE_DIR)
	mkdir -p $(PLACE_DIR)
	BUILD_DIR=$(BUILD) SDC_FILE=constraints/func.sdc $(ROUTER) $(ROUTER_LOG) $(PLACE_DIR)/place.log flow/place.tcl

check-targets: $(PLACED_DEF)
	$(PYTHON) scripts/check_targets.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DIR)/$(TOP).def \
		--settings flow/settings.tcl --pending signoff/pending

# memory test nets (compare code, fail wires, test enable) through each channel mouth of the placed design
mouth-nets: $(PLACE_DB)
	BUILD_DIR=$(BUILD) MOUTH_DB=$(PLACE_DB) MOUTH_REPORT=$(PLACE_DIR)/mouth_nets.rpt $(ROUTER) $(ROUTER_LOG) $(PLACE_DIR)/mouth_nets.log \
		scripts/mouth_test_nets.tcl

# on the routed design once it exists, else on the placed one
RULE_DEF = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))
check-rules: $(PLACED_DEF)
	$(PYTHON) scripts/rule_report.py --def $(RULE_DEF) --settings flow/settings.tcl --out $(BUILD)/rule_report.txt

# the routed design with its Metal4 and Metal5 wires once it exists, else the placed one
picture: $(PLACED_DEF)
	$(PYTHON) scripts/layout_picture.py $(RULE_DEF) $(LAYOUT_PICTURE) $(if $(wildcard $(FINAL_DEF)),--metal Metal4$(comma)Metal5)
