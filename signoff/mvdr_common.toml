# everything that the product's configuration and the 147.456 MHz grade's share: the grade differs only in
# its locked limits, its design description (the core clock's period) and the core period of its constraints
include = ["signoff/mvdr.power.toml"]

# Every tool's time-out, doubled: the gate-level run of the bench's resets_min test (2.8 million clk cycles of
# the final netlist) ran out of the 20 minutes in both whole runs of release 2.4, side by side on this machine
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]
vars = { CORE_PERIOD = "$core_period" }

# the flow platform's copy of the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which no load meets,
# so take the PDK's own views, which give 0.064 pF and are otherwise the same
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/mvdr_tb_sram.sv"]

[files]
synth = "build/synth/mvdr.v"
def = "build/final/mvdr.def"
gds = "build/final/mvdr.gds"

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
scheme = "synchroniser"
from = ["u_config_sync.start_request", "u_mbist.start_acknowledge"]
reason = "request and acknowledge levels of the memory test's start handshake, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.start_hold"]
reason = "the memory test's INJECT fields, loaded one hclk cycle before the start request rises and unchanged until the handshake has ended and a status copy shows the test, and taken by the core only on the edge of the synchronized request"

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
names = ["hrdata[31]"]
reason = "no register of the map drives this read-data bit, and the ID register holds 0 in it"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]",
         "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
         "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]",
         "htrans[0]", "hburst", "hprot", "hwdata[30]", "hwdata[31]"]
reason = "the register map decodes haddr[7:2] only, IDLE and BUSY both mean no transfer, and no register field uses hwdata[31:30], the burst or the protection signals"

# the SRAM access checker is bound into the SRAM wrapper, which the bench itself may not reach, so it runs in a
# second build of the bench with the same runs. Only the coverage and mutants checks run an extra bench, and the
# flattened netlist of the mutants check has no wrapper for it to bind to.
[[extra_bench]]
top = "mvdr_tb"
files = ["tb/mvdr_tb_memory.sv", "tb/mvdr_tb_ahb.sv", "tb/mvdr_tb_bins.sv", "tb/mvdr_tb_march.sv", "tb/mvdr_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=stalls +seed=1",
  "+test=absent",
  "+test=resets_alone +seed=2",
  "+test=resets_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=ahb +seed=4",
  "+test=stream +seed=5",
  "+test=omni +seed=6",
  "+test=inverse",
  "+test=pause +test_mode",
  "+test=scenes",
  "+test=mbist",
]

# the committed hand-off views must equal the ones that make views builds from the final layout
[[rebuilt]]
committed = "handoff/mvdr_*.lib"
built = "build/views/mvdr_*.lib"

[[rebuilt]]
committed = "handoff/mvdr.lef"
built = "build/views/mvdr.lef"

[[rebuilt]]
committed = "handoff/mvdr_pins.csv"
built = "build/views/mvdr_pins.csv"

[[rebuilt]]
committed = "handoff/mvdr_spares.csv"
built = "build/views/mvdr_spares.csv"
