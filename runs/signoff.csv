name,figure,value
chest,bench_full_end_ns,400747
chest,bench_full_start_ns,73042
chest,bench_idle_end_ns,11945
chest,bench_idle_start_ns,4805
chest,bench_inversion_cycles,18342
chest,bench_lanes,2
chest,bench_training_end_ns,70450
chest,bench_training_start_ns,11945
chest,cell_area_um2,1.07825e+06
chest,core_area_um2,3.08896e+06
chest,die_area_um2,3.15609e+06
chest,excepted_endpoints,422
chest,exceptions,11
chest,hold_slack_ns,-0.074648
chest,inversion_lane_cycles,36684
chest,max_delays_ns,7.14
chest,period_ns,7.14
chest,power_mw,43.5923
chest,setup_slack_ns,-3.58823
chest,synth_cells,48310
chest,timed_endpoints,41371
chest,wire_length_um,6.23605e+06
