# supply nets
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps
define_pdn_grid -name core -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# sram straps
# Metal5 straps are centred on multiples of 1.68 um, the middle of a gap between reserved tracks.
set gap_pitch [expr {$reserved_period * $track_pitch_y}]
foreach unit [concat $west_stack $east_stack] {
  set inst [find_macro $unit]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set first_centre [snap_up [expr {$bottom + $sram_strap_width}] $gap_pitch]
  define_pdn_grid -name grid_$unit -macro -instances [list [string map {. \\.} [$inst getName]]] -halo 0
  add_pdn_stripe -grid grid_$unit -layer $reserved_layer -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset [expr {$first_centre - $bottom}]
  add_pdn_connect -grid grid_$unit -layers [list Metal4 $reserved_layer]
  add_pdn_connect -grid grid_$unit -layers [list $reserved_layer $top_strap_layer]
}

pdngen

# reserved Metal5 tracks
# The grid builder avoids these blockages even where its straps would clear them, so they go in after it.
set reserved_pitch [expr {$reserved_period * $track_pitch_y}]
set reserved_count 0
for {set k $reserved_phase} {$k * $track_pitch_y < $die_height} {incr k $reserved_period} {
  set y [expr {$k * $track_pitch_y}]
  create_obstruction -layer $reserved_layer -region [list 0 [expr {$y - $reserved_wire_width / 2}] \
    $die_width [expr {$y + $reserved_wire_width / 2}]]
  incr reserved_count
}

# rail stacks
# The grid builder drops top straps that join nothing, so it is given straight stacks from the rails.
# Their Metal5 pads would sit on reserved tracks in three rows of four, so they are replaced here:
# Via1 to Via3 stay on the rail, and Metal4 runs to the nearest gap between reserved tracks,
# where Via4 and TopVia1 land.
# Each pad on a vertical layer is at most 0.21 um wide and each pad on Metal3 at most 0.21 um tall, so
# that a wire on the next track keeps the 0.21 um spacing and the stack takes one track of each layer.
# The square 0.38 um pads of the plain vias took three tracks each of Metal2 and Metal4, and the global
# router counted 20 vertical tracks in each gcell column of a strap instead of 25 (runs/13_rail_stacks.rst).
set tech [$db getTech]
set via_stack [lmap name $rail_stack_vias {$tech findVia $name}]
set via4 [$tech findVia $rail_stack_via4]
set top_via [$tech findVia TopVia1EWNS]
set metal4 [$tech findLayer Metal4]
# room that a stack needs on its rail, and the half width of the Metal4 landing
set landing_half [to_dbu 0.19]
set landing_half_width [to_dbu [expr {$rail_stack_landing_width / 2}]]
set landing_half_length [to_dbu 0.1]
set stack_count 0
set removed_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "Metal1"} {
        lappend rails [list [$sbox xMin] [$sbox xMax] [$sbox yCenter]]
      } elseif {$layer eq $top_strap_layer} {
        lappend straps [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  set rail_spans [dict create]
  foreach rail $rails {
    lassign $rail rail_left rail_right rail_y
    dict lappend rail_spans $rail_y [list $rail_left $rail_right]
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] via_x via_y
      } elseif {[[$sbox getTechLayer] getName] ni [list Metal1 $top_strap_layer]} {
        set via_x [$sbox xCenter]
        set via_y [$sbox yCenter]
      } else {
        continue
      }
      if {![dict exists $rail_spans $via_y]} {
        continue
      }
      foreach span [dict get $rail_spans $via_y] {
        if {$via_x >= [lindex $span 0] && $via_x <= [lindex $span 1]} {
          odb::dbSBox_destroy $sbox
          incr removed_count
          break
        }
      }
    }
  }
  set stack_wire [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    lassign $strap strap_left strap_right strap_bottom strap_top
    set x [expr {round(($strap_left + $strap_right) / 2.0 / [to_dbu $track_pitch_x]) * [to_dbu $track_pitch_x]}]
    foreach rail $rails {
      lassign $rail rail_left rail_right rail_y
      if {$x - $landing_half < $rail_left || $x + $landing_half > $rail_right} {
        continue
      }
      if {$rail_y < $strap_bottom || $rail_y > $strap_top} {
        continue
      }
      set gap_y [expr {round(double($rail_y) / [to_dbu $gap_pitch]) * [to_dbu $gap_pitch]}]
      # the rails on the die's south and north edges land in the first gap inside the die
      if {$gap_y <= 0} {
        set gap_y [to_dbu $gap_pitch]
      } elseif {$gap_y >= [to_dbu $die_height]} {
        set gap_y [expr {$gap_y - [to_dbu $gap_pitch]}]
      }
      foreach via $via_stack {
        odb::dbSBox_create $stack_wire $via $x $rail_y STRIPE
      }
      odb::dbSBox_create $stack_wire $metal4 [expr {$x - $landing_half_width}] \
        [expr {min($rail_y, $gap_y) - $landing_half_length}] [expr {$x + $landing_half_width}] \
        [expr {max($rail_y, $gap_y) + $landing_half_length}] STRIPE
      odb::dbSBox_create $stack_wire $via4 $x $gap_y STRIPE
      odb::dbSBox_create $stack_wire $top_via $x $gap_y STRIPE
      incr stack_count
    }
  }
}
puts "rail stacks: $stack_count, straight stack shapes removed: $removed_count"

# grid checks
proc metal_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach via_box [$sbox getViaBoxes] {
          if {[[$via_box getTechLayer] getName] eq $layer_name} {
            lappend boxes [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# A shape is on a reserved track when it comes nearer the track's wire than the spacing rule for its width.
proc reserved_track_hits {boxes} {
  set hits 0
  set pitch [to_dbu $::track_pitch_y]
  set half_wire [to_dbu [expr {$::reserved_wire_width / 2}]]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set spacing [expr {min($x2 - $x1, $y2 - $y1) >= [to_dbu 0.39] ? [to_dbu 0.24] : [to_dbu 0.21]}]
    set k_low [expr {int(floor(double($y1 - $half_wire - $spacing) / $pitch))}]
    set k_high [expr {int(ceil(double($y2 + $half_wire + $spacing) / $pitch))}]
    for {set k $k_low} {$k <= $k_high} {incr k} {
      if {($k - $::reserved_phase) % $::reserved_period != 0} {
        continue
      }
      set track_y [expr {$k * $pitch}]
      if {$y1 < $track_y + $half_wire + $spacing && $y2 > $track_y - $half_wire - $spacing} {
        incr hits
        break
      }
    }
  }
  return $hits
}

set grid_report [open $stage_dir/grid.rpt w]
set grid_failures 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set hits [reserved_track_hits [metal_boxes $net $reserved_layer]]
  set top_metal2 [llength [metal_boxes $net TopMetal2]]
  puts $grid_report "$net_name reserved_track_shapes $hits topmetal2_shapes $top_metal2"
  if {$hits > 0 || $top_metal2 > 0} {
    incr grid_failures
  }
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $stage_dir/grid_$net_name.rpt} message]} {
    puts $grid_report "$net_name check_power_grid failed: $message"
    incr grid_failures
  } else {
    puts $grid_report "$net_name check_power_grid clean"
  }
}
puts $grid_report "rail_stacks $stack_count"
close $grid_report
puts [exec cat $stage_dir/grid.rpt]
if {$grid_failures > 0} {
  error "power grid check failed, see $stage_dir/grid.rpt"
}
