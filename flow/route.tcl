set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/cts/$design_name.odb
if {[info exists ::env(ROUTER_HOOK)]} {
  source $::env(ROUTER_HOOK)
}
set block [ord::get_db_block]

# constraints
set sdc_file $::env(SDC_FUNC)
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_bottom_layer
set_dont_use $dont_use_cells

source $flow_dir/placement_rules.tcl
source $flow_dir/clock_budget.tcl
file delete $stage_dir/clock.rpt
pad_large_cells

# routing layers
# the clock range applies to the trunk, the clock nets that reach no register or macro pin.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock $clock_bottom_layer-$clock_top_layer
set trunk_nets [trunk_net_names]
# the clock range above holds the tree builder's nets alone, so the trunk nets are held by name
# where the router offers it
if {[info commands hold_net_layers] ne ""} {
  hold_net_layers $trunk_nets $clock_bottom_layer $clock_top_layer
}
puts "trunk nets: [llength $trunk_nets]"

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# the router writes its report only when gcells are over capacity, so an old one must not stay behind
file delete $stage_dir/congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# timing repair at global route
global_route -start_incremental
repair_design
puts "reset tree buffers sized up: [size_reset_trees]"
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
join_regions
detailed_placement
# the router keeps the markers of the first route and writes them into the report of a later route that
# stores none, so that the gate would count a gcell that repair had cleared. They go before the route
# after repair, and so does the report.
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $old_markers
}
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
  set overflow [regexp -all -line {^\s*violation type} [read [open $stage_dir/congestion.rpt]]]
}
set summary [open $stage_dir/global.rpt w]
puts $summary "overflow_gcells $overflow"
foreach corner {slow fast} {
  puts $summary [format "%s setup_wns_ns %.3f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%s setup_tns_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s hold_wns_ns %.3f" $corner [worst_slack -min -corner $corner]]
}
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "antenna_violations [ant::antenna_violation_count]"
close $summary
puts [read [open $stage_dir/global.rpt]]
set clock_misses [report_clock_budget global_route $stage_dir/clock.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stage_dir/global_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stage_dir/global_hold.rpt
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
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
set antenna_count [ant::antenna_violation_count]
write_db $stage_dir/$design_name.odb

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

# routed reports
set drc_count [regexp -all -line {^\s*violation type} [read [open $stage_dir/drc.rpt]]]
set summary [open $stage_dir/route.rpt w]
puts $summary "drc_markers $drc_count"
puts $summary "antenna_violations $antenna_count"
foreach corner {slow fast} {
  puts $summary [format "%s setup_wns_ns %.3f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%s setup_tns_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s hold_wns_ns %.3f" $corner [worst_slack -min -corner $corner]]
}
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
close $summary
puts [read [open $stage_dir/route.rpt]]
report_clock_budget detailed_route $stage_dir/clock.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stage_dir/hold.rpt

