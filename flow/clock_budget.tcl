# core clock figures at the slow corner
# Skew counts the registers alone, as sign-off does. Insertion counts every sink, SRAM clock pins
# included. Each SRAM clock pin is held against the mean arrival of the registers that capture its
# read data, which it must run ahead of by the designed offset.
# The offset covers the SRAM data and address hold at the slow corner (0.99 ns, with 0.05 ns of
# uncertainty) less the shortest register-to-pin delay there (about 0.45 ns), so that hold at the
# SRAM inputs needs no delay cells in the full rows beside the pins.
set sram_clock_offset 0.6
set sram_offset_tolerance 0.1
# The leaf trees are balanced to their latest register, since the tree builder skews none on purpose, and a
# gate copy of 400 to 640 registers takes four levels, about 0.66 ns. The gate copy drives the root buffer
# of such a tree, 0.25 ns once routed, and a register group's gate, which stands where its registers are
# placed rather than at its tree's root, up to 0.28 ns. Trunk, gate and leaf add up to 2.6 ns.
set clock_budget [dict create trunk 1.6 gate 0.3 leaf 0.7 insertion 2.7 skew 0.6]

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

# the latest register clock pin of a branch and its arrival, or none and the branch's own exit arrival
proc latest_register {inst output exit} {
  set latest ""
  set latest_arrival $exit
  foreach pin [branch_registers $inst $output] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  return [list $latest $latest_arrival]
}

# Shares of the insertion delay, each the largest over the branches: the trunk up to the head of a branch
# (the end of its rib), the delay cells that hold a branch back to the latest one, a clock gate copy, and
# the leaf tree from a tap or gate copy to its registers.
proc branch_figures {} {
  set figures [dict create trunk 0.0 pads 0.0 gate 0.0 leaf 0.0]
  dict for {name entry} [clock_branches] {
    lassign $entry inst input output
    set head [branch_head $inst $input]
    set head [get_property [get_pins [[$head getInst] getName]/[[$head getMTerm] getName]] arrival_max_rise]
    set entry [get_property [get_pins $name/$input] arrival_max_rise]
    set exit [get_property [get_pins $name/$output] arrival_max_rise]
    if {![string is double -strict $head] || ![string is double -strict $exit]} {
      continue
    }
    set latest [lindex [latest_register $inst $output $exit] 1]
    dict set figures trunk [expr {max([dict get $figures trunk], $head)}]
    dict set figures pads [expr {max([dict get $figures pads], $entry - $head)}]
    if {$input eq "CLK"} {
      dict set figures gate [expr {max([dict get $figures gate], $exit - $entry)}]
    }
    dict set figures leaf [expr {max([dict get $figures leaf], $latest - $exit)}]
  }
  return $figures
}

# one line a stage, and a line for each SRAM clock pin
proc report_clock_budget {stage file_name} {
  set figures [clock_figures clk]
  set branches [branch_figures]
  set lines [list [format "%s clk registers %d insertion_ns %.3f at %s skew_ns %.3f trunk_ns %.3f pads_ns %.3f\
    gate_ns %.3f leaf_ns %.3f" $stage [dict get $figures registers] [lindex [dict get $figures insertion] 1] \
    [lindex [dict get $figures insertion] 0] [dict get $figures skew] {*}[dict values $branches]]]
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
  foreach part {trunk gate leaf} {
    if {[dict get $branches $part] > [dict get $::clock_budget $part]} {
      lappend misses [format "%s %.3f ns is over its budget of %.2f ns" $part [dict get $branches $part] \
        [dict get $::clock_budget $part]]
    }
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

proc add_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc source_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# branches of the trunk by name: each tap and each clock gate copy, with its input and output pins
proc clock_branches {} {
  set branches [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      dict set branches [$inst getName] [list $inst A X]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      dict set branches [$inst getName] [list $inst CLK GCLK]
    }
  }
  return $branches
}

# the first pin of a branch, behind the delay cells already in front of its tap
proc branch_head {inst input_name} {
  set head [$inst findITerm $input_name]
  while {1} {
    set driver [source_pin [$head getNet]]
    if {$driver eq "" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      return $head
    }
    set head [[$driver getInst] findITerm A]
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# register clock pins below a tap or gate copy, SRAM clock pins aside
proc branch_registers {inst output} {
  set sinks {}
  foreach pin [get_fanout -from [get_pins [$inst getName]/$output] -endpoints_only] {
    if {[get_property $pin is_clock] && ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# tap delays
# Every branch of the trunk gets a chain of delay cells at its head, so that the mean arrival of its registers
# comes up to that of the latest branch. SRAM clock pins hang on nets behind the head, so a chain keeps their
# designed offset. Each cell of a chain drives the next one alone, so a buf_2 serves. The offset cells in front
# of a channel's tap and those in front of an SRAM clock pin carry SRAM pins, and stay buf_8.
set pad_master_name sg13g2_buf_8
set pad_delay 0.1
set chain_master_name sg13g2_buf_2
set chain_delay 0.1
proc insert_pads {iterm count name} {
  set master [[ord::get_db] findMaster $::chain_master_name]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set pad [add_buffer $master ${name}_$step $net [expr {$x - ($step + 1) * round(4.0 * $::dbu)}] $y]
    $pad setDoNotTouch 1
    set net [[$pad findITerm X] getNet]
  }
  if {$count > 0} {
    set dont_touch [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    [$iterm getInst] setDoNotTouch $dont_touch
  }
}

# every branch comes up to the latest one by delay cells at its head
proc balance_branches {round report} {
  set branches [clock_branches]
  set arrivals [dict create]
  set heads [dict create]
  dict for {name entry} $branches {
    lassign $entry inst input output
    dict set arrivals $name [mean_arrival [branch_registers $inst $output]]
    dict set heads $name [branch_head $inst $input]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set index 0
  dict for {name entry} $branches {
    lassign $entry inst input output
    set short [expr {$latest - [dict get $arrivals $name]}]
    set count [expr {max(0, int(round($short / $::chain_delay)))}]
    puts $report [format "round %d %s mean_ns %.3f short_ns %.3f added %d" $round $name [dict get $arrivals $name] \
      $short $count]
    insert_pads [dict get $heads $name] $count clock_delay_${index}_$round
    incr index
  }
}

# Detailed routing lengthens a few leaf nets of the tree beyond their global routes. On the latest path of each
# leaf tree over its budget, the tree buffer with the slowest output edge takes a stronger master, so that it
# and the buffer behind it switch faster. Returns the buffers sized up.
proc size_late_leaves {} {
  set stronger [dict create sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
  set sized {}
  dict for {name entry} [clock_branches] {
    lassign $entry inst input output
    set exit [get_property [get_pins $name/$output] arrival_max_rise]
    lassign [latest_register $inst $output $exit] latest latest_arrival
    if {$latest eq "" || $latest_arrival - $exit <= [dict get $::clock_budget leaf]} {
      continue
    }
    set slowest ""
    set slowest_slew 0.0
    set net [[sta::sta_to_db_pin $latest] getNet]
    while {1} {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {$driver eq "" || $driver eq $inst} {
        break
      }
      set slew [get_property [get_pins [$driver getName]/X] slew_max_rise]
      if {[dict exists $stronger [[$driver getMaster] getName]] && $slew > $slowest_slew} {
        set slowest $driver
        set slowest_slew $slew
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$slowest ne ""} {
      $slowest swapMaster [[ord::get_db] findMaster [dict get $stronger [[$slowest getMaster] getName]]]
      lappend sized [$slowest getName]
    }
  }
  return $sized
}

