source flow/settings.tcl
set mode $::env(CENSUS_MODE)
set corner $::env(CENSUS_CORNER)

# one corner a session, as sign-off times them
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CENSUS_DEF)

# a routed design is timed from its extracted parasitics and built clock tree, a placed one from the
# placement's wire estimate and ideal clocks
set routed [expr {[info exists ::env(CENSUS_SPEF)] && $::env(CENSUS_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(CENSUS_SPEF)
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set out [open $::env(CENSUS_OUT) w]
puts $out [join [list census $mode $corner [get_property [get_clocks clk] period]] \t]

# obstacles that a path has to go around
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set dbu [$block getDbUnitsPerMicron]
set keepout_x0 [expr {$die_x1 - $keepout_width_share * ($die_x1 - $die_x0)}]
set keepout_y1 [expr {$die_y0 + $keepout_height_share * ($die_y1 - $die_y0)}]
proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}
puts $out [join [list die [um $die_x0] [um $die_y0] [um $die_x1] [um $die_y1]] \t]
puts $out [join [list keepout [um $keepout_x0] [um $die_y0] [um $die_x1] [um $keepout_y1]] \t]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [join [list macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
  }
}

proc place_of {pin} {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm ni {NULL ""}} {
    lassign [$iterm getAvgXY] found x y
    return [list [um $x] [um $y] [[[$iterm getInst] getMaster] getName] [$iterm getNet]]
  }
  if {$bterm in {NULL ""} && [$pin is_top_level_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
  }
  if {$bterm in {NULL ""}} {
    error "no placed pin for [get_full_name $pin]"
  }
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] port [$bterm getNet]]
}

# routed length, summed over the wire's segments
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return $length
}

proc net_figures {net} {
  if {$net in {NULL ""}} {
    return {0 0}
  }
  if {![info exists ::net_cache($net)]} {
    set sinks [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    set wire [$net getWire]
    set length [expr {$wire in {NULL ""} ? 0 : [routed_length $wire]}]
    set ::net_cache($net) [list $sinks [um $length]]
  }
  return $::net_cache($net)
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc check_kind {end} {
  if {[$end is_path_delay]} {
    return path_delay
  }
  if {[$end is_output_delay]} {
    return output
  }
  if {[$end is_gated_clock]} {
    return gating
  }
  return [string map {" " _} [$end check_role]]
}

# clock arrival at the register or macro that launches a path
proc launch_arrival {start} {
  if {[$start is_top_level_port]} {
    return none
  }
  set clock_pins [get_pins -quiet -of_objects [$start instance] -filter "is_register_clock==1"]
  if {![llength $clock_pins]} {
    return none
  }
  set vertex [lindex [[lindex $clock_pins 0] vertices] 0]
  ns [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
}

proc clock_name {clock} {
  expr {$clock in {NULL ""} ? "none" : [get_full_name $clock]}
}

proc write_path {out kind end} {
  incr ::written
  set start [get_property $end startpoint]
  puts $out [join [list end \
    [ns [$end slack]] $kind [get_full_name $start] [get_full_name [get_property $end endpoint]] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
    [launch_arrival $start] [ns [$end target_clk_delay]] \
    [ns [$end margin]] [ns [$end data_arrival_time]] [ns [$end data_required_time]]] \t]
  foreach ref [get_property $end points] {
    set pin [get_property $ref pin]
    lassign [place_of $pin] x y master net
    lassign [net_figures $net] sinks length
    set direction [sta::pin_direction $pin]
    puts $out [join [list stage [get_full_name $pin] $master $direction [format %.4f [get_property $ref arrival]] \
      $x $y $sinks $length] \t]
  }
}

# every endpoint's worst late path, stage by stage
set written 0
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  write_path $out [check_kind $end] $end
}

# The accumulators' own loop, from each half's register back to itself, because the worst path into those
# registers starts at the start flag that selects the loop's base.
set halves [dict create]
foreach cell [get_cells *] {
  if {[regexp {^(u_lane\[\d+\]\.u_unit\.out_(re|im))\[} [get_full_name $cell] -> half]} {
    dict lappend halves $half $cell
  }
}
dict for {half cells} $halves {
  set end [lindex [find_timing_paths -from $cells -to $cells -path_delay max] 0]
  if {$end ne ""} {
    write_path $out loop $end
  }
}
puts $out [join [list done $written] \t]
close $out
