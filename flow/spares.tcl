# spare cells
# Groups of spare cells go in after global placement, so that the stitch leaves them out of the scan
# chains and repair never sees them. Every input is tied low, outputs stay open, and dont_touch keeps
# them through every later repair and ECO stage. The flops' clock pins are tied as well: an ECO that
# uses one joins it to the nearest leaf net of its clock, which the tree stage has built by then.

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set group_height [expr {2 * $row_height}]

# places that a group must keep clear of
set clear_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x1 y1 x2 y2
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set pin_y [expr {$pin_y / double($dbu)}]
  set south_band [expr {abs($pin_y - $y1) < abs($pin_y - $y2) ? $spare_pin_band : 0}]
  set north_band [expr {$south_band > 0 ? 0 : $spare_pin_band}]
  lappend clear_boxes [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo - $south_band}] \
    [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo + $north_band}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend clear_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
lappend clear_boxes $spare_clear_box

set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc covered_by_rows {x1 x2 y} {
  foreach span $::row_spans {
    lassign $span row_x1 row_y1 row_x2 row_y2
    if {$y > $row_y1 && $y < $row_y2 && $x1 >= $row_x1 && $x2 <= $row_x2} {
      return 1
    }
  }
  return 0
}

proc group_fits {x y} {
  set x1 [expr {$x - $::spare_group_width / 2}]
  set x2 [expr {$x + $::spare_group_width / 2}]
  set y1 [expr {$y - $::group_height / 2}]
  set y2 [expr {$y + $::group_height / 2}]
  foreach box $::clear_boxes {
    lassign $box clear_x1 clear_y1 clear_x2 clear_y2
    if {$x2 > $clear_x1 && $x1 < $clear_x2 && $y2 > $clear_y1 && $y1 < $clear_y2} {
      return 0
    }
  }
  return [expr {[covered_by_rows $x1 $x2 [expr {$y - $::row_height / 2}]] \
    && [covered_by_rows $x1 $x2 [expr {$y + $::row_height / 2}]]}]
}

# search around each lattice point, nearest first
set offsets {}
set steps [expr {int(round($spare_search_reach / $spare_search_step))}]
for {set i -$steps} {$i <= $steps} {incr i} {
  for {set j -$steps} {$j <= $steps} {incr j} {
    lappend offsets [list [expr {$i * $i + $j * $j}] [expr {$i * $spare_search_step}] [expr {$j * $spare_search_step}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# lattice
# the pitches are stretched to whole numbers of rows and columns, so that the die's edges are no further
# from a group than the middle of the lattice is
set row_count [expr {max(1, round($die_height / $spare_row_pitch))}]
set column_count [expr {max(1, round($die_width / $spare_pitch))}]
set lattice_y [expr {$die_height / $row_count}]
set lattice_x [expr {$die_width / $column_count}]
set group_sites {}
set dropped 0
for {set row 0} {$row < $row_count} {incr row} {
  set y [expr {($row + 0.5) * $lattice_y}]
  set shift [expr {$row % 2 ? 0.0 : 0.5}]
  for {set column 0} {$column + $shift <= $column_count} {incr column} {
    set x [expr {($column + $shift) * $lattice_x}]
    set site ""
    foreach offset $offsets {
      lassign $offset distance dx dy
      set snapped_y [expr {round(($y + $dy) / $row_height) * $row_height}]
      if {[group_fits [expr {$x + $dx}] $snapped_y]} {
        set site [list [expr {$x + $dx}] $snapped_y]
        break
      }
    }
    if {$site eq ""} {
      incr dropped
      continue
    }
    lappend group_sites [list [format "r%02dc%02d" $row $column] {*}$site]
  }
}

# groups
set tie_master [$db findMaster $spare_tie_master]
set spare_area 0.0
set spare_count 0
foreach group_site $group_sites {
  lassign $group_site group x y
  set inputs {}
  set insts {}
  foreach {label master_name} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$label]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set tie_count [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie$index]
    set net [odb::dbNet_create $block spare_${group}_low$index]
    [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]] connect $net
    foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend insts $tie
  }

  # two rows, filled from the west
  set left [to_dbu [expr {$x - $spare_group_width / 2}]]
  set cursor $left
  set bottom [to_dbu [expr {$y - $row_height}]]
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + [to_dbu $spare_group_width]} {
      set cursor $left
      set bottom [expr {$bottom + [to_dbu $row_height]}]
    }
    $inst setLocation $cursor $bottom
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set cursor [expr {$cursor + $width}]
    set spare_area [expr {$spare_area + double($width) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
    incr spare_count
  }
}

# reach from every register to its nearest group
set beyond 0
set farthest 0.0
set reach_limit 100.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set reg_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set reg_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest inf
  foreach group_site $group_sites {
    lassign $group_site group x y
    set nearest [expr {min($nearest, hypot($x - $reg_x, $y - $reg_y))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $reach_limit} {
    incr beyond
  }
}
set spare_summary [list \
  spare_groups [llength $group_sites] \
  spare_lattice_points_dropped $dropped \
  spare_cells $spare_count \
  spare_cell_area_um2 [format %.1f $spare_area] \
  spare_register_reach_max_um [format %.1f $farthest] \
  spare_registers_beyond_100um $beyond]
puts "spare cells: $spare_summary"
