proc find_macro {unit} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && ([string first $unit. $name] == 0 || [string first $unit/ $name] == 0)} {
      return $inst
    }
  }
  error "no macro found for $unit"
}

set sample_master [[find_macro [lindex $west_stack 0]] getMaster]
set stack_width [expr {double([$sample_master getWidth]) / $dbu}]
set macro_height [expr {double([$sample_master getHeight]) / $dbu}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Every pin edge lies on a line of the global routing grid. An edge inside a gcell leaves that gcell
# a few tracks of capacity, which the wires from the pins overflowed.
# The pins are on the macro's south edge in R0. Even places in a stack face north (MX),
# odd places face south (R0), so each pair shares one channel and the pairs meet back to back.
# The east stack is the mirror image of the west one, so its pin order runs the same way from the centre.
proc place_stack {units x y_start mirrored} {
  set y $y_start
  set channels {}
  set index 0
  foreach unit $units {
    set inst [find_macro $unit]
    if {$index % 2 == 0} {
      set y [expr {[snap_up [expr {$y + $::macro_height}] $::gcell_size] - $::macro_height}]
      set orient [expr {$mirrored ? "R180" : "MX"}]
    } else {
      set y [snap_up [expr {$top + $::channel_height}] $::gcell_size]
      set orient [expr {$mirrored ? "MY" : "R0"}]
      lappend channels [list [lindex $units [expr {$index - 1}]] $unit $top $y]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set top [expr {$y + $::macro_height}]
    set y [snap_up $top $::row_height]
    incr index
  }
  if {$index % 2 == 1} {
    lappend channels [list [lindex $units end] "" $top [expr {$top + $::strip_height}]]
  }
  return $channels
}

set west_channels [place_stack $west_stack 0 0 0]
set east_channels [place_stack $east_stack [expr {$die_width - $stack_width}] $keepout_height 1]

# channel regions hold the wrappers' capture and write registers
set channel_boxes [dict create]
set channel_members [dict create]
foreach {side channels x1} [list west $west_channels 0 east $east_channels [expr {$die_width - $stack_width}]] {
  set number 0
  foreach channel $channels {
    lassign $channel lower upper y1 y2
    set region ${side}_channel_$number
    dict set channel_boxes $region [list $x1 $y1 [expr {$x1 + $stack_width}] $y2]
    dict set channel_members $region [concat $lower $upper]
    incr number
  }
}
# The band above a stack starts right on its last macro or strip. Rows left outside every region
# would be the only place where repair could put a new cell, however far from its pins.
proc stack_top {units channels} {
  set top [expr {[[[find_macro [lindex $units end]] getBBox] yMax] / double($::dbu)}]
  return [snap_up [expr {max($top, [lindex $channels end 3])}] $::row_height]
}
set west_stack_top [stack_top $west_stack $west_channels]
set east_stack_top [stack_top $east_stack $east_channels]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
