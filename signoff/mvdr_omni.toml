include = ["signoff/mvdr.limits.toml", "signoff/mvdr.power.toml"]
# release 1.2: the patched copy of the sources that make omni-sources writes
design = "build/omni/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# the flow platform's copy of the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which no load meets,
# so take the PDK's own views, which give 0.064 pF and are otherwise the same
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[files]
synth = "build/omni/synth/mvdr.v"
def = "build/omni/final/mvdr.def"
gds = "build/omni/final/mvdr.gds"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the two-stage reset synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "in shift mode test_mode takes the reset pin past the synchronizer straight to the flops, timed as a clk input"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request", "u_config_sync.config_acknowledge", "u_config_sync.config_needed",
        "u_config_sync.status_request", "u_config_sync.status_acknowledge", "u_config_sync.ready_flag"]
reason = "request and acknowledge levels of the four-phase configuration and status handshakes, the configuration-needed flag and the ready flag, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_hold", "u_config_sync.status_hold"]
reason = "holding registers, stable from before the request toggles until the acknowledge returns, and captured only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["spare_r09c05_dff1"]
to = ["spare_r09c05_dff0"]
reason = "OMNI's holding bit (spare_r09c05_dff1) and core copy (spare_r09c05_dff0), loaded and captured under the same load and synchronized request as the rest of config_hold and config_core"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "zero-wait-state slave that never signals an error"

[[allow]]
what = "constant_output"
names = ["hrdata[29]", "hrdata[31]"]
reason = "no register of the map drives these read-data bits, and the ID register holds 0 in them"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]",
         "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
         "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
         "htrans[0]", "hburst", "hprot", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the register map decodes haddr[7:2] only, IDLE and BUSY both mean no transfer, and no register field uses hwdata[31:29], the burst or the protection signals"

# the SRAM access checker is bound into the SRAM wrapper, which the bench itself may not reach, so it runs in a
# second build of the patched bench with the same runs
[[extra_bench]]
top = "mvdr_tb"
files = ["build/omni/src/tb/mvdr_tb_memory.sv", "build/omni/src/tb/mvdr_tb_ahb.sv", "build/omni/src/tb/mvdr_tb_bins.sv", "build/omni/src/tb/mvdr_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload +cases=build/omni/src/tests/cases",
  "+test=stalls +seed=1 +cases=build/omni/src/tests/cases",
  "+test=absent +cases=build/omni/src/tests/cases",
  "+test=resets_alone +seed=2 +cases=build/omni/src/tests/cases",
  "+test=resets_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +cases=build/omni/src/tests/cases",
  "+test=ahb +seed=4 +cases=build/omni/src/tests/cases",
  "+test=stream +seed=5 +cases=build/omni/src/tests/cases",
  "+test=omni +seed=6 +cases=build/omni/src/tests/cases",
  "+test=inverse +cases=build/omni/src/tests/cases",
  "+test=pause +test_mode +cases=build/omni/src/tests/cases",
  "+test=coherent +cases=build/omni/src/tests/cases",
  "+test=ears +cases=build/omni/src/tests/cases",
]

# the committed hand-off views of release 1.2 must equal the ones that make omni-views builds from its layout
[[rebuilt]]
committed = "handoff/release_1_2/mvdr_*.lib"
built = "build/omni/views/mvdr_*.lib"

[[rebuilt]]
committed = "handoff/release_1_2/mvdr.lef"
built = "build/omni/views/mvdr.lef"

[[rebuilt]]
committed = "handoff/release_1_2/mvdr_pins.csv"
built = "build/omni/views/mvdr_pins.csv"

[[rebuilt]]
committed = "handoff/release_1_2/mvdr_spares.csv"
built = "build/omni/views/mvdr_spares_used.csv"

# metal-only patch of release 1.1
[frozen]
start = "build/final/mvdr.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_r10c04_dff0", "spare_r09c05_dff1", "spare_r09c05_dff0", "spare_r10c04_buf"]
reason = "the three OMNI registers are new sinks of the clock trees, and spare_r10c04_buf drives the new hclk leaf of two of them, because every hclk leaf already holds the Liberty fanout limit of eight registers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the patch moves pins of 71 nets, which are routed again; detailed routing may move a few neighbours
# (one in the recorded run)
[[goal]]
figure = "nets_rerouted"
max = 80
