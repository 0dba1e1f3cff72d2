# gatesyn tools/unit_synth.tcl OUT_DIR SDC TOP FILE..
lassign $argv out sdc top
set sources [lrange $argv 3 end]
file mkdir $out
set_thread_count 4

# same cells, wires and register rules as the block's synthesis
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach lib {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib} {
    read_liberty $kit/$lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
set_dont_use {sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
link_design $top
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
read_sdc $sdc

synthesize -stages $out/stages
write_netlist -flat $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 5 -format full > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
