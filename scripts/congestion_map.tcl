set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl
source $root_dir/flow/stage.tcl
source $root_dir/flow/routing.tcl
set map_file $::env(CONGESTION_MAP)
set report_file $::env(CONGESTION_REPORT)
file mkdir [file dirname $map_file]

read_db $::env(CONGESTION_DB)
source_router_hook
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The detailed wires of a routed design would stand in the router's way as blockages, so they
# are removed here and the router routes every net of the final placement afresh.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "detailed wires removed from $removed nets"

# routing layers and trunk nets as in the route stage
puts "trunk nets: [llength [apply_routing_layers]]"

set layers [signal_layers]

# global route as in the route stage
clear_route_markers
close [open $report_file w]
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $report_file
set grid [$block getGCellGrid]
lassign [gcell_edges] grid_x grid_y
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
foreach layer $layers {
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set capacity([$layer getName],$x,$y) [expr {int([$grid getCapacity $layer $x $y])}]
      set usage([$layer getName],$x,$y) [expr {int([$grid getUsage $layer $x $y])}]
    }
  }
}

# For each direction the report lists every gcell with a layer over capacity, with the tracks that
# blockages leave and the wires on the layers of that direction, and the tracks over capacity summed
# over those layers. The map must give the same gcells and the same figures.
proc overflow {direction x y} {
  set net 0
  set over 0
  foreach layer $::layers {
    if {[string equal -nocase $direction [$layer getDirection]]} {
      set name [$layer getName]
      set tracks [expr {$::usage($name,$x,$y) - $::capacity($name,$x,$y)}]
      incr net $tracks
      incr over [expr {max(0, $tracks)}]
    }
  }
  return [list $net $over]
}

set listed 0
set number 0
set pattern_box {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$}
foreach line [split [read [open $report_file]] "\n"] {
  incr number
  if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
    continue
  } elseif {[regexp {^\s*srcs:} $line] || [string trim $line] eq ""} {
    continue
  } elseif {[regexp {^\s*comment: capacity:(\d+) usage:(\d+) \w+:(\d+)$} $line -> free wires over]} {
    continue
  } elseif {![regexp $pattern_box $line -> x1 y1 x2 y2]} {
    error "line $number of $report_file is not understood: $line"
  }
  set x [lsearch -exact $grid_x [expr {round($x1 * $dbu)}]]
  set y [lsearch -exact $grid_y [expr {round($y1 * $dbu)}]]
  if {$x < 0 || $y < 0} {
    error "line $number of $report_file names no gcell: $line"
  }
  if {[overflow $direction $x $y] ne [list [expr {$wires - $free}] $over]} {
    error "gcell ($x1, $y1) is [overflow $direction $x $y] tracks over in the map,\
      [expr {$wires - $free}] $over in $report_file"
  }
  incr listed
}
set crowded 0
foreach direction {horizontal vertical} {
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      if {[lindex [overflow $direction $x $y] 1] > 0} {
        incr crowded
      }
    }
  }
}
if {$crowded != $listed} {
  error "the map has $crowded gcells with a layer over capacity, $report_file lists $listed"
}
puts "gcells with a layer over capacity: $listed, in the map and in the report alike"

# A route without nets gives the tracks that blockages and the layer adjustments take alone.
clear_route_markers
global_route -allow_congestion -skip_large_fanout_nets 0 -congestion_report_file [file rootname $map_file]_blockages.rpt
set grid [$block getGCellGrid]

set out [open $map_file w]
puts $out "# global route of $::env(CONGESTION_DB) by scripts/congestion_map.tcl"
puts $out "layer,direction,column,row,x1_um,y1_um,x2_um,y2_um,capacity,usage,blocked"
foreach layer $layers {
  set name [$layer getName]
  set direction [string tolower [$layer getDirection]]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set box [lmap value [list [lindex $grid_x $x] [lindex $grid_y $y] [lindex $grid_x $x+1] [lindex $grid_y $y+1]] {
        format %.2f [expr {double($value) / $dbu}]
      }]
      puts $out [join [list $name $direction $x $y {*}$box $capacity($name,$x,$y) $usage($name,$x,$y) \
        [expr {int([$grid getUsage $layer $x $y])}]] ,]
    }
  }
}
close $out
puts "wrote $map_file: [llength $layers] layers of $columns x $rows gcells"
