set west_pins {}
set east_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match in_* $name]} {
    lappend west_pins $name
  } elseif {[string match out_* $name]} {
    lappend east_pins $name
  } else {
    lappend north_pins $name
  }
}

# bins enter beside the input stage and leave beside the output stage
set west_low [expr {$west_stack_top + $pin_corner_clearance}]
set east_low [expr {$east_stack_top + $pin_corner_clearance}]
set north_high [expr {$die_height - $pin_corner_clearance}]
set_io_pin_constraint -pin_names $west_pins -region left:$west_low-$north_high
set_io_pin_constraint -pin_names $east_pins -region right:$east_low-$north_high

# clk enters at the head of the trunk, which runs down the centre column
# between two top straps, whose rail stacks take Metal4 under them on every row
set strap_gap [expr {$top_strap_pitch / 2}]
set gap_index [expr {round(($die_width / 2 - $top_strap_offset - $strap_gap / 2) / $strap_gap)}]
set trunk_x [expr {$top_strap_offset + $strap_gap / 2 + $gap_index * $strap_gap}]
set trunk_x [expr {round($trunk_x / $track_pitch_x) * $track_pitch_x}]
set clock_pin_size {0.2 0.72}
place_pin -pin_name clk -layer $pin_layer_vertical -pin_size $clock_pin_size \
  -location [list $trunk_x [expr {$die_height - [lindex $clock_pin_size 1] / 2}]]
set north_pins [lsearch -all -inline -not -exact $north_pins clk]

# resets, AHB and test above the centre band
set centre_low [expr {$stack_width - 200.0}]
set centre_high [expr {$die_width - $stack_width + 200.0}]
set_io_pin_constraint -pin_names $north_pins -region top:$centre_low-$centre_high

# The rail stacks under each top strap reach the north edge on Metal4, so pins keep 3 um clear of them.
set strap_clearance 3.0
set strap_exclusions {}
for {set x [expr {$top_strap_offset + $top_strap_width / 2}]} {$x < $die_width} {set x [expr {$x + $top_strap_pitch}]} {
  lappend strap_exclusions -exclude [format "top:%.2f-%.2f" [expr {$x - $strap_clearance}] [expr {$x + $strap_clearance}]]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_clearance -min_distance 2 -min_distance_in_tracks {*}$strap_exclusions
