# the reworked write-back against release 2.0's: the unit's own synthesis, equivalence and lockstep simulation

BUILD ?= build
WRITEBACK_DIR ?= $(BUILD)/writeback
WRITEBACK_RTL ?= rtl/mvdr_writeback.sv
WRITEBACK_RELEASE := tests/release_2_0/mvdr_writeback_2_0.sv
WRITEBACK_NETLIST := $(WRITEBACK_DIR)/synth/mvdr_writeback.v
WRITEBACK_CYCLES ?= 20000000
WRITEBACK_SEED ?= 1

.PHONY: check-writeback writeback-area writeback-equivalence writeback-lockstep

check-writeback: writeback-equivalence writeback-lockstep

# the unit alone, with its area by the registers and ports that each cell drives
writeback-area: TOP := mvdr_writeback
writeback-area: RTL := $(WRITEBACK_RTL)
writeback-area:
	$(call synthesize,$(WRITEBACK_DIR)/synth,tests/units/mvdr_writeback.sdc)
	$(PYTHON) scripts/area_by_cone.py $(WRITEBACK_NETLIST) $(WRITEBACK_DIR)/synth/cells.txt --out $(WRITEBACK_DIR)/parts.txt
	@grep -E "^(cells|area)" $(WRITEBACK_DIR)/synth/results.txt

# the unit's netlist against release 2.0's rtl, then against its own rtl: $(call prove-writeback,SOURCE,TOP,FOLDER)
# the checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
define prove-writeback
rm -rf $(3)
mkdir -p $(3)/in
gatesyn ref --top $(2) --lib $(CELL_LIBERTY) --findings $(3)/in/findings.txt -o $(3)/in/golden.v $(1) \
	> $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }
cp $(WRITEBACK_NETLIST) $(3)/in/netlist.v
cp -r $(WRITEBACK_DIR)/synth/stages $(3)/in/stages
golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/in/findings.txt; then \
		golden_x=dont_care; echo "the reference holds x, so x is taken as don't-care:"; \
		grep -E '^(x|undriven|full_case|parallel_case) ' $(3)/in/findings.txt; fi; \
	sed -e 's|@GOLDEN_TOP@|$(2)|' -e 's|@CELL_LIBERTY@|$(CELL_LIBERTY)|' -e "s|@GOLDEN_X@|$$golden_x|" \
		-e 's|@THREADS@|$(THREADS)|' tools/writeback_equivalence.yaml.in > $(3)/job.yaml
cd "$$(realpath $(3))" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep -E "Verdict|Found difference|diagnosis" eqcheck.log | tail -5; exit $$status
endef

writeback-equivalence: writeback-area
	$(call prove-writeback,$(WRITEBACK_RELEASE),mvdr_writeback_2_0,$(WRITEBACK_DIR)/against_release)
	$(call prove-writeback,$(WRITEBACK_RTL),mvdr_writeback,$(WRITEBACK_DIR)/against_rtl)

# both units side by side on random blocks, every output compared in every cycle
writeback-lockstep:
	@mkdir -p $(WRITEBACK_DIR)
	@timeout 3600 $(SIMULATE) --top writeback_lockstep_tb -I rtl --threads $(THREADS) --seed $(WRITEBACK_SEED) \
		tests/units/writeback_lockstep_tb.sv $(WRITEBACK_RTL) $(WRITEBACK_RELEASE) +cycles=$(WRITEBACK_CYCLES) \
		> $(WRITEBACK_DIR)/lockstep.log 2>&1; status=$$?; \
		grep -iE "^cycles|window shifts|not seen|error|pass" $(WRITEBACK_DIR)/lockstep.log | head -20; \
		if [ $$status -ne 0 ] || ! grep -q "WRITEBACK LOCKSTEP PASS" $(WRITEBACK_DIR)/lockstep.log; then \
			echo "write-back lockstep run failed, see $(WRITEBACK_DIR)/lockstep.log"; exit 1; fi
