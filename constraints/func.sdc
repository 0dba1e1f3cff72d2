source /opt/signoff/sdc.tcl

# core period: the product's 7.398 ns (135.168 MHz), or the one that the run sets in CORE_PERIOD
# (6.781 ns for the 147.456 MHz grade)
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 7.398
}

# core clock
# setup uncertainty is 3% of the period, rounded up to the picosecond
set core_setup_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ahb clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# functional mode keeps scan shift and the test reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# bin input and output
set bin_inputs [get_ports {in_valid in_data[*] out_ready}]
set bin_outputs [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$core -max 2.6 $bin_inputs
set_input_delay {*}$core -min 0.0 $bin_inputs
set_output_delay {*}$core -max 3.3 $bin_outputs
set_output_delay {*}$core -min 0.0 $bin_outputs

# ahb-lite
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$bus -max 9.0 $ahb_inputs
set_input_delay {*}$bus -min 0.0 $ahb_inputs
set_output_delay {*}$bus -max 10.0 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# scan chains 0 to 6 on clk, chain 7 on hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2.6 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.3 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$bus -max 2.6 [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[7]}]

# rst_n asserts asynchronously and is released through the two-stage synchronizer on clk.
# bound its wire to the synchronizer to one core period, and leave removal to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. every path between them ends in a two-flop synchronizer or carries
# a configuration or status word that the request and acknowledge handshake holds stable, so bound
# each path to one core period and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
