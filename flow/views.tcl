set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
set stage_dir $build_dir/views
file mkdir $stage_dir
set final_dir $build_dir/final

# Each timing view is written in a session of its own. With several corners loaded, every view takes
# the slow corner's clock-to-output, which hides hold misses at the chip top.
set task $::env(VIEW_TASK)
set corner slow
if {$task eq "timing"} {
  set corner $::env(VIEW_CORNER)
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $final_dir/$design_name.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set made_by "made by make views from the final database"

# The writers open their files with a comment line of their own, which gives way to the one that names
# the make target.
proc write_view {path header text} {
  regsub {^(#|/\*)[^\n]*\n} $text "" text
  set out [open $path w]
  puts $out $header
  puts -nonewline $out $text
  close $out
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

if {$task eq "abstract"} {
  set keepout [keepout_box]

  # Shapes overhang the die by up to a via pad, so the keep-out is carried out past the south and east edges.
  set far [expr {[$die xMax] + [$die yMax]}]
  set keepout_box [list [$keepout xMin] [expr {-$far}] $far [$keepout yMax]]

  proc open_keepout {box} {
    lassign $box x1 y1 x2 y2
    lassign $::keepout_box kx1 ky1 kx2 ky2
    if {$x2 <= $kx1 || $x1 >= $kx2 || $y2 <= $ky1 || $y1 >= $ky2} {
      return [list $box]
    }
    set pieces {}
    if {$x1 < $kx1} {
      lappend pieces [list $x1 $y1 $kx1 $y2]
    }
    if {$x2 > $kx2} {
      lappend pieces [list $kx2 $y1 $x2 $y2]
    }
    set left [expr {max($x1, $kx1)}]
    set right [expr {min($x2, $kx2)}]
    if {$y1 < $ky1} {
      lappend pieces [list $left $y1 $right $ky1]
    }
    if {$y2 > $ky2} {
      lappend pieces [list $left $ky2 $right $y2]
    }
    return $pieces
  }

  proc rect_lines {boxes} {
    lmap box $boxes {
      lassign $box x1 y1 x2 y2
      format "      RECT  %s %s %s %s ;" [microns $x1] [microns $y1] [microns $x2] [microns $y2]
    }
  }

  # raw abstract
  # The writer blocks every layer in use over the whole die, the keep-out and TopMetal2 included,
  # and gives the supplies pins on Metal1 and Metal5 where the grid meets the die's edge.
  set raw_lef $stage_dir/${design_name}_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set lines [split [string trimright [read [open $raw_lef]] "\n"] "\n"]

  # obstructions
  set occupied {}
  set layer ""
  set in_obstructions 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {!$in_obstructions} {
      continue
    } elseif {$line eq "  END"} {
      set in_obstructions 0
    } elseif {[regexp {^\s*LAYER (\S+) ;$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
      dict lappend occupied $layer [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    } else {
      error "unexpected obstruction line in $raw_lef: $line"
    }
  }
  if {![dict exists $occupied $reserved_layer]} {
    error "the raw abstract has no obstruction on $reserved_layer"
  }

  # the chip owns TopMetal2
  dict unset occupied TopMetal2

  # The chip routes over the block on the reserved Metal5 tracks. A chip wire of minimum width on such
  # a track keeps the minimum spacing, which equals that width, from the obstructions on either side.
  # The strips are over 0.39 um wide, which would ask 0.24 um of a wire that runs beside them, so they
  # are given the design-rule width of a minimum wire. Every wider block shape keeps its own larger
  # spacing from the reserved tracks, as the rule report checks.
  set pitch [expr {round($track_pitch_y * $dbu)}]
  set clearance [expr {round(1.5 * $reserved_wire_width * $dbu)}]
  set obstruction_lines {}
  lappend obstruction_lines "  OBS" "    LAYER OVERLAP ;"
  set outline [lmap value [list [$die xMin] [$die yMin] [$keepout xMin] [$die yMin] [$keepout xMin] [$keepout yMax] \
    [$die xMax] [$keepout yMax] [$die xMax] [$die yMax] [$die xMin] [$die yMax]] {microns $value}]
  lappend obstruction_lines "      POLYGON  [join $outline] ;"
  dict for {layer boxes} $occupied {
    set pieces {}
    foreach box $boxes {
      if {$layer ne $reserved_layer} {
        lappend pieces {*}[open_keepout $box]
        continue
      }
      lassign $box x1 y1 x2 y2
      set low $y1
      for {set track $reserved_phase} {$track * $pitch - $clearance < $y2} {incr track $reserved_period} {
        set y [expr {$track * $pitch}]
        if {$y - $clearance > $low} {
          lappend pieces {*}[open_keepout [list $x1 $low $x2 [expr {$y - $clearance}]]]
        }
        set low [expr {$y + $clearance}]
      }
      if {$low < $y2} {
        lappend pieces {*}[open_keepout [list $x1 $low $x2 $y2]]
      }
    }
    if {$layer eq $reserved_layer} {
      lappend obstruction_lines "    LAYER $layer DESIGNRULEWIDTH [format %.3f $reserved_wire_width] ;"
    } else {
      lappend obstruction_lines "    LAYER $layer ;"
    }
    lappend obstruction_lines {*}[rect_lines $pieces]
  }
  lappend obstruction_lines "  END"

  # supply pins
  # the TopMetal1 straps alone, where the chip's TopMetal2 feeds them
  set supply_pins [dict create]
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_strap_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $straps]} {
      error "[$bterm getName] has no $top_strap_layer strap"
    }
    set pin_lines [list "  PIN [$bterm getName]" "    DIRECTION INOUT ;" "    USE $type ;" "    PORT" \
      "      LAYER $top_strap_layer ;"]
    lappend pin_lines {*}[rect_lines [lsort -integer -index 0 $straps]] "    END" "  END [$bterm getName]"
    dict set supply_pins [$bterm getName] $pin_lines
  }

  # abstract
  set kept {}
  set skipping ""
  set in_obstructions 0
  foreach line $lines {
    if {$skipping ne ""} {
      if {$line eq "  END $skipping"} {
        lappend kept {*}[dict get $supply_pins $skipping]
        dict unset supply_pins $skipping
        set skipping ""
      }
    } elseif {[regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supply_pins $name]} {
      set skipping $name
    } elseif {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions} {
      if {$line eq "  END"} {
        lappend kept {*}$obstruction_lines
        set in_obstructions 0
      }
    } else {
      lappend kept $line
    }
  }
  if {[dict size $supply_pins]} {
    error "the raw abstract lacks the supply pins [dict keys $supply_pins]"
  }
  write_view $stage_dir/$design_name.lef "# $made_by" "[join $kept \n]\n"
  file delete $raw_lef

  # netlists
  set spacers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $stage_dir/$design_name.v
  write_verilog -include_pwr_gnd -remove_cells $spacers $stage_dir/${design_name}_pg.v

  # pin order
  # clockwise from the northwest corner: north west to east, east north to south, south east to west,
  # west south to north
  set pins [dict create north {} east {} south {} west {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      if {[$box yMax] >= [$die yMax]} {
        dict lappend pins north [list $x [$bterm getName] [$bterm getIoType] $layer $x $y]
      } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend pins east [list [expr {-$y}] [$bterm getName] [$bterm getIoType] $layer $x $y]
      } elseif {[$box yMin] <= [$die yMin]} {
        dict lappend pins south [list [expr {-$x}] [$bterm getName] [$bterm getIoType] $layer $x $y]
      } elseif {[$box xMin] <= [$die xMin]} {
        dict lappend pins west [list $y [$bterm getName] [$bterm getIoType] $layer $x $y]
      } else {
        error "pin [$bterm getName] does not reach an edge of the die"
      }
    }
  }
  set order [open $stage_dir/${design_name}_pins.csv w]
  puts $order "# $made_by"
  puts $order "edge,index,pin,direction,layer,x_um,y_um"
  dict for {edge edge_pins} $pins {
    set index 0
    foreach pin [lsort -integer -index 0 $edge_pins] {
      lassign $pin position name direction layer x y
      puts $order [join [list $edge [incr index] $name [string tolower $direction] $layer [microns $x] [microns $y]] ,]
    }
  }
  close $order

  # spare cells, for the ECO scripts that use them
  set spares {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
      lassign [$inst getLocation] x y
      lappend spares [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] $group]
    }
  }
  if {[llength $spares] == 0} {
    error "no spare cells in the final database"
  }
  set spare_list [open $stage_dir/${design_name}_spares.csv w]
  puts $spare_list "# $made_by"
  puts $spare_list "instance,cell,x_um,y_um,group"
  foreach spare [lsort -index 0 $spares] {
    puts $spare_list [join $spare ,]
  }
  close $spare_list
} elseif {$task eq "timing"} {
  # model constraints
  # The model is written without a driving cell on the clock ports and without the OCV derates.
  # Some model writers count a clock port's driving cell into every arc. The one used here counts
  # the derates into the setup and hold checks but not into the clock tree or clock-to-output arcs,
  # and the chip top applies its own derates to the model.
  set sdc_text [read [open $::env(SDC_FUNC)]]
  set drivers [regsub -all {(\nset_driving_cell [^\n]*)\[all_inputs\]} $sdc_text {\1[all_inputs -no_clocks]} sdc_text]
  set derates [regsub -all {\nset_timing_derate [^\n]*} $sdc_text "" sdc_text]
  if {$drivers != 1 || $derates != 2} {
    error "$::env(SDC_FUNC): expected one driving cell on all inputs and two derates, found $drivers and $derates"
  }
  set model_sdc $stage_dir/${design_name}_${corner}_model.sdc
  set out [open $model_sdc w]
  puts -nonewline $out $sdc_text
  close $out

  set spef $stage_dir/${design_name}_$corner.spef
  file copy -force $final_dir/[dict get $corner_spefs $corner] $spef
  file mtime $spef [clock seconds]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  set raw_lib $stage_dir/${design_name}_${corner}_raw.lib
  write_timing_model -library_name ${design_name}_$corner $raw_lib
  write_view $stage_dir/${design_name}_$corner.lib "/* $made_by, corner $corner */" [read [open $raw_lib]]
  file delete $raw_lib
} elseif {$task eq "constraints"} {
  # mode constraints as the chip top reads them, with the port budgets bound to their reference registers
  set mode $::env(VIEW_MODE)
  read_spef $final_dir/[dict get $corner_spefs slow]
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set raw_sdc $stage_dir/${design_name}_${mode}_raw.sdc
  write_sdc -map_hpins $raw_sdc
  set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design_name}]
  set period [format %.3f [get_property [get_clocks clk] period]]
  write_view $stage_dir/${view_name}_$mode.sdc "# $made_by, mode $mode, core period $period ns" [read [open $raw_sdc]]
  file delete $raw_sdc
} else {
  error "unknown view task $task"
}
