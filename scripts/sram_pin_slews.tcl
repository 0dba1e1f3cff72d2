source flow/settings.tcl
set corner $::env(SRAM_CORNER)

# one corner a session, as sign-off times them
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(SRAM_DEF)
read_spef $::env(SRAM_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]
set hold_uncertainty 0.05
set out [open $::env(SRAM_OUT) w]
puts $out [join [list corner $corner $period $core_setup_uncertainty] \t]

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc fixed {value} {
  format %.4f $value
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no instance of $::sram_master in $::env(SRAM_DEF)"
  }
  return [lsort $found]
}

# timed input pins of a macro by group, tied pins left out
proc input_groups {macro} {
  set groups [dict create]
  foreach pin [get_pins $macro/*] {
    if {[sta::pin_direction $pin] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    regsub {\[\d+\]$} $name {} group
    dict lappend groups $group $pin
  }
  return $groups
}

proc launch_clock {start side} {
  set clock_pin [lindex [get_pins -of_objects [$start instance] -filter "is_register_clock==1"] 0]
  get_property $clock_pin arrival_${side}_rise
}

# clock slew at each SRAM clock pin
foreach macro [macros] {
  set pin [get_pins $macro/A_CLK]
  puts $out [join [list clock $macro [fixed [get_property $pin slew_min_rise]] [fixed [get_property $pin slew_max_rise]]] \t]
}

# data slews, then hold and setup at the pins
foreach macro [macros] {
  dict for {group pins} [input_groups $macro] {
    set slews {}
    foreach kind {min_rise max_rise min_fall max_fall} {
      set values [lmap pin $pins {get_property $pin slew_$kind}]
      lappend slews [fixed [tcl::mathfunc::min {*}$values]] [fixed [tcl::mathfunc::max {*}$values]]
    }
    puts $out [join [list slews $macro $group [llength $pins] {*}$slews] \t]

    foreach {check side uncertainty} [list hold min $hold_uncertainty setup max $core_setup_uncertainty] {
      # A pin property read after a path search frees the paths that it found, so each path's figures are
      # read before the launch clock's arrival, one search a pin.
      set worst ""
      set shortest ""
      foreach pin $pins {
        set end [lindex [find_timing_paths -path_delay $side -to $pin] 0]
        if {$end eq ""} {
          error "[get_full_name $pin]: no $check path"
        }
        set points [get_property $end points]
        set output [get_property [lindex $points 0] arrival]
        set cells [expr {([llength $points] - 2) / 2}]
        set figures [list [ns [$end slack]] $pin [ns [$end data_arrival_time]] [ns [$end margin]] \
          [ns [$end data_required_time]] [dict get {^ rise v fall} [$end end_transition]] \
          [get_property $end startpoint]]
        set launch [launch_clock [lindex $figures end] $side]
        set delay [expr {[lindex $figures 2] - $launch}]
        if {$worst eq "" || [lindex $figures 0] < [lindex $worst 0]} {
          set worst [linsert [lrange $figures 0 end-1] 2 $launch]
        }
        if {$shortest eq "" || $delay < [lindex $shortest 0]} {
          set shortest [list $delay [expr {$output - $launch}] $cells]
        }
      }
      lassign $worst slack pin launch arrival margin required transition
      # capture clock at the pin with the pessimism credit, as the check sees it
      if {$check eq "hold"} {
        set capture [expr {$required - $margin - $uncertainty}]
      } else {
        set capture [expr {$required + $margin + $uncertainty - $period}]
      }
      puts $out [join [list $check $macro $group $slack [get_full_name $pin] $transition \
        [fixed [get_property $pin slew_${side}_$transition]] [fixed $launch] [fixed [expr {$arrival - $launch}]] \
        [fixed $capture] $margin [fixed [lindex $shortest 0]] [fixed [lindex $shortest 1]] [lindex $shortest 2]] \t]
    }
  }
}

# read paths, from the clock pin through A_DOUT into the capture registers
foreach macro [macros] {
  set clock_pin [get_pins $macro/A_CLK]
  foreach {check side uncertainty} [list read_hold min $hold_uncertainty read_setup max $core_setup_uncertainty] {
    set worst [lindex [find_timing_paths -path_delay $side -from $clock_pin -group_path_count 1] 0]
    if {$worst eq ""} {
      error "$macro: no $check path from A_CLK"
    }
    set output ""
    foreach ref [get_property $worst points] {
      if {[string match */A_DOUT* [get_full_name [get_property $ref pin]]]} {
        set output [get_property $ref arrival]
      }
    }
    if {$output eq ""} {
      error "$macro: $check path does not pass A_DOUT"
    }
    set slack [ns [$worst slack]]
    set end_pin [get_full_name [$worst pin]]
    set arrival [ns [$worst data_arrival_time]]
    set margin [ns [$worst margin]]
    set required [ns [$worst data_required_time]]
    set launch [get_property $clock_pin arrival_${side}_rise]
    if {$check eq "read_hold"} {
      set capture [expr {$required - $margin - $uncertainty}]
    } else {
      set capture [expr {$required + $margin + $uncertainty - $period}]
    }
    puts $out [join [list $check $macro $slack $end_pin [fixed $launch] \
      [fixed [expr {$output - $launch}]] [fixed [expr {$arrival - $output}]] [fixed $capture] $margin] \t]
  }
}

# offsets from the latest arrivals, as the clock report gives them
foreach macro [macros] {
  set clock_pin [get_pins $macro/A_CLK]
  set captures {}
  foreach capture [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $capture] -filter "is_clock"] {
      lappend captures [get_property $pin arrival_max_rise]
    }
  }

  # head of the delay chain that the pin hangs on, the earliest net that it can join
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] findITerm A_CLK]
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "$macro: the clock net of A_CLK has no driver"
    }
    if {![regexp {^clock_(sram_)?delay_} [[$driver getInst] getName]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set head [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set latency [get_property $clock_pin arrival_max_rise]
  set capture_mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  puts $out [join [list offset $macro [fixed $latency] [llength $captures] [fixed $capture_mean] \
    [fixed [expr {$capture_mean - $latency}]] [get_full_name $head] [fixed [get_property $head arrival_max_rise]]] \t]
}
puts $out done
close $out
