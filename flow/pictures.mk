PICTURE_DIR := $(BUILD)/pictures
SPARE_LIST = $(VIEW_DIR)/$(TOP)_spares.csv
CONGESTION_MAP := $(PICTURE_DIR)/congestion.csv

.PHONY: pictures picture-units picture-clock picture-congestion

pictures: picture-units picture-clock picture-congestion

# placement by unit, held to the spare-cell view of the same layout once it exists
picture-units: $(FINAL_DEF)
	$(PYTHON) scripts/placement_picture.py $(FINAL_DEF) $(PICTURE_DIR)/$(TOP)_units.png \
		$(if $(wildcard $(SPARE_LIST)),--spares $(SPARE_LIST))

picture-clock: $(FINAL_DEF)
	$(PYTHON) scripts/clock_picture.py $(FINAL_DEF) $(PICTURE_DIR)/$(TOP)_clock.png

# the router's own gcell usage of the final placement, routed afresh as the route stage does
picture-congestion: $(FINAL_DEF)
	mkdir -p $(PICTURE_DIR)
	CONGESTION_DB=$(FINAL_DB) CONGESTION_MAP=$(CONGESTION_MAP) CONGESTION_REPORT=$(PICTURE_DIR)/congestion.rpt \
		$(FLOW_ENV) $(ROUTER) $(ROUTER_LOG) $(PICTURE_DIR)/congestion.log scripts/congestion_map.tcl
	$(PYTHON) scripts/congestion_picture.py $(CONGESTION_MAP) $(FINAL_DEF) $(PICTURE_DIR)/$(TOP)_congestion.png
