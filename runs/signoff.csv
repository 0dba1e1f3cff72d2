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
