# the unit alone, with its neighbours' flops and capture logic as port delays
# The gated and the free-running clock enter as one ideal clock, because the unit alone has no clock tree.
create_clock -name clk -period 7.398 [get_ports {clk free_clk}]
set_clock_uncertainty -setup 0.222 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_case_analysis 0 [get_ports scan_en]
set unit_inputs [delete_from_list [all_inputs] [get_ports {clk free_clk rst_n}]]
set_input_delay -clock clk -max 0.5 $unit_inputs
set_input_delay -clock clk -min 0.0 $unit_inputs
set_output_delay -clock clk -max 1.4 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
