set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set stage_dir $build_dir/final
file mkdir $stage_dir

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/eco/$design_name.odb
if {[info exists ::env(ROUTER_HOOK)]} {
  source $::env(ROUTER_HOOK)
}
set block [ord::get_db_block]

set sdc_file $::env(SDC_FUNC)
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
source $flow_dir/clock_budget.tcl
file delete $stage_dir/clock.rpt

# fill
# plain fill cells only, because the decap cells break the Metal1 spacing rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# final checks
check_antennas -report_file $stage_dir/antenna.rpt
set antenna_count [ant::antenna_violation_count]
drt::check_drc -output_file $stage_dir/drc.rpt
set drc_count [regexp -all -line {^\s*violation type} [read [open $stage_dir/drc.rpt]]]

# the database and DEF go out before extraction, which drops the router's patches
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog -remove_cells $fill_cells $stage_dir/$design_name.v

# extracted timing
# the kit's rules are nominal. Capacitance is scaled by the spread of its other rule sets,
# 1.12 for the slow corner and 0.88 for the fast one, to read as sign-off does.
# faults of the layout only warn here, so that a dirty route still gets its figures.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -allow_connection_faults
write_spef $stage_dir/$design_name.spef
set nominal [read [open $stage_dir/$design_name.spef]]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $stage_dir/${design_name}_$corner.spef w]
  puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
  close $spef
  read_spef -corner $corner $stage_dir/${design_name}_$corner.spef
}

# reports
set summary [open $stage_dir/final.rpt w]
puts $summary "drc_markers $drc_count"
puts $summary "antenna_violations $antenna_count"
foreach corner {slow fast} {
  puts $summary [format "%s setup_wns_ns %.3f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%s setup_tns_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s hold_wns_ns %.3f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "%s hold_tns_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
}
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "fanout_violations [sta::max_fanout_violation_count]"

# cells and utilization, fill aside, with and without the spare cells
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set free_area [expr {double([$die dx]) * [$die dy]}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set free_area [expr {$free_area - double([$box dx]) * [$box dy]}]
  }
}
set area [dict create cells 0.0 spares 0.0 macros 0.0]
set counts [dict create cells 0 spares 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
    continue
  }
  set kind [expr {[string match spare_* [$inst getName]] ? "spares" : "cells"}]
  dict set area $kind [expr {[dict get $area $kind] + $size}]
  dict incr counts $kind
}
set scale [expr {1.0 / ($dbu * $dbu)}]
puts $summary "cells [expr {[dict get $counts cells] + [dict get $counts spares]}]"
puts $summary "spare_cells [dict get $counts spares]"
puts $summary [format "cell_area_um2 %.1f" [expr {([dict get $area cells] + [dict get $area spares]) * $scale}]]
puts $summary [format "spare_cell_area_um2 %.1f" [expr {[dict get $area spares] * $scale}]]
puts $summary [format "utilization_pct %.2f" \
  [expr {100 * ([dict get $area cells] + [dict get $area spares] + [dict get $area macros]) / $free_area}]]
puts $summary [format "utilization_without_spares_pct %.2f" \
  [expr {100 * ([dict get $area cells] + [dict get $area macros]) / $free_area}]]
close $summary
puts [read [open $stage_dir/final.rpt]]
report_clock_budget final $stage_dir/clock.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
