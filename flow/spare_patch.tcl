set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
source $flow_dir/routing.tcl
set stage_dir $::env(PATCH_DIR)
set edits_file $::env(PATCH_EDITS)
file mkdir $stage_dir

open_stage $::env(PATCH_BASE_DB)
source $flow_dir/clock_budget.tcl
set max_fanout 8

# the base layout as it was signed off
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PATCH_BASE_SPEF_[string toupper $corner])
}

# objects by name
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "no net $name"
  }
  return $found
}

proc pin_net {inst_name pin} {
  set iterm [[instance $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $inst_name/$pin"
  }
  return [[$iterm getNet] getName]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc port_location {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc centre {inst_names} {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $inst_names {
    lassign [location [instance $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $inst_names]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# nets and pins that the patch touched, for routing and the report
set touched_nets [dict create]
set used_spares {}
set spare_roles [dict create]
set patch_lines {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

# the spare's tie nets are dont_touch, and keep it once the pin is off
proc unhook {iterm} {
  set old [$iterm getNet]
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $held
}

proc attach {inst_name pin net_name} {
  set iterm [[instance $inst_name] findITerm $pin]
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    unhook $iterm
  }
  set target [net $net_name]
  $iterm connect $target
  touch $target
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  lappend ::patch_lines "attach $inst_name/$pin $old_name -> $net_name"
}

# the nearest unused spare of a master, with its inputs taken off the tie nets and its output on a new net
proc spare {master point output_net role} {
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne $master || $name in $::used_spares} {
      continue
    }
    set here [distance [location $inst] $point]
    if {$here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "no spare $master left for $role"
  }
  set name [$best getName]
  lappend ::used_spares $name
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      unhook $iterm
    }
  }
  if {[$::block findNet $output_net] ne "NULL"} {
    error "net $output_net exists already"
  }
  set out [odb::dbNet_create $::block $output_net]
  set output [$best findITerm Q]
  if {$output eq "NULL"} {
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
  }
  $output connect $out
  touch $out
  dict set ::spare_roles $name [list $output_net $role]
  lappend ::patch_lines [format "spare %s %s at %.1f um from (%.1f, %.1f): %s" $name $master $best_distance \
    {*}$point $role]
  return $name
}

# of the nets that a buffer tree copies from one source, the nearest with room for another load
# A clock joins a leaf (kind leaf: nets that drive no buffer) or a trunk (kind trunk: nets that drive one).
proc copy_with_room {net_name point {kind any}} {
  set root [net $net_name]
  while {1} {
    set source [driver $root]
    if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      break
    }
    set root [[[$source getInst] findITerm A] getNet]
  }
  set best ""
  set best_distance 1e9
  set queue [list $root]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set source [driver $current]
    set buffers {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [[$inst findITerm X] getNet]
      }
    }
    lappend queue {*}$buffers
    if {[loads $current] >= $::max_fanout || $source eq "NULL" || ($kind eq "leaf" && [llength $buffers])
        || ($kind eq "trunk" && ![llength $buffers])} {
      continue
    }
    set here [distance [location [$source getInst]] $point]
    if {$here < $best_distance} {
      set best [$current getName]
      set best_distance $here
    }
  }
  if {$best eq ""} {
    error "no copy of $net_name has room for another load"
  }
  return $best
}

# the drivers from a clock net up to its port, or to the first cell that is neither buffer nor inverter
proc clock_path {net_name} {
  set path {}
  set current [net $net_name]
  while {1} {
    set source [driver $current]
    if {$source eq "NULL"} {
      lappend path "port:[join [lmap bterm [$current getBTerms] {$bterm getName}]]"
      return $path
    }
    set inst [$source getInst]
    lappend path "[$inst getName]([[$inst getMaster] getName])"
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return $path
    }
    set current [[$inst findITerm A] getNet]
  }
}

proc leaf_with_room {seed point} {
  return [copy_with_room $seed $point leaf]
}

# a new leaf, driven by a spare buffer from the nearest trunk net of the seed's tree with room
proc new_leaf {seed point net_name role} {
  set buffer [spare sg13g2_buf_4 $point $net_name $role]
  attach $buffer A [copy_with_room $seed [location [instance $buffer]] trunk]
  return $net_name
}

# a new flip-flop's clock must come from the port through buffers alone, never through a clock gate
proc check_free_clock {flop} {
  set clock [pin_net $flop CLK]
  set path [clock_path $clock]
  foreach step $path {
    if {[string match *lgcp* $step]} {
      error "$flop is clocked by $clock behind a clock gate: [join $path { <- }]"
    }
  }
  if {![string match port:* [lindex $path end]]} {
    error "$flop is clocked by $clock, which no port drives through buffers: [join $path { <- }]"
  }
  return $path
}

