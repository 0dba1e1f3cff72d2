set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set stage_dir $build_dir/final
file mkdir $stage_dir

open_stage $build_dir/eco/$design_name.odb
source $flow_dir/clock_budget.tcl
file delete $stage_dir/clock.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# final checks
check_antennas -report_file $stage_dir/antenna.rpt
set antenna_count [ant::antenna_violation_count]
drt::check_drc -output_file $stage_dir/drc.rpt
set drc_count [marker_count $stage_dir/drc.rpt]

# the database and DEF go out before extraction, which drops the router's patches
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog -remove_cells $fill_cells $stage_dir/$design_name.v

# extracted timing
extract_corners $stage_dir/$design_name

# reports
set summary [list "drc_markers $drc_count" "antenna_violations $antenna_count" {*}[timing_lines]]

# cells and utilization, fill aside, with and without the spare cells
set die [$block getDieArea]
set keepout [keepout_box]
set free_area [expr {double([$die dx]) * [$die dy] - double([$keepout dx]) * [$keepout dy]}]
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
lappend summary "cells [expr {[dict get $counts cells] + [dict get $counts spares]}]"
lappend summary "spare_cells [dict get $counts spares]"
lappend summary [format "cell_area_um2 %.1f" [expr {([dict get $area cells] + [dict get $area spares]) * $scale}]]
lappend summary [format "spare_cell_area_um2 %.1f" [expr {[dict get $area spares] * $scale}]]
lappend summary [format "utilization_pct %.2f" \
  [expr {100 * ([dict get $area cells] + [dict get $area spares] + [dict get $area macros]) / $free_area}]]
lappend summary [format "utilization_without_spares_pct %.2f" \
  [expr {100 * ([dict get $area cells] + [dict get $area macros]) / $free_area}]]
lappend summary {*}[spare_reach_lines $spare_reach]
write_report $stage_dir/final.rpt $summary
report_clock_budget final $stage_dir/clock.rpt
write_path_reports $stage_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
