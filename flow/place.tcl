set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/stage.tcl
source $flow_dir/routing.tcl
set stage_dir $build_dir/place
file mkdir $stage_dir

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/floorplan/$design_name.odb
source_router_hook
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing at the slow corner
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC_FILE)
}
puts $sdc_messages

source $platform_dir/setRC.tcl
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_dont_use $dont_use_cells
apply_routing_layers {}

source $flow_dir/placement_rules.tcl
set padded_masters [pad_large_cells]
puts "padded masters: $padded_masters"

# The netlist is left alone here and repaired after the stitch, so that every cell that repair adds
# is joined to a region before it is legalized. Cells swell where the global routes would fill more
# than 90% of their tracks, which the fetch unit and the register file reach where they meet.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $place_density \
  -keep_resize_below_overflow 0

source $flow_dir/scan_stitch.tcl

# SRAM read capture
# read data leaves an SRAM 5.5 ns after its clock at the slow corner, so the register that captures
# each bit, and any cell between the pin and that register, are moved right to the bit's pin in the channel.
set row_step [expr {round(3.78 * $dbu)}]
set captured 0
set capture_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set bounds [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set into [expr {abs($pin_y - [$bounds yMin]) < abs($pin_y - [$bounds yMax]) ? -1 : 1}]
    set net [$iterm getNet]
    set depth 1
    while {$depth <= 3} {
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set cell [lindex $loads 0]
      $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] [expr {$pin_y + ($into > 0 ? $depth - 1 : -$depth) * $row_step}]
      if {[[$cell getMaster] isSequential]} {
        lappend capture_registers [list $cell [$macro getName]]
        incr captured
        break
      }
      set outputs [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
      set net [[lindex $outputs 0] getNet]
      incr depth
    }
  }
}
puts "read capture registers moved to their pins: $captured"

# The read bus runs from each capture register to the fetch, about 1,000 um, and the same register drives
# the wrapper's compare, whose paths then missed the grade's clock. Each capture register takes the
# strongest scan cell, and its loads outside the wrapper move to a buffer of their own, which the placer
# puts along the bus. Both are kept from repair, which would size the register down and take the buffer
# out again where the placement estimate allows, and they are kept only once every buffer is in, since a
# chain's scan input in another wrapper can stand among a bus's loads. A buffer held beside the register
# crowded the rows at the SRAM pins, and the request registers' leaf trees there then broke their budget.
set strong_capture [$db findMaster $capture_master]
set read_buffers 0
set kept {}
foreach entry $capture_registers {
  lassign $entry register macro_name
  set wrapper [string range $macro_name 0 [string last . $macro_name]]
  $register swapMaster $strong_capture
  set net [[$register findITerm Q] getNet]
  set far_pins {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [string first $wrapper [$load getName]] == 0} {
      continue
    }
    lappend far_pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $far_pins]} {
    set buffer [insert_buffer -buffer_cell $read_buffer_master -load_pins $far_pins -buffer_name read_bus_buffer \
      -net_name read_bus]
    lappend kept [$block findInst [get_full_name $buffer]]
    incr read_buffers
  }
  lappend kept $register
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "read capture registers on $capture_master with a read bus buffer: $read_buffers"

# ties and ports
# Synthesis buffers a tie cell that feeds more pins than the fanout limit, and such a buffer drove eight
# BIST inputs along a whole SRAM edge at over twice the slew limit, which repair leaves alone on a
# constant net. The buffers go, and every tied pin gets a tie cell of its own, which repair then shares
# among neighbours. Every port that switches meets a buffer of its own, so that no port shares a
# driver or a load with the logic inside.
set unbuffered 1
while {$unbuffered} {
  set unbuffered 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
      continue
    }
    set tied 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      continue
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr unbuffered
  }
}
repair_tie_fanout
buffer_ports

# reset synchronizer in shift mode
# In shift mode test_mode takes rst_n past the synchronizer to every flop, and the synchronizer's own
# flops take the pin straight, so their removal check sees the raw pin against a clock that is late
# by the whole tree. Functional repair never sees that check, because the functional constraints
# leave removal of rst_n to the synchronizer, so a delay cell stands in front of those reset pins.
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set pending [list [[$block findBTerm rst_n] getNet]]
set delayed 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set reset_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend reset_pins $iterm
    }
  }
  if {[llength $reset_pins] == 0} {
    continue
  }
  set delay [odb::dbInst_create $block $delay_master rst_n_shift_delay_$delayed]
  set delayed_net [odb::dbNet_create $block rst_n_shift_delay_${delayed}_out]
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed_net
  set points {}
  foreach iterm $reset_pins {
    $iterm disconnect
    $iterm connect $delayed_net
    lappend points {*}[lrange [$iterm getAvgXY] 1 2]
  }
  set sum_x 0
  set sum_y 0
  foreach {x y} $points {
    incr sum_x $x
    incr sum_y $y
  }
  $delay setLocation [expr {$sum_x / ([llength $points] / 2)}] [expr {$sum_y / ([llength $points] / 2)}]
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  incr delayed
}
puts "reset pins of the synchronizer behind a delay cell: $delayed nets"

