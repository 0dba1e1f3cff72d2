# core clock
create_clock -name clk -period 7.398 [get_ports clk]
set_clock_uncertainty -setup 0.222 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

# ports as the channel wires deliver them
set unit_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $unit_inputs
set_load 0.05 [all_outputs]
set_input_delay -clock clk -max 2.6 $unit_inputs
set_input_delay -clock clk -min 0.0 $unit_inputs
set_output_delay -clock clk -max 3.3 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
