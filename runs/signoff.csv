name,figure,value
mvdr,bench_frame_cycles,23534
mvdr,bench_frame_latency_cycles,24490
mvdr,cell_area_um2,1.2788e+06
mvdr,core_area_um2,3.77823e+06
mvdr,die_area_um2,3.77823e+06
mvdr,excepted_endpoints,578
mvdr,exceptions,14
mvdr,hold_slack_ns,0.087455
mvdr,max_delays_ns,7.398
mvdr,period_ns,7.398
mvdr,power_mw,65.2894
mvdr,setup_slack_ns,0.220444
mvdr,synth_cells,77218
mvdr,timed_endpoints,31699
mvdr,wire_length_um,6.11116e+06
