set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir

open_repair_stage $stage_dir $build_dir/route/$design_name.odb
source $flow_dir/routing.tcl
apply_routing_layers

# parasitics
# sign-off's own files are taken when ECO_SPEF_SLOW and ECO_SPEF_FAST name them.
# otherwise the kit's nominal rules are scaled by the spread of its other rule sets.
if {[info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)]} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  extract_corners $stage_dir/${design_name}_before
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
set wired_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# last repairs
global_route -start_incremental
puts "leaf tree buffers sized up: [size_late_leaves]"
# the stage's extraction reads a few percent under sign-off's on long bus nets (the sequencer's select drove a
# pin 0.7% over its slew limit), so slew and load keep 5% in hand here
repair_design -slew_margin 5 -cap_margin 5
puts "reset tree buffers sized up: [size_reset_trees]"
repair_timing -setup -setup_margin 0.05
# the parasitics are extracted as sign-off reads them, so hold keeps a smaller margin than before routing.
repair_timing -hold -hold_margin 0.05
# hold buffers on the SRAM write-data nets can leave a macro pin just over its slew limit, so slew and load
# are repaired once more behind them
repair_design -slew_margin 5 -cap_margin 5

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
  dict unset wired_before $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router also takes the wires off nets that a repair touched and then left as they were, so every
# net that had wires before the repairs and has none now is routed again too.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [dict exists $wired_before [$net getName]]} {
    dict unset wired_before [$net getName]
    incr changed
  }
}
puts "eco: $changed nets to route again"

if {$changed > 0} {
  route_details $stage_dir/drc.rpt
  check_antennas -report_file $stage_dir/antenna.rpt
  if {[ant::antenna_violation_count] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    route_details $stage_dir/drc.rpt
    check_antennas -report_file $stage_dir/antenna.rpt
  }
}
write_db $stage_dir/$design_name.odb

# figures after the repairs
extract_corners $stage_dir/$design_name
lappend report_lines "rerouted_nets $changed"
lappend report_lines {*}[timing_lines after]
write_report $stage_dir/eco.rpt $report_lines
report_clock_budget eco $stage_dir/clock.rpt
write_path_reports $stage_dir