# the cell that a net comes from through buffers and inverters, with the inversions counted; a tie cell goes
# by its master, since each register may have a tie of its own
proc net_root {net_name} {
  set current [net $net_name]
  set inversions 0
  while {1} {
    set source [driver $current]
    if {$source eq "NULL"} {
      return "port [join [lmap bterm [$current getBTerms] {$bterm getName}]] inverted $inversions"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return "tie $master inverted $inversions"
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return "[$inst getName]/[[$source getMTerm] getName] inverted $inversions"
    }
    if {[string match sg13g2_inv_* $master]} {
      set inversions [expr {1 - $inversions}]
    }
    set current [[$inst findITerm A] getNet]
  }
}

# a new register takes the clock source and the reset source of its RTL neighbour
proc check_like {flop neighbour} {
  set path [clock_path [pin_net $flop CLK]]
  set clock_source [lindex $path end]
  set reset_source [net_root [pin_net $flop RESET_B]]
  set neighbour_clock [lindex [clock_path [pin_net $neighbour CLK]] end]
  set neighbour_reset [net_root [pin_net $neighbour RESET_B]]
  if {$clock_source ne $neighbour_clock || $reset_source ne $neighbour_reset} {
    error "$flop has clock source $clock_source and reset source $reset_source, its neighbour $neighbour has\
      $neighbour_clock and $neighbour_reset"
  }
  lappend ::patch_lines "flop $flop clock [pin_net $flop CLK] ([join $path { <- }]) reset [pin_net $flop RESET_B]\
    ($reset_source), as $neighbour"
}

# timing of the endpoints that the patch changes, before it
# the changed points come as register:data or a port; their timing is read at the register's D
set changed_points [split [string trim [read [open $::env(PATCH_POINTS)]]] \n]
set endpoints [lmap point $changed_points {regsub {:data$} $point {/D}}]
proc endpoint_lines {label} {
  set lines {}
  foreach endpoint $::endpoints {
    set target [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {![llength $target]} {
      set target [get_ports -quiet $endpoint]
    }
    if {![llength $target]} {
      error "no pin or port $endpoint to time"
    }
    foreach corner {slow fast} {
      set figures {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -to $target -path_delay $delay -corner $corner] 0]
        lappend figures [expr {$path eq "" ? "unconstrained" : [format %.3f [get_property $path slack]]}]
      }
      lappend lines [format "%s %s %s setup %s hold %s" $label $corner $endpoint {*}$figures]
    }
  }
  return $lines
}
set timing_before [endpoint_lines before]

# cells and places before the patch, which no step may change
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}
set places_before [cell_places]

apply_routing_layers

# the patch itself, between the two halves of an incremental global route
global_route -start_incremental
source $edits_file

# new endpoints are timed after the patch only
if {[info exists new_endpoints]} {
  lappend endpoints {*}$new_endpoints
}

# checks of the patched netlist
set misses {}
foreach name [dict keys $touched_nets] {
  set net [net $name]
  set drivers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && [loads $net] > 0} {
    lappend misses "net $name has $drivers drivers"
  }
  if {[loads $net] > $max_fanout} {
    lappend misses "net $name has [loads $net] loads, over $max_fanout"
  }
}
if {[lsort $patched_points] ne [lsort $changed_points]} {
  lappend misses "the patch names the points {[lsort $patched_points]}, the changed cones are {[lsort $changed_points]}"
}
if {[llength $misses]} {
  error [join $misses "; "]
}

# the patched nets are routed again, the rest keep their wires
foreach name [dict keys $touched_nets] {
  set net [net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
route_details $stage_dir/route_drc.rpt
check_antennas -report_file $stage_dir/antenna.rpt
set antenna_count [ant::antenna_violation_count]
drt::check_drc -output_file $stage_dir/drc.rpt
set drc_count [marker_count $stage_dir/drc.rpt]
global_connect

# metal only: the router's own repairs may not add, move or resize a cell
set places_after [cell_places]
set cell_changes {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend cell_changes "$name $place is new"
  } elseif {[dict get $places_before $name] ne $place} {
    lappend cell_changes "$name was [dict get $places_before $name], is $place"
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend cell_changes "$name $place is gone"
  }
}
if {[llength $cell_changes]} {
  write_db $stage_dir/${design_name}_refused.odb
  error "the patch changed cells: [join [lrange $cell_changes 0 9] {; }]"
}

write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog -remove_cells $fill_cells $stage_dir/$design_name.v

# extracted timing, as the base's final stage reads it
extract_corners $stage_dir/$design_name
set timing_after [endpoint_lines after]

# reports
write_report $stage_dir/patch.rpt [list "spares_used [llength $used_spares]" "nets_touched [dict size $touched_nets]" \
  "drc_markers $drc_count" "antenna_violations $antenna_count" {*}[timing_lines] {*}$patch_lines {*}$timing_before \
  {*}$timing_after]

set roles [open $stage_dir/spare_roles.csv w]
puts $roles "instance,net,function"
foreach name [lsort [dict keys $spare_roles]] {
  lassign [dict get $spare_roles $name] output_net role
  puts $roles "$name,$output_net,\"$role\""
}
close $roles
set nets_file [open $stage_dir/touched_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched_nets]] \n]
close $nets_file

report_clock_budget patch $stage_dir/clock.rpt
write_path_reports $stage_dir
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
