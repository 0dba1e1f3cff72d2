# padding
# every core master with five or more signal pins, clock pins included, gets one empty site each side
proc pad_large_cells {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= $::padding_min_signal_pins} {
        lappend padded [$master getName]
      }
    }
  }
  set_placement_padding -masters $padded -left $::padding_sites -right $::padding_sites

  # fetch selects
  # the fetch unit's word selects packed so tightly that global routing came one track short over
  # them in every placement, so each other cell of the unit has a free site on its right as well.
  set fetch_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_fetch.* [$inst getName]] && [[$inst getMaster] getName] ni $padded} {
      lappend fetch_cells $inst
    }
  }
  set_placement_padding -instances [get_cells [lmap inst $fetch_cells {$inst getName}]] -right $::padding_sites

  # sample registers
  # the sequencer's sample registers lined the centre's west edge beside the P2 SRAM, and their wires from
  # the input stage all came down the one gcell column next to them, which global routing filled at the
  # grade's clock. Each register keeps free sites each side, so that the column of registers is wider and
  # their wires come down in more columns.
  set_placement_padding -instances [get_cells u_sequencer.samples*] -left $::sample_padding_sites -right $::sample_padding_sites
  return $padded
}

# stray cells
# After the tree, repair has been seen to put hold buffers and tie cells of SRAM pins over a
# millimetre from every pin they join. A cell that stands further than the given reach from all of
# its pins moves to the middle of them, so that it joins the right region and legalizes near them.
# Cells on clock nets stay where the tree and the tree stage put them.
proc pull_strays {reach} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set points {}
        break
      }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 50} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [$other getAvgXY] found pin_x pin_y
          if {$found} {
            lappend points $pin_x $pin_y
          }
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set nearest inf
    set sum_x 0.0
    set sum_y 0.0
    foreach {pin_x pin_y} $points {
      set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
    }
    if {$nearest > $limit} {
      set count [expr {[llength $points] / 2}]
      set width [$bounds dx]
      set height [$bounds dy]
      $inst setLocation [expr {round($sum_x / $count - $width / 2)}] [expr {round($sum_y / $count - $height / 2)}]
      incr moved
    }
  }
  return $moved
}

# region membership
# The legalizer keeps a cell of no group out of every region and pulls a grouped cell back into its
# own region, however far. Repair, the tree and the stitch add cells without a group, and repair moves
# and rebuilds logic across region edges, so before each legalization every cell that stands outside
# its region joins the region it stands in, or the nearest one when it stands on a macro or in a gap.
proc home_region {name} {
  set name [string map {\\ ""} $name]
  foreach {region prefixes} $::region_members {
    foreach prefix $prefixes {
      if {[string first $prefix. $name] == 0} {
        return $region
      }
    }
  }
  return ""
}

proc join_regions {} {
  puts "stray cells pulled to their pins: [pull_strays 200]"
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    set group [$inst getGroup]
    set nearest ""
    set nearest_distance 0
    # a cell of a unit with a home region goes back there, however it got out. Repair once moved
    # input-stage cells into the SRAM strip, from where their wires to the sequencer overflowed
    # the strip's mouth.
    set home [home_region [$inst getName]]
    foreach box $boxes {
      lassign $box region x1 y1 x2 y2
      if {$home ne "" && [$region getName] ne $home} {
        continue
      }
      set distance [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
      if {$group ne "NULL" && $distance == 0 && $region eq [$group getRegion]} {
        set nearest ""
        break
      }
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $region
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    [lindex [$nearest getGroups] 0] addInst $inst
    incr joined
  }
  return $joined
}

# reset trees
# Slew repair buffers the reset nets with the smallest buffers that meet the slew limit, and timing
# repair leaves recovery paths alone, so a reset crossed the die through five buf_1 in 3.5 ns.
# Every buffer of a net that reaches reset or set pins, and every buffer that feeds one, takes
# a drive of at least 4.
proc size_reset_trees {} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_4]
  set weak {sg13g2_buf_1 sg13g2_buf_2}
  set reset_nets [dict create]
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        dict set reset_nets $net 1
        break
      }
    }
  }
  set sized 0
  set pending [dict keys $reset_nets]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
        continue
      }
      if {[[$driver getMaster] getName] in $weak} {
        $driver swapMaster $strong
        incr sized
      }
      set input_net [[$driver findITerm A] getNet]
      if {$input_net ne "NULL" && ![dict exists $reset_nets $input_net]} {
        dict set reset_nets $input_net 1
        lappend pending $input_net
      }
    }
  }
  return $sized
}
