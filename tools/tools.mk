THREADS := 4
TOOL_PROGRAMS := laypnr gatesyn poppy eqcheck
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBERTY := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# layout
ROUTER = laypnr -threads $(THREADS) -no_splash -exit
ROUTER_LOG = -log
ROUTER_HOOK = tools/router_hook.tcl
export ROUTER_HOOK

# simulation
SIMULATE = poppy sim
VERILATE = poppy verilate

# synthesis: $(call synthesize,FOLDER,SDC)
define synthesize
mkdir -p $(1)
gatesyn tools/synth.tcl $(1) $(2) $(TOP) "$(RTL_INC)" $(RTL) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
grep -E "FLOW-04[0-6]|OUT-012|MAP-" $(1)/synth.log || true
endef

# equivalence: $(call prove-equivalence,NETLIST,FOLDER)
# the checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
define prove-equivalence
rm -rf $(2)
mkdir -p $(2)/in
gatesyn ref --top $(TOP) $(addprefix -I ,$(RTL_INC)) --lib $(CELL_LIBERTY) --lib $(SRAM_LIBERTY) \
	--remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(RTL) > $(2)/reference.log 2>&1 \
	|| { tail -20 $(2)/reference.log; exit 1; }
python3 tools/strip_ports.py $(1) $(2)/in/netlist.v $(TOP) scan_out
if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(2)/in/stages; else mkdir $(2)/in/stages; fi
golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt; then \
		golden_x=dont_care; echo "the reference holds x, so x is taken as don't-care:"; \
		grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt; fi; \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@CELL_LIBERTY@|$(CELL_LIBERTY)|' -e 's|@SRAM_LIBERTY@|$(SRAM_LIBERTY)|' \
		-e "s|@GOLDEN_X@|$$golden_x|" -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml.in > $(2)/job.yaml
cd "$$(realpath $(2))" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep -E "Verdict|Found difference|diagnosis" eqcheck.log | tail -5; exit $$status
endef

# points of a netlist that differ from a base netlist's, register by register: $(call find-changed-points,BASE,NEW,FOLDER)
define find-changed-points
rm -rf $(3)
mkdir -p $(3)/in
cp $(1) $(3)/in/base.v
cp $(2) $(3)/in/patched.v
sed -e 's|@TOP@|$(TOP)|g' -e 's|@CELL_LIBERTY@|$(CELL_LIBERTY)|' -e 's|@SRAM_LIBERTY@|$(SRAM_LIBERTY)|' \
	-e 's|@THREADS@|$(THREADS)|' tools/changed_points.yaml.in > $(3)/job.yaml
cd "$$(realpath $(3))" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then tail -20 $(3)/eqcheck.log; echo "the comparison ended with $$status, where a change gives 1"; exit 1; fi
$(PYTHON) tools/changed_points.py $(3)/report.json $(3)/points.txt
endef
