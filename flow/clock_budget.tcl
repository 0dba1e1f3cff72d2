# core clock figures at the slow corner
# Skew counts the registers alone, as sign-off does. Insertion counts every sink, SRAM clock pins
# included. Each SRAM clock pin is held against the mean arrival of the registers that capture its
# read data, which it must run ahead of by the designed offset.
# The offset covers the SRAM data and address hold at the slow corner (0.99 ns, with 0.05 ns of
# uncertainty) less the shortest register-to-pin delay there (about 0.45 ns), so that hold at the
# SRAM inputs needs no delay cells in the full rows beside the pins.
set sram_clock_offset 0.6
set sram_offset_tolerance 0.1
set clock_budget [dict create trunk 1.6 insertion 2.7 skew 0.6]

proc clock_figures {clock_name} {
  set corner [lindex [sta::corners] 0]
  set figures [dict create registers 0 macros {}]
  set latest {}
  set earliest {}
  set macro_pins {}
  foreach pin [get_pins [all_registers -rise_clock $clock_name -edge_triggered -clock_pins]] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "[get_full_name $pin] has no arrival of $clock_name"
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend macro_pins $pin
      continue
    }
    lappend latest [list [get_full_name $pin] $late]
    lappend earliest [list [get_full_name $pin] $early]
  }
  if {[llength $latest] == 0} {
    error "no register is clocked by $clock_name"
  }
  set latest [lsort -real -index 1 $latest]
  set earliest [lsort -real -index 1 $earliest]
  dict set figures registers [llength $latest]
  dict set figures register_latest [lindex $latest end]
  dict set figures register_earliest [lindex $latest 0]
  dict set figures skew [expr {[lindex $latest end 1] - [lindex $latest 0 1]}]
  dict set figures early_skew [expr {[lindex $earliest end 1] - [lindex $earliest 0 1]}]
  set insertion [lindex $latest end]
  foreach pin $macro_pins {
    set captures {}
    foreach capture [get_fanout -from [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] -endpoints_only] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $capture] -filter "is_clock"] {
        lappend captures [get_property $clock_pin arrival_max_rise]
      }
    }
    if {[llength $captures] == 0} {
      error "[get_full_name $pin] drives no capture register"
    }
    set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    set latency [get_property $pin arrival_max_rise]
    if {$latency > [lindex $insertion 1]} {
      set insertion [list [get_full_name $pin] $latency]
    }
    dict lappend figures macros [list [get_full_name $pin] $latency [llength $captures] $mean]
  }
  dict set figures insertion $insertion
  return $figures
}

# the trunk's share: the latest arrival at the end of a rib, at a tap or gate copy or at the first
# of the delay cells that hold it back to the latest tap
proc trunk_arrival {} {
  set block [ord::get_db_block]
  set latest 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_* $name]} {
      set iterm [$inst findITerm A]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    while {1} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} {
        break
      }
      set iterm [$driver findITerm A]
    }
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# one line a stage, and a line for each SRAM clock pin
proc report_clock_budget {stage file_name} {
  set figures [clock_figures clk]
  set lines [list [format "%s clk registers %d insertion_ns %.3f at %s skew_ns %.3f trunk_ns %.3f" $stage \
    [dict get $figures registers] [lindex [dict get $figures insertion] 1] [lindex [dict get $figures insertion] 0] \
    [dict get $figures skew] [trunk_arrival]]]
  set misses {}
  foreach macro [dict get $figures macros] {
    lassign $macro pin latency count mean
    set offset [expr {$latency - $mean}]
    lappend lines [format "%s sram %s latency_ns %.3f capture_registers %d capture_mean_ns %.3f offset_ns %+.3f" \
      $stage $pin $latency $count $mean $offset]
    if {abs($offset + $::sram_clock_offset) > $::sram_offset_tolerance} {
      lappend misses [format "%s runs ahead of its capture registers by %.3f ns, not %.2f +- %.2f ns" $pin [expr {-$offset}] \
        $::sram_clock_offset $::sram_offset_tolerance]
    }
  }
  if {[trunk_arrival] > [dict get $::clock_budget trunk]} {
    lappend misses [format "trunk %.3f ns is over its budget of %.1f ns" [trunk_arrival] [dict get $::clock_budget trunk]]
  }
  if {[lindex [dict get $figures insertion] 1] > [dict get $::clock_budget insertion]} {
    lappend misses [format "insertion %.3f ns is over %.1f ns" [lindex [dict get $figures insertion] 1] [dict get $::clock_budget insertion]]
  }
  if {[dict get $figures skew] > [dict get $::clock_budget skew]} {
    lappend misses [format "skew %.3f ns is over %.1f ns" [dict get $figures skew] [dict get $::clock_budget skew]]
  }
  foreach miss $misses {
    lappend lines "$stage miss $miss"
  }
  set out [open $file_name a]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  return $misses
}
