# clock nets that reach no register or macro pin
proc trunk_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [lsearch [lmap bterm [$net getBTerms] {$bterm getName}] *clk] < 0} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_*gcp_1 [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      lappend names [$net getName]
    }
  }
  return $names
}

# routing layers of every stage that routes, and of the scripts that route as it does
# The clock range holds the tree builder's nets alone, so the trunk nets are held by name where the
# router offers it. Placement takes the ranges without the adjustments, because the placer reads them
# too and would swell cells by them. Returns the trunk nets.
proc apply_routing_layers {{adjustments default}} {
  set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer -clock $::clock_bottom_layer-$::clock_top_layer
  set trunk_nets [trunk_net_names]
  if {[llength $trunk_nets] && [info commands hold_net_layers] ne ""} {
    hold_net_layers $trunk_nets $::clock_bottom_layer $::clock_top_layer
  }
  if {$adjustments eq "default"} {
    set adjustments $::route_layer_adjustments
  }
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  return $trunk_nets
}

# The router keeps the markers of an earlier route and writes them into the report of a later route that
# stores none, so they are cleared before each route that is judged.
proc clear_route_markers {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
}

# the signal layers, bottom to top
proc signal_layers {} {
  set tech [ord::get_db_tech]
  set bottom [$tech findLayer $::signal_bottom_layer]
  set top [$tech findLayer $::signal_top_layer]
  if {$bottom eq "NULL" || $top eq "NULL"} {
    error "no layer $::signal_bottom_layer or $::signal_top_layer in the technology"
  }
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= [$bottom getRoutingLevel] && $level <= [$top getRoutingLevel]} {
      lappend layers $layer
    }
  }
  return $layers
}

# the global router's gcell edges in x and in y, the die's far edges included
proc gcell_edges {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "the design has no gcell grid: it is not globally routed"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  lappend grid_x [[$block getDieArea] xMax]
  lappend grid_y [[$block getDieArea] yMax]
  return [list $grid_x $grid_y]
}

# straight pin access of the trunk
# The router reaches a Metal1 pin through Metal2 and Metal3 wherever that is cheaper, and the clock trunk is
# held to Metal4 and Metal5 (specification, Floorplan, Routing layers and padding). Before detailed routing,
# each pin of a trunk net therefore gets a straight stack of Via1, Via2 and Via3 where a Metal4 track crosses
# a Metal3 track over the pin, its Metal2 and Metal3 pads patched along their layers up to the minimum area. The
# router keeps the drawn stacks, routes the other nets round them and reaches each stack's Metal4 pad.
set stack_vias {Via1_YY Via1_XY Via1_YX Via1_XX}
set stack_upper_vias {Via2_YX Via3_XY}
# Metal2 and Metal3 patches: 0.2 um by 0.73 um, 0.146 um2 against the minimum area of 0.144 um2
set stack_patch_half_length 0.365
# Metal1 spacing of a Via1 pad that reaches past its pin
set stack_metal1_spacing 0.18

# Metal1 boxes of a placed instance, as {pin {x1 y1 x2 y2}} with the pin "" for obstructions
proc instance_metal1 {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  set sources {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend sources [$mterm getName] $box
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend sources "" $box
  }
  foreach {pin box} $sources {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "Metal1"} {
      continue
    }
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    switch $orient {
      R0 { set r [list $x1 $y1 $x2 $y2] }
      MX { set r [list $x1 [expr {$h - $y2}] $x2 [expr {$h - $y1}]] }
      MY { set r [list [expr {$w - $x2}] $y1 [expr {$w - $x1}] $y2] }
      R180 { set r [list [expr {$w - $x2}] [expr {$h - $y2}] [expr {$w - $x1}] [expr {$h - $y1}]] }
      default { error "instance [$inst getName] has orientation $orient, which the trunk stacks do not handle" }
    }
    lassign $r a b c d
    lappend boxes $pin [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
  }
  return $boxes
}

proc box_inside {inner outer} {
  lassign $inner a b c d
  lassign $outer e f g h
  return [expr {$a >= $e && $b >= $f && $c <= $g && $d <= $h}]
}

