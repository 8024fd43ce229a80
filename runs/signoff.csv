name,figure,value
chest,bench_full_end_ns,400747
chest,bench_full_start_ns,73042
chest,bench_idle_end_ns,11945
chest,bench_idle_start_ns,4805
chest,bench_inversion_cycles,18342
chest,bench_lanes,2
chest,bench_training_end_ns,70450
chest,bench_training_start_ns,11945
chest,cell_area_um2,1.01183e+06
chest,core_area_um2,2.88002e+06
chest,die_area_um2,2.94486e+06
chest,excepted_endpoints,208
chest,exceptions,9
chest,hold_slack_ns,0.087517
chest,inversion_lane_cycles,36684
chest,max_delays_ns,7.14
chest,period_ns,7.14
chest,power_mw,25.9991
chest,setup_slack_ns,0.456653
chest,synth_cells,47976
chest,timed_endpoints,41428
chest,wire_length_um,3.64098e+06
