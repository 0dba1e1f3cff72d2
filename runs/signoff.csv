name,figure,value
mvdr,bench_frame_cycles,23534
mvdr,bench_frame_latency_cycles,24490
mvdr,cell_area_um2,1.1652e+06
mvdr,core_area_um2,3.77823e+06
mvdr,die_area_um2,3.77823e+06
mvdr,excepted_endpoints,322
mvdr,exceptions,14
mvdr,hold_slack_ns,0.059519
mvdr,max_delays_ns,7.398
mvdr,period_ns,7.398
mvdr,power_mw,62.9882
mvdr,setup_slack_ns,0.724594
mvdr,synth_cells,69766
mvdr,timed_endpoints,29619
mvdr,wire_length_um,5.65358e+06
mvdr_omni,bench_frame_cycles,23534
mvdr_omni,bench_frame_latency_cycles,24490
mvdr_omni,cell_area_um2,1.1652e+06
mvdr_omni,core_area_um2,3.77823e+06
mvdr_omni,die_area_um2,3.77823e+06
mvdr_omni,excepted_endpoints,326
mvdr_omni,exceptions,14
mvdr_omni,hold_slack_ns,0.059519
mvdr_omni,max_delays_ns,7.398
mvdr_omni,period_ns,7.398
mvdr_omni,power_mw,63.0097
mvdr_omni,setup_slack_ns,0.724534
mvdr_omni,synth_cells,69960
mvdr_omni,timed_endpoints,29631
mvdr_omni,wire_length_um,5.65938e+06
