set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir

open_repair_stage $stage_dir $build_dir/cts/$design_name.odb
set_wire_rc -clock -layer $clock_bottom_layer

source $flow_dir/routing.tcl
puts "trunk nets: [llength [apply_routing_layers]]"

# global route
# the router writes its report only when gcells are over capacity, so an old one must not stay behind
file delete $stage_dir/congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# tap delays on the global routes
# the routes move the branches' arrivals by 0.01 to 0.14 ns against the placement's estimate, so each branch
# is held back once more to the latest, and the new trunk nets are held to the trunk's layers
global_route -start_incremental
set balance [open $stage_dir/tap_balance.rpt w]
balance_branches 4 $balance
close $balance
apply_routing_layers
estimate_parasitics -global_routing

# timing repair at global route
repair_design
puts "reset tree buffers sized up: [size_reset_trees]"
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
join_regions
detailed_placement
# the report goes with the markers, which would count a gcell that repair had cleared
clear_route_markers
file delete $stage_dir/congestion.rpt
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
join_regions
detailed_placement
check_antennas -report_file $stage_dir/antenna_global.rpt
estimate_parasitics -global_routing
check_placement -verbose

# global route reports
set overflow 0
if {[file exists $stage_dir/congestion.rpt]} {
  set overflow [marker_count $stage_dir/congestion.rpt]
}
source $flow_dir/mouths.tcl
write_report $stage_dir/global.rpt [list "overflow_gcells $overflow" {*}[timing_lines] \
  "antenna_violations [ant::antenna_violation_count]" {*}[mouth_lines] {*}[mouth_route_lines $stage_dir/congestion.rpt]]
set clock_misses [report_clock_budget global_route $stage_dir/clock.rpt]
write_path_reports $stage_dir global_
write_db $stage_dir/${design_name}_global.odb

# detailed routing waits for a clean global route and nearly met timing
# ROUTE_TRIAL lets a trial placement go on regardless, to try the later stages on it.
set setup_floor -0.15
set misses {}
if {$overflow > 0} {
  lappend misses "global route leaves $overflow gcells over capacity, see $stage_dir/congestion.rpt"
}
foreach miss $clock_misses {
  lappend misses "clock tree: $miss"
}
if {[worst_slack -max] < $setup_floor} {
  lappend misses "setup slack [format %.3f [worst_slack -max]] ns at global route is below $setup_floor ns"
}
if {[llength $misses] && !([info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL))} {
  error [join $misses "; "]
}
foreach miss $misses {
  puts "trial only: $miss"
}

# detailed route
route_details $stage_dir/drc.rpt
check_antennas -report_file $stage_dir/antenna.rpt
set antenna_count [ant::antenna_violation_count]
write_db $stage_dir/$design_name.odb

# extracted timing
extract_corners $stage_dir/$design_name

# routed reports
write_report $stage_dir/route.rpt [list "drc_markers [marker_count $stage_dir/drc.rpt]" "antenna_violations $antenna_count" \
  {*}[timing_lines]]
report_clock_budget detailed_route $stage_dir/clock.rpt
write_path_reports $stage_dir
