name,figure,value
mvdr,bench_frame_cycles,23534
mvdr,bench_frame_latency_cycles,24490
mvdr,cell_area_um2,1.20204e+06
mvdr,core_area_um2,3.77823e+06
mvdr,die_area_um2,3.77823e+06
mvdr,excepted_endpoints,578
mvdr,exceptions,14
mvdr,hold_slack_ns,0.075799
mvdr,max_delays_ns,7.398
mvdr,period_ns,7.398
mvdr,power_mw,39.9252
mvdr,setup_slack_ns,0.942351
mvdr,synth_cells,68112
mvdr,timed_endpoints,31135
mvdr,wire_length_um,5.85053e+06
mvdr_147m,bench_frame_cycles,23534
mvdr_147m,bench_frame_latency_cycles,24490
mvdr_147m,cell_area_um2,1.20204e+06
mvdr_147m,core_area_um2,3.77823e+06
mvdr_147m,die_area_um2,3.77823e+06
mvdr_147m,excepted_endpoints,578
mvdr_147m,exceptions,14
mvdr_147m,hold_slack_ns,0.075799
mvdr_147m,max_delays_ns,6.781
mvdr_147m,period_ns,6.781
mvdr_147m,power_mw,41.9356
mvdr_147m,setup_slack_ns,0.34335
mvdr_147m,synth_cells,68112
mvdr_147m,timed_endpoints,31135
mvdr_147m,wire_length_um,5.85053e+06
