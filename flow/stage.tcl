proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc source_router_hook {} {
  if {[info exists ::env(ROUTER_HOOK)]} {
    uplevel #0 [list source $::env(ROUTER_HOOK)]
  }
}

# functional constraints
# the flow times shift paths too, so scan_en and test_mode stay free here
proc read_flow_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# a stage from the clock tree on: both corners, the database, the constraints and the kit's wire values
proc open_stage {database {tree_built 1}} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $database
  source_router_hook
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  read_flow_constraints $tree_built
  uplevel #0 [list source $::platform_dir/setRC.tcl]
}

# a stage that repairs: the same, with the placement rules, the clock budget and the padding
proc open_repair_stage {stage_dir database {tree_built 1}} {
  open_stage $database $tree_built
  set_dont_use $::dont_use_cells
  foreach name {placement_rules clock_budget} {
    uplevel #0 [list source $::flow_dir/$name.tcl]
  }
  file delete $stage_dir/clock.rpt
  pad_large_cells
}

# keep-out
# the one hard placement blockage in the southeast corner of the die
proc keepout_box {} {
  set die [$::block getDieArea]
  set found {}
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
      lappend found $box
    }
  }
  if {[llength $found] != 1} {
    error "the keep-out is one hard placement blockage in the southeast corner, found [llength $found]"
  }
  return [lindex $found 0]
}

# extracted parasitics of both corners, written beside PREFIX.spef and read back
# Faults of the layout only warn here, so that a dirty route still gets its figures.
proc extract_corners {prefix} {
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules -allow_connection_faults
  write_spef $prefix.spef
  set nominal [read [open $prefix.spef]]
  foreach {corner scale} $::corner_capacitance {
    set spef [open ${prefix}_$corner.spef w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $spef
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# timing and electrical figures, one a line
proc timing_lines {{label ""}} {
  set prefix [expr {$label eq "" ? "" : "$label "}]
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s%s setup_wns_ns %.3f" $prefix $corner [worst_slack -max -corner $corner]]
    lappend lines [format "%s%s setup_tns_ns %.3f" $prefix $corner [total_negative_slack -max -corner $corner]]
    lappend lines [format "%s%s hold_wns_ns %.3f" $prefix $corner [worst_slack -min -corner $corner]]
    lappend lines [format "%s%s hold_tns_ns %.3f" $prefix $corner [total_negative_slack -min -corner $corner]]
  }
  lappend lines "${prefix}slew_violations [sta::max_slew_violation_count]"
  lappend lines "${prefix}capacitance_violations [sta::max_capacitance_violation_count]"
  lappend lines "${prefix}fanout_violations [sta::max_fanout_violation_count]"
  return $lines
}

proc write_report {file_name lines} {
  set out [open $file_name w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# worst paths of both checks, as stage_dir/PREFIXsetup.rpt and PREFIXhold.rpt
proc write_path_reports {stage_dir {prefix ""}} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stage_dir/${prefix}setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stage_dir/${prefix}hold.rpt
}

# detailed routing of the signal layers
# The trunk's pins get their straight stacks first, on the nets that are to be routed (flow/routing.tcl).
proc route_details {drc_file} {
  set missing [stack_trunk_pins]
  if {[llength $missing]} {
    error "trunk pins without a straight stack: [join $missing {, }]"
  }
  detailed_route -output_drc $drc_file -bottom_routing_layer $::signal_bottom_layer \
    -top_routing_layer $::signal_top_layer -verbose 1
}

# markers in a report of the router or the design-rule check
proc marker_count {file_name} {
  return [regexp -all -line {^\s*violation type} [read [open $file_name]]]
}

# reach from every register to the middle of its nearest spare group, and the farthest
proc spare_reach_lines {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bounds [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $bounds $group]} {
        lassign [dict get $bounds $group] x1 y1 x2 y2
        set edges [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
      dict set bounds $group $edges
    }
  }
  set middles [lmap {group edges} $bounds {
    lassign $edges x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]
  }]
  set registers 0
  set beyond 0
  set farthest 0.0
  set farthest_name ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest inf
    foreach middle $middles {
      set nearest [expr {min($nearest, hypot([lindex $middle 0] - $x, [lindex $middle 1] - $y))}]
    }
    incr registers
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
    if {$nearest > $reach} {
      incr beyond
    }
  }
  return [list "spare_groups [dict size $bounds]" "spare_registers $registers" \
    [format "spare_register_reach_max_um %.1f %s" $farthest $farthest_name] \
    [format "spare_registers_beyond_%gum %d" $reach $beyond]]
}
