set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl
source $root_dir/flow/mouths.tcl

set database $::env(MOUTH_DB)
set report $::env(MOUTH_REPORT)
file delete $report
if {![file isfile $database]} {
  error "no database at $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}
set mouths [channel_mouths]
if {[llength $mouths] == 0} {
  error "$database has no channel regions, so there is no mouth to count"
}

# buffers, inverters and delay cells
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc unit_of {inst} {
  return [lindex [split [$inst getName] .] 0]
}

# the pin or port behind a net's repeaters, and every net on the way
proc trace_back {net} {
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
      return [list "" [join $ports] $nets]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list $inst "[$inst getName]/[[$driver getMTerm] getName]" $nets]
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  return [list "" "" $nets]
}

# true when every load behind the net's repeaters is a test enable of a clock gate
proc serves_gates_only {net gate_master} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      } elseif {[$inst getMaster] ne $gate_master || [[$iterm getMTerm] getName] ne "SCE"} {
        return 0
      }
    }
  }
  return 1
}

# memory-test nets, traced back from their loads
# Scan data pins are left out, because the chains also run from the test's registers into the channels
# and back, and those nets belong to scan. Of the test enable, only the nets that serve clock gates alone
# count as the test's. The scan enable trunk above them reaches the scan flops in every channel anyway.
set wrappers [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [unit_of $inst] : [continue]}}]]
if {[llength $wrappers] == 0} {
  error "$database holds no SRAM macro"
}
set test_nets [dict create]
set reached [dict create code {} fail {} test_enable {}]
foreach inst [$block getInsts] {
  set unit [unit_of $inst]
  if {$unit ni $wrappers && $unit ne "u_mbist"} {
    continue
  }
  set gate [string match *.u_test_gate.* [$inst getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin eq "SCD"} {
      continue
    }
    lassign [trace_back [$iterm getNet]] root label nets
    set root_unit [expr {$root eq "" ? "" : [unit_of $root]}]
    if {$unit in $wrappers && $root_unit eq "u_mbist"} {
      set class code
      dict lappend reached code $unit
    } elseif {$unit eq "u_mbist" && $root_unit in $wrappers} {
      set class fail
      dict lappend reached fail $root_unit
    } elseif {$gate && $pin eq "SCE"} {
      set class test_enable
      dict lappend reached test_enable $unit
    } else {
      continue
    }
    foreach net $nets {
      if {$class eq "test_enable" && ![serves_gates_only $net [$inst getMaster]]} {
        set class scan_enable
      }
      if {![dict exists $test_nets [$net getName]]} {
        dict set test_nets [$net getName] [list $class $label]
      }
    }
  }
}

# every wrapper must take the code, return a fail wire and have a test gate
set missing {}
foreach {class text} {code "no compare code from u_mbist" fail "no fail wire into u_mbist" test_enable "no test gate"} {
  set lacking [lmap wrapper $wrappers {expr {$wrapper in [dict get $reached $class] ? [continue] : $wrapper}}]
  if {[llength $lacking] > 0} {
    lappend missing "$text at [join $lacking {, }]"
  }
}
if {[llength $missing] > 0} {
  error "memory test not found in $database: [join $missing {; }]"
}

# memory test nets through each mouth
set reach [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set totals [mouth_nets $mouths]
set found [dict create]
set unclassed [dict create]
foreach mouth $mouths {
  dict set found [lindex $mouth 0] {}
  dict set unclassed [lindex $mouth 0] {}
}
foreach net [$block getNets] {
  set name [$net getName]
  foreach mouth [net_mouths $net $mouths $reach] {
    if {[dict exists $test_nets $name]} {
      dict lappend found $mouth [list {*}[dict get $test_nets $name] $name]
      continue
    }
    # nets of u_mbist that are not classed, for review
    lassign [trace_back $net] root label
    if {$root ne "" && [unit_of $root] eq "u_mbist"} {
      dict lappend unclassed $mouth [list $label $name]
    }
  }
}

# report
set lines [list "database [file normalize $database]"]
foreach wrapper $wrappers {
  set counts [lmap class {code fail test_enable} {llength [lsearch -all [dict get $reached $class] $wrapper]}]
  lappend lines [format "wrapper %s code_inputs %d fail_loads %d test_gates %d" $wrapper {*}$counts]
}
foreach mouth $mouths {
  set name [lindex $mouth 0]
  set counts [dict create code 0 fail 0 test_enable 0 scan_enable 0]
  foreach entry [dict get $found $name] {
    dict incr counts [lindex $entry 0]
  }
  lassign [dict values $counts] code fail test_enable scan_enable
  # Every channel holds a wrapper and u_mbist stands outside them all, so a mouth without compare code
  # or a fail wire means that the trace lost them.
  if {$code == 0 || $fail == 0} {
    error "$name shows $code compare code nets and $fail fail wires"
  }
  lappend lines [format "mouth %s nets %d code %d fail %d test_enable %d memory_test %d scan_enable %d other_mbist %d" \
    $name [dict get $totals $name] $code $fail $test_enable [expr {$code + $fail + $test_enable}] $scan_enable \
    [llength [dict get $unclassed $name]]]
}
foreach mouth $mouths {
  set name [lindex $mouth 0]
  foreach entry [lsort -index 0 [lsort -index 1 -dictionary [dict get $found $name]]] {
    lassign $entry class label net
    lappend lines "net $name $class $net from $label"
  }
  foreach entry [lsort -index 0 -dictionary [dict get $unclassed $name]] {
    lassign $entry label net
    lappend lines "other_mbist $name $net from $label"
  }
}

set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
