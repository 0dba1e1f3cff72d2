# gatesyn tools/synth.tcl OUT_DIR SDC TOP {INCLUDE_DIR..} FILE..
lassign $argv out sdc top includes
set sources [lrange $argv 4 end]
file mkdir $out
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# libraries and wires
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# scan flops are swapped in by layout, and the only clock gate is the one the wrapper places
set_dont_use {sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1

# registers stay by name and polarity, so that both equivalence checks pair them with the rtl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}

# unit borders stay, so that every cell name starts with its unit and the floorplan can place it by query
# a unit synthesized alone for its area has no borders to keep
if {$top eq "mvdr"} {
    set_keep_hierarchy {mvdr_input mvdr_output mvdr_sequencer mvdr_microcode mvdr_fetch mvdr_writeback mvdr_lane
        mvdr_reciprocal mvdr_registers mvdr_ahb mvdr_config_sync mvdr_mbist mvdr_sram}
}

foreach folder $includes {
    read_rtl -include $folder
}
read_rtl -top $top {*}$sources
link_design $top

# the clock gates are instantiated by the wrapper and must survive, enabled or not
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 -format full > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
