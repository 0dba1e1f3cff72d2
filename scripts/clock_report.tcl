set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl
source $root_dir/flow/clock_budget.tcl

# slow corner only
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted ($::env(CLOCK_SPEF))"
} else {
  set_wire_rc -clock -layer $clock_bottom_layer
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# a clock that reaches its registers without a tree is no result
set root_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
set figures [clock_figures clk]
set first_late [lindex [dict get $figures register_earliest] 1]
if {$first_late <= 0.0 || $root_loads > 8} {
  error "clk has no built tree: its port drives $root_loads pins, the earliest register sees it at $first_late ns"
}

set report $::env(CLOCK_REPORT)
file delete $report
set out [open $report w]
puts $out "clock clk"
puts $out "corner slow"
puts $out "wires $wires"
puts $out [format "limits skew_ns %.3f insertion_ns %.3f sram_offset_ns %.3f sram_offset_tolerance_ns %.3f" \
  [dict get $clock_budget skew] [dict get $clock_budget insertion] $sram_clock_offset $sram_offset_tolerance]
puts $out [format "earliest_register_ns %.3f %s" $first_late [lindex [dict get $figures register_earliest] 0]]
puts $out [format "latest_register_ns %.3f %s" {*}[lreverse [dict get $figures register_latest]]]
puts $out [format "early_skew_ns %.3f" [dict get $figures early_skew]]
close $out
set misses [report_clock_budget final $report]
set out [open $report a]
puts $out "result [expr {[llength $misses] ? "FAIL" : "PASS"}]"
close $out
if {[llength $misses]} {
  error [join $misses "; "]
}
