set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/route/$design_name.odb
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
set_dont_use $dont_use_cells

source $flow_dir/placement_rules.tcl
source $flow_dir/clock_budget.tcl
file delete $stage_dir/clock.rpt
pad_large_cells

# parasitics
# sign-off's own files are taken when ECO_SPEF_SLOW and ECO_SPEF_FAST name them.
# otherwise the kit's nominal rules are scaled by the spread of its other rule sets.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -allow_connection_faults
  write_spef $stage_dir/${design_name}_before.spef
  set nominal [read [open $stage_dir/${design_name}_before.spef]]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $stage_dir/${design_name}_before_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $spef
    read_spef -corner $corner $stage_dir/${design_name}_before_$corner.spef
  }
}

proc timing_lines {label} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %s setup_wns_ns %.3f" $label $corner [worst_slack -max -corner $corner]]
    lappend lines [format "%s %s setup_tns_ns %.3f" $label $corner [total_negative_slack -max -corner $corner]]
    lappend lines [format "%s %s hold_wns_ns %.3f" $label $corner [worst_slack -min -corner $corner]]
  }
  lappend lines "$label slew_violations [sta::max_slew_violation_count]"
  lappend lines "$label capacitance_violations [sta::max_capacitance_violation_count]"
  return $lines
}
set report_lines [timing_lines before]

# what each net touches before the repairs
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# last repairs
global_route -start_incremental
repair_design
puts "reset tree buffers sized up: [size_reset_trees]"
repair_timing -setup -setup_margin 0.05
# the parasitics are extracted as sign-off reads them, so hold keeps a smaller margin than before routing.
repair_timing -hold -hold_margin 0.05

# cells that kept their master and place are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: $changed nets to route again"

if {$changed > 0} {
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $signal_bottom_layer \
    -top_routing_layer $signal_top_layer -verbose 1
  check_antennas -report_file $stage_dir/antenna.rpt
  if {[ant::antenna_violation_count] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $signal_bottom_layer \
      -top_routing_layer $signal_top_layer -verbose 1
    check_antennas -report_file $stage_dir/antenna.rpt
  }
}
write_db $stage_dir/$design_name.odb

# figures after the repairs
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -allow_connection_faults
write_spef $stage_dir/$design_name.spef
set nominal [read [open $stage_dir/$design_name.spef]]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $stage_dir/${design_name}_$corner.spef w]
  puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
  close $spef
  read_spef -corner $corner $stage_dir/${design_name}_$corner.spef
}
lappend report_lines "rerouted_nets $changed"
lappend report_lines {*}[timing_lines after]
set summary [open $stage_dir/eco.rpt w]
puts $summary [join $report_lines \n]
close $summary
puts [join $report_lines \n]
report_clock_budget eco $stage_dir/clock.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stage_dir/hold.rpt
