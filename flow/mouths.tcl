# channel mouths
# Every net between a channel and the rest of the block leaves through the channel's open end, because the
# SRAMs above and below block Metal1 to Metal4 and Metal5 crosses them east to west only. Each channel
# region has one box, against the west or the east edge of the die, and its mouth is the box's inner edge.
proc channel_mouths {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set mouths {}
  foreach region [$block getRegions] {
    if {![string match *_channel_* [$region getName]]} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set mouth_x [expr {[$box xMin] == [$die xMin] ? [$box xMax] : [$box xMin]}]
    lappend mouths [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $mouth_x]
  }
  return [lsort -index 0 $mouths]
}

# the channel that a pin stands in, or "" for the rest of the block
# An SRAM pin on the channel's edge counts as inside. A cell that is not placed yet counts by its region.
proc pin_channel {iterm mouths reach} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
      return ""
    }
    set name [[$group getRegion] getName]
    return [expr {[lsearch -index 0 $mouths $name] >= 0 ? $name : ""}]
  }
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
  } else {
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set reach 0
  }
  foreach mouth $mouths {
    lassign $mouth name x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 - $reach && $y <= $y2 + $reach} {
      return $name
    }
  }
  return ""
}

# the mouths that a signal net crosses, that is the channels where it has pins when it has pins elsewhere too
proc net_mouths {net mouths reach} {
  if {[$net getSigType] in {POWER GROUND}} {
    return {}
  }
  set places [dict create]
  foreach iterm [$net getITerms] {
    dict set places [pin_channel $iterm $mouths $reach] 1
  }
  if {[llength [$net getBTerms]]} {
    dict set places "" 1
  }
  if {[dict size $places] < 2} {
    return {}
  }
  return [lsearch -all -inline -not -exact [dict keys $places] ""]
}

# signal nets through each mouth
proc mouth_nets {mouths} {
  set block [ord::get_db_block]
  set reach [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set counts [dict create]
  foreach mouth $mouths {
    dict set counts [lindex $mouth 0] 0
  }
  foreach net [$block getNets] {
    foreach name [net_mouths $net $mouths $reach] {
      dict incr counts $name
    }
  }
  return $counts
}

# Horizontal tracks across a mouth, from the track pitch: every track of Metal3, the free three of four of
# Metal5, and what global routing counts of them after the layer adjustments.
proc mouth_tracks {y1 y2} {
  set tracks [dict create]
  set calibrated 0
  foreach {layer adjustment} $::route_layer_adjustments {
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    if {$direction ne "HORIZONTAL"} {
      continue
    }
    set count 0
    for {set k [expr {int(ceil($y1 / $::track_pitch_y))}]} {$k * $::track_pitch_y <= $y2} {incr k} {
      if {$layer ne $::reserved_layer || $k % $::reserved_period != $::reserved_phase} {
        incr count
      }
    }
    dict set tracks $layer $count
    set calibrated [expr {$calibrated + int(floor($count * (1.0 - $adjustment)))}]
  }
  dict set tracks calibrated $calibrated
  return $tracks
}

# one line a mouth: nets through it against its tracks
proc mouth_lines {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mouths [channel_mouths]
  set nets [mouth_nets $mouths]
  set lines {}
  foreach mouth $mouths {
    lassign $mouth name x1 y1 x2 y2 mouth_x
    set tracks [mouth_tracks [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
    set line [format "mouth %s x_um %.2f y1_um %.2f y2_um %.2f nets %d" $name [expr {double($mouth_x) / $dbu}] \
      [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}] [dict get $nets $name]]
    dict for {layer count} $tracks {
      append line " ${layer}_tracks $count"
    }
    append line [format " use_pct %.1f" [expr {100.0 * [dict get $nets $name] / [dict get $tracks calibrated]}]]
    lappend lines $line
  }
  return $lines
}

# After global routing: the router's wires and tracks on the horizontal layers in the gcells that the mouth
# crosses, and the gcells of its congestion report within 60 um of the mouth, the
# depth of the mouth's placement blockage. The report lists only gcells over the calibrated capacity.
proc mouth_route_lines {congestion_report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  lassign [gcell_edges] grid_x grid_y
  set crowded {}
  if {[file exists $congestion_report]} {
    set pattern {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
    foreach {all x1 y1 x2 y2} [regexp -all -inline $pattern [read [open $congestion_report]]] {
      lappend crowded [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  set depth [expr {round(60.0 * $dbu)}]
  set lines {}
  foreach mouth [channel_mouths] {
    lassign $mouth name x1 y1 x2 y2 mouth_x
    set usage 0
    set capacity 0
    set column [expr {[lsearch -sorted -integer -bisect $grid_x $mouth_x]}]
    for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
      if {[lindex $grid_y $row+1] > $y1 && [lindex $grid_y $row] < $y2} {
        foreach layer [signal_layers] {
          if {[$layer getDirection] eq "HORIZONTAL"} {
            incr usage [expr {int([$grid getUsage $layer $column $row])}]
            incr capacity [expr {int([$grid getCapacity $layer $column $row])}]
          }
        }
      }
    }
    set near 0
    foreach box $crowded {
      lassign $box box_x1 box_y1 box_x2 box_y2
      if {$box_x2 > $mouth_x - $depth && $box_x1 < $mouth_x + $depth && $box_y2 > $y1 - $depth && $box_y1 < $y2 + $depth} {
        incr near
      }
    }
    lappend lines [format "mouth %s router_wires %d router_tracks %d gcells_over %d" $name $usage $capacity $near]
  }
  return $lines
}
