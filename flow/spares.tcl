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
# Groups stand on a triangular lattice over the open core and on one row down the middle of each channel, so
# that no lattice point falls on an SRAM. The open core is split into columns at the stacks' and the keep-out's
# inner edges,
# each with whole intervals of at most the lattice pitch and a line on both of its edges, and its rows run
# across the whole die. A point stands where a region other than a channel covers it.
proc spans {low high pitch} {
  set count [expr {max(1, int(ceil(($high - $low) / $pitch - 1e-9)))}]
  set points {}
  for {set index 0} {$index <= $count} {incr index} {
    lappend points [expr {$low + $index * ($high - $low) / $count}]
  }
  return $points
}

set die_box [$block getDieArea]
set die_x2 [expr {[$die_box xMax] / double($dbu)}]
set die_y2 [expr {[$die_box yMax] / double($dbu)}]
set inner_edges {}
foreach box [concat [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}] \
    [list [keepout_box]]] {
  foreach edge [list [$box xMin] [$box xMax]] {
    if {$edge != [$die_box xMin] && $edge != [$die_box xMax]} {
      lappend inner_edges [expr {$edge / double($dbu)}]
    }
  }
}
set column_edges [lsort -real -unique [concat 0.0 $inner_edges $die_x2]]

set open_boxes {}
set channel_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    if {[string match *_channel_* [$region getName]]} {
      lappend channel_boxes $microns
    } else {
      lappend open_boxes $microns
    }
  }
}

proc in_open_core {x y} {
  foreach box $::open_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set lattice {}
set rows [spans $spare_edge_inset [expr {$die_y2 - $spare_edge_inset}] $spare_row_pitch]
set lines {}
set middles {}
for {set index 0} {$index < [llength $column_edges] - 1} {incr index} {
  set column [spans [lindex $column_edges $index] [lindex $column_edges $index+1] $spare_pitch]
  lappend lines {*}$column
  for {set step 1} {$step < [llength $column]} {incr step} {
    lappend middles [expr {([lindex $column $step-1] + [lindex $column $step]) / 2}]
  }
}
set lines [lsort -real -unique $lines]
set positions [lsort -real -unique [concat $lines $middles]]
set row_index 0
foreach y $rows {
  foreach x [expr {$row_index % 2 ? $middles : $lines}] {
    if {[in_open_core $x $y]} {
      lappend lattice [list [format "r%02dc%02d" $row_index [lsearch -exact $positions $x]] $x $y 1]
    }
  }
  incr row_index
}

# A channel's row stands at its middle, and its points are spaced so that each covers the channel's full
# height within the reach, less a row for the snap of a group to the rows.
set channel_index 0
foreach box [lsort -real -index 1 $channel_boxes] {
  lassign $box x1 y1 x2 y2
  set half_height [expr {($y2 - $y1) / 2}]
  set spacing [expr {2 * sqrt(($spare_reach - $row_height) ** 2 - $half_height ** 2)}]
  set count [expr {int(ceil(($x2 - $x1) / $spacing - 1e-9))}]
  for {set point 0} {$point < $count} {incr point} {
    lappend lattice [list [format "h%02dc%02d" $channel_index $point] [expr {$x1 + ($point + 0.5) * ($x2 - $x1) / $count}] \
      [expr {$y1 + $half_height}] 0]
  }
  incr channel_index
}

# A point that has no room for its group takes the nearest place that has, on its own side of a stack's
# edge, since a group of the open core moved into a channel leaves the core's edge uncovered.
proc nearest_site {x y open_core} {
  foreach offset $::offsets {
    lassign $offset distance dx dy
    set snapped_y [expr {round(($y + $dy) / $::row_height) * $::row_height}]
    if {[group_fits [expr {$x + $dx}] $snapped_y] && (!$open_core || [in_open_core [expr {$x + $dx}] $snapped_y])} {
      return [list [expr {$x + $dx}] $snapped_y]
    }
  }
  return ""
}

set group_sites {}
set dropped 0
set shift 0.0
foreach point $lattice {
  lassign $point name x y open_core
  set site [nearest_site $x $y $open_core]
  if {$site eq ""} {
    incr dropped
    continue
  }
  set shift [expr {max($shift, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
  lappend group_sites [list $name {*}$site]
}

# fill
# Places in the rows that are still further than the reach from every group, beside the channel mouths where
# a point had to move and at stack edges between rows, get a group of their own, the farthest first. The
# reach is cut by a row here, which the legalizer may move a register or a group by.
set samples {}
foreach box [concat $open_boxes $channel_boxes] {
  lassign $box x1 y1 x2 y2
  for {set x [expr {$x1 + $spare_sample_step / 2}]} {$x < $x2} {set x [expr {$x + $spare_sample_step}]} {
    for {set y [expr {$y1 + $spare_sample_step / 2}]} {$y < $y2} {set y [expr {$y + $spare_sample_step}]} {
      if {[covered_by_rows $x $x $y]} {
        lappend samples [list $x $y [expr {[lsearch -exact $channel_boxes $box] < 0}]]
      }
    }
  }
}
proc nearest_group {x y} {
  set nearest inf
  foreach site $::group_sites {
    set nearest [expr {min($nearest, hypot([lindex $site 1] - $x, [lindex $site 2] - $y))}]
  }
  return $nearest
}
set distances [lmap sample $samples {nearest_group {*}[lrange $sample 0 1]}]
set filled 0
while {1} {
  set worst [tcl::mathfunc::max {*}$distances]
  if {$worst <= $spare_reach - $row_height} {
    break
  }
  set index [lsearch -exact $distances $worst]
  lassign [lindex $samples $index] x y open_core
  set site [nearest_site $x $y $open_core]
  if {$site eq ""} {
    error "no room for a spare group within $spare_search_reach um of ($x, $y), $worst um from the nearest"
  }
  lappend group_sites [list [format "f%02d" $filled] {*}$site]
  incr filled
  lassign $site site_x site_y
  set distances [lmap distance $distances sample $samples {
    expr {min($distance, hypot([lindex $sample 0] - $site_x, [lindex $sample 1] - $site_y))}
  }]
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

set spare_summary [list \
  spare_lattice_points [llength $lattice] \
  spare_lattice_points_dropped $dropped \
  spare_lattice_shift_max_um [format %.1f $shift] \
  spare_fill_groups $filled \
  spare_cells $spare_count \
  spare_cell_area_um2 [format %.1f $spare_area]]
puts "spare cells: $spare_summary"