proc box_gap {one two} {
  lassign $one a b c d
  lassign $two e f g h
  set dx [expr {max(0, max($a, $e) - min($c, $g))}]
  set dy [expr {max(0, max($b, $f) - min($d, $h))}]
  return [expr {hypot($dx, $dy)}]
}

# the box of a tech via on one of its layers, at a point
proc via_box {via layer_name x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  error "via [$via getName] has no box on $layer_name"
}

proc inside_any {box boxes} {
  foreach outer $boxes {
    if {[box_inside $box $outer]} {
      return 1
    }
  }
  return 0
}

# the stack of a pin: {x y via} where a Metal4 track crosses a Metal3 track (the floorplan's tracks start at the
# die's origin), its cut inside the pin and its Metal1 pad inside the pin or inside the cell and clear of the
# cell's other Metal1 by the spacing; a pad inside the pin first, then the place nearest the pin's middle.
# Returns {} where no place serves.
proc trunk_stack_place {iterm} {
  set tech [ord::get_db_tech]
  set pitch_x [to_dbu $::track_pitch_x]
  set pitch_y [to_dbu $::track_pitch_y]
  set spacing [to_dbu $::stack_metal1_spacing]
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set own {}
  set others {}
  foreach {name box} [instance_metal1 $inst] {
    if {$name eq $pin} { lappend own $box } else { lappend others $box }
  }
  if {![llength $own]} {
    return {}
  }
  set cell [[$inst getBBox] getBox]
  set cell_box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  set x1 [tcl::mathfunc::min {*}[lmap box $own {lindex $box 0}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $own {lindex $box 1}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $own {lindex $box 2}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $own {lindex $box 3}]]
  set middle_x [expr {($x1 + $x2) / 2.0}]
  set middle_y [expr {($y1 + $y2) / 2.0}]
  set places {}
  for {set x [expr {int(ceil(double($x1) / $pitch_x)) * $pitch_x}]} {$x <= $x2} {incr x $pitch_x} {
    for {set y [expr {int(ceil(double($y1) / $pitch_y)) * $pitch_y}]} {$y <= $y2} {incr y $pitch_y} {
      foreach name $::stack_vias {
        set via [$tech findVia $name]
        if {![inside_any [via_box $via Via1 $x $y] $own]} {
          continue
        }
        set pad [via_box $via Metal1 $x $y]
        set inside [inside_any $pad $own]
        if {!$inside} {
          if {![box_inside $pad $cell_box]} {
            continue
          }
          set clear 1
          foreach box $others {
            if {[box_gap $pad $box] < $spacing} { set clear 0; break }
          }
          if {!$clear} {
            continue
          }
        }
        lappend places [list [expr {!$inside}] [expr {abs($x - $middle_x) + abs($y - $middle_y)}] [list $x $y $name]]
      }
    }
  }
  # lsort is stable, so places that rank alike keep their order
  set places [lsort -integer -index 0 [lsort -real -index 1 $places]]
  return [lindex $places 0 2]
}

# draws the stacks on every pin of each trunk net that has no wire yet; returns the pins without one
proc stack_trunk_pins {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set half_width2 [expr {[[$tech findLayer Metal2] getWidth] / 2}]
  set half_width3 [expr {[[$tech findLayer Metal3] getWidth] / 2}]
  set half_length [to_dbu $::stack_patch_half_length]
  lassign $::stack_upper_vias via2_name via3_name
  set via2 [$tech findVia $via2_name]
  set via3 [$tech findVia $via3_name]
  set missing {}
  foreach name [trunk_net_names] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set place [trunk_stack_place $iterm]
      if {$place eq ""} {
        lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend places $place
      }
    }
    if {![llength $places]} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach place $places {
      lassign $place x y via1_name
      $encoder newPath [$tech findLayer Metal1] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia [$tech findVia $via1_name]
      $encoder newPath [$tech findLayer Metal2] ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {-$half_width2}] [expr {-$half_length}] $half_width2 $half_length
      $encoder addTechVia $via2
      $encoder newPath [$tech findLayer Metal3] ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {-$half_length}] [expr {-$half_width3}] $half_length $half_width3
      $encoder addTechVia $via3
    }
    $encoder end
  }
  return $missing
}
