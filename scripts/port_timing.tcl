source flow/settings.tcl
set side $::env(PORT_TIMING_SIDE)

if {$side eq "flat"} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $build_dir/final/$design_name.odb
  read_spef $::env(PORT_TIMING_SPEF)
} elseif {$side eq "model"} {
  read_liberty $::env(PORT_TIMING_LIB)
  read_lef $tech_lef
  read_lef $::env(PORT_TIMING_LEF)
  read_verilog $::env(PORT_TIMING_WRAPPER)
  link_design ${design_name}_wrapper
} else {
  error "PORT_TIMING_SIDE is flat or model, not $side"
}

# Every port is timed from and to both clocks at zero external delay, with no derate and no uncertainty,
# so that each figure is the block's own. The clocks are asynchronous, so a port is checked only against
# registers of the clock that its delay names. One period for both keeps every figure period - slack.
set period 10.0
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_groups -asynchronous -group clk -group hclk
set_propagated_clock [all_clocks]

# mode func, in which the models are written
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
set_input_delay 0 -clock hclk -add_delay $inputs
set_output_delay 0 -clock clk [all_outputs]
set_output_delay 0 -clock hclk -add_delay [all_outputs]
set_load 0.05 [all_outputs]

# The functional constraints leave removal from rst_n to its synchronizer, and the models carry no hold arc for it.
set_false_path -hold -from [get_ports rst_n]

# an unconstrained port reads as none
proc figure {slack scale offset} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  format %.4f [expr {$offset + $scale * $slack}]
}

set lines {}
foreach object [get_ports *] {
  set port [get_full_name $object]
  if {$port in {clk hclk}} {
    continue
  }
  set late [get_property $object slack_max]
  set early [get_property $object slack_min]
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    lappend lines "$port setup [figure $late -1 $period]" "$port hold [figure $early -1 0]"
  } elseif {$direction eq "output"} {
    lappend lines "$port output_max [figure $late -1 $period]" "$port output_min [figure $early 1 0]"
  }
}
set out [open $::env(PORT_TIMING_OUT) w]
puts $out [join [lsort -dictionary $lines] \n]
close $out
