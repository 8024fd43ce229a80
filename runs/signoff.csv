name,figure,value
chest,bench_full_end_ns,400747
chest,bench_full_start_ns,73042
chest,bench_idle_end_ns,11945
chest,bench_idle_start_ns,4805
chest,bench_inversion_cycles,18342
chest,bench_lanes,2
chest,bench_training_end_ns,70450
chest,bench_training_start_ns,11945
chest,cell_area_um2,1.00104e+06
chest,core_area_um2,2.88002e+06
chest,die_area_um2,2.94486e+06
chest,excepted_endpoints,208
chest,exceptions,10
chest,hold_slack_ns,0.034007
chest,inversion_lane_cycles,36684
chest,max_delays_ns,7.14
chest,period_ns,7.14
chest,power_mw,26.6199
chest,setup_slack_ns,0.390822
chest,synth_cells,48238
chest,timed_endpoints,33798
chest,wire_length_um,4.05146e+06