estimate_parasitics -placement
repair_design
puts "reset tree buffers sized up: [size_reset_trees]"
repair_timing -setup

source $flow_dir/spares.tcl

puts "cells joined to regions: [join_regions]"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set failures {}
set report [open $stage_dir/place.rpt w]
puts $report "padded_masters [llength $padded_masters] [lsort $padded_masters]"
foreach {name value} $spare_summary {
  puts $report "$name $value"
}

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
puts $report [format "worst_slack_ns %.3f" $worst]
puts $report [format "tns_ns %.3f" $total]

# paths into the SRAM wrappers' request registers, which the memory test's select lengthens
set request_pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set wrapper [string range [$macro getName] 0 [string last . [$macro getName]]]
  set pins [get_pins -quiet -of_objects [get_cells -quiet "${wrapper}request_*"] -filter "direction == input && is_clock == 0"]
  lappend request_pins {*}$pins
  set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
  if {$path eq ""} {
    lappend failures "no timed path into the request registers of $wrapper"
    continue
  }
  puts $report [format "request_paths %s endpoints %d worst_slack_ns %.3f from %s" [string trimright $wrapper .] \
    [llength $pins] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
report_checks -path_delay max -to $request_pins -group_path_count 9 -format full > $stage_dir/request_paths.rpt

with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_messages -> unconstrained
puts $report "unconstrained_endpoints $unconstrained"
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
  puts $report $setup_messages
}

set unmatched [regexp -all -line {\[WARNING STA-\d+\].*(not found|does nothing)} $sdc_messages]
puts $report "unmatched_constraints $unmatched"
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}

# macros must be placed and fixed, on the site grid, inside the die, clear of each other and of the
# keep-out, and turned as the stacks want them
set die [$block getDieArea]
set tech [$db getTech]
set keepout_box [keepout_box]
set west_orients {MX R0}
set east_orients {R180 MY}
set illegal 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set bad {}
  if {![$macro isPlaced] || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "not fixed"
  }
  if {[$box xMin] % [$tech getManufacturingGrid] != 0 || [$box yMin] % [$tech getManufacturingGrid] != 0} {
    lappend bad "off grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "outside the die"
  }
  if {[$box xMax] > [$keepout_box xMin] && [$box xMin] < [$keepout_box xMax] \
    && [$box yMax] > [$keepout_box yMin] && [$box yMin] < [$keepout_box yMax]} {
    lappend bad "in the keep-out"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
      && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend bad "overlaps [$other getName]"
    }
  }
  set name [$macro getName]
  foreach {stack orients} [list $west_stack $west_orients $east_stack $east_orients] {
    set index [lsearch -exact [lmap unit $stack {expr {[string first $unit. $name] == 0}}] 1]
    if {$index >= 0 && [$macro getOrient] ne [lindex $orients [expr {$index % 2}]]} {
      lappend bad "turned [$macro getOrient]"
    }
  }
  if {[llength $bad] > 0} {
    incr illegal
    puts $report "illegal_macro $name [join $bad {, }]"
  }
}
puts $report "illegal_macros $illegal"
if {$illegal > 0} {
  lappend failures "$illegal illegal macros"
}

global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $stage_dir/grid_$net_name.rpt}]} {
    incr unconnected
  }
}
puts $report "unconnected_supplies $unconnected"
if {$unconnected > 0} {
  lappend failures "$unconnected unconnected supply pins or grid faults"
}

# density by region
foreach region [$block getRegions] {
  set area 0.0
  set cell_area 0.0
  foreach box [$region getBoundaries] {
    set area [expr {$area + double([$box dx]) * [$box dy]}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set x [expr {$x + [$master getWidth] / 2}]
      set y [expr {$y + [$master getHeight] / 2}]
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set size [expr {double([$master getWidth]) * [$master getHeight]}]
      if {[$master isBlock]} {
        set area [expr {$area - $size}]
      } else {
        set cell_area [expr {$cell_area + $size}]
      }
    }
  }
  puts $report [format "region %s density_pct %.1f" [$region getName] [expr {100 * $cell_area / $area}]]
}
puts $report [join [spare_reach_lines $spare_reach] \n]
source $flow_dir/mouths.tcl
puts $report [join [mouth_lines] \n]
close $report
puts [exec cat $stage_dir/place.rpt]

set checks [open $stage_dir/checks.txt w]
puts $checks "unconstrained_endpoints $unconstrained"
puts $checks "unmatched_constraints $unmatched"
puts $checks "illegal_macros $illegal"
puts $checks "unconnected_supplies $unconnected"
close $checks

# A failing step leaves its results under other names, so that make does not take them as built.
if {[llength $failures] > 0} {
  write_def $stage_dir/$design_name.failed.def
  error "placement checks failed: [join $failures {, }]"
}
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog $stage_dir/$design_name.v
