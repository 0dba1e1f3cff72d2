name,figure,value
mvdr,bench_frame_cycles,23534
mvdr,bench_frame_latency_cycles,24490
mvdr,cell_area_um2,1.17434e+06
mvdr,core_area_um2,3.77823e+06
mvdr,die_area_um2,3.77823e+06
mvdr,excepted_endpoints,578
mvdr,exceptions,14
mvdr,hold_slack_ns,0.077777
mvdr,max_delays_ns,7.398
mvdr,period_ns,7.398
mvdr,power_mw,39.1893
mvdr,setup_slack_ns,0.331323
mvdr,synth_cells,67551
mvdr,timed_endpoints,31133
mvdr,wire_length_um,5.82076e+06
