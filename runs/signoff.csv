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
chest2,bench_full_end_ns,400747
chest2,bench_full_start_ns,73042
chest2,bench_idle_end_ns,11945
chest2,bench_idle_start_ns,4805
chest2,bench_inversion_cycles,18342
chest2,bench_lanes,2
chest2,bench_training_end_ns,70450
chest2,bench_training_start_ns,11945
chest2,cell_area_um2,973877
chest2,core_area_um2,2.88002e+06
chest2,die_area_um2,2.94486e+06
chest2,excepted_endpoints,341
chest2,exceptions,12
chest2,hold_slack_ns,0.075178
chest2,inversion_lane_cycles,36684
chest2,max_delays_ns,7.14
chest2,multicycles,7
chest2,period_ns,7.14
chest2,power_mw,25.8523
chest2,setup_slack_ns,0.433044
chest2,synth_cells,49300
chest2,timed_endpoints,42035
chest2,wire_length_um,3.62947e+06
chest_eco1,bench_full_end_ns,400747
chest_eco1,bench_full_start_ns,73042
chest_eco1,bench_idle_end_ns,11945
chest_eco1,bench_idle_start_ns,4805
chest_eco1,bench_inversion_cycles,18342
chest_eco1,bench_lanes,2
chest_eco1,bench_training_end_ns,70450
chest_eco1,bench_training_start_ns,11945
chest_eco1,cell_area_um2,1.02909e+06
chest_eco1,core_area_um2,2.88002e+06
chest_eco1,die_area_um2,2.94486e+06
chest_eco1,excepted_endpoints,208
chest_eco1,exceptions,9
chest_eco1,hold_slack_ns,0.087517
chest_eco1,inversion_lane_cycles,36684
chest_eco1,max_delays_ns,7.14
chest_eco1,period_ns,7.14
chest_eco1,power_mw,26.5589
chest_eco1,setup_slack_ns,0.438305
chest_eco1,synth_cells,48136
chest_eco1,timed_endpoints,41428
chest_eco1,wire_length_um,3.73795e+06
chest_eco2,bench_full_end_ns,400747
chest_eco2,bench_full_start_ns,73042
chest_eco2,bench_idle_end_ns,11945
chest_eco2,bench_idle_start_ns,4805
chest_eco2,bench_inversion_cycles,18342
chest_eco2,bench_lanes,2
chest_eco2,bench_training_end_ns,70450
chest_eco2,bench_training_start_ns,11945
chest_eco2,cell_area_um2,1.03275e+06
chest_eco2,core_area_um2,2.88002e+06
chest_eco2,die_area_um2,2.94486e+06
chest_eco2,excepted_endpoints,372
chest_eco2,exceptions,13
chest_eco2,hold_slack_ns,0.087517
chest_eco2,inversion_lane_cycles,36684
chest_eco2,max_delays_ns,7.14
chest_eco2,multicycles,7
chest_eco2,period_ns,7.14
chest_eco2,power_mw,26.6153
chest_eco2,setup_slack_ns,0.43887
chest_eco2,synth_cells,48454
chest_eco2,timed_endpoints,41430
chest_eco2,wire_length_um,3.7603e+06
chest_eco3,bench_full_end_ns,400747
chest_eco3,bench_full_start_ns,73042
chest_eco3,bench_idle_end_ns,11945
chest_eco3,bench_idle_start_ns,4805
chest_eco3,bench_inversion_cycles,18342
chest_eco3,bench_lanes,2
chest_eco3,bench_training_end_ns,70450
chest_eco3,bench_training_start_ns,11945
chest_eco3,cell_area_um2,968008
chest_eco3,core_area_um2,2.88002e+06
chest_eco3,die_area_um2,2.94486e+06
chest_eco3,excepted_endpoints,372
chest_eco3,exceptions,13
chest_eco3,hold_slack_ns,0.084971
chest_eco3,inversion_lane_cycles,36684
chest_eco3,max_delays_ns,7.14
chest_eco3,multicycles,7
chest_eco3,period_ns,7.14
chest_eco3,power_mw,26.5875
chest_eco3,setup_slack_ns,0.436164
chest_eco3,synth_cells,48454
chest_eco3,timed_endpoints,41430
chest_eco3,wire_length_um,3.79101e+06
chest_eco4,bench_full_end_ns,400747
chest_eco4,bench_full_start_ns,73042
chest_eco4,bench_idle_end_ns,11945
chest_eco4,bench_idle_start_ns,4805
chest_eco4,bench_inversion_cycles,18342
chest_eco4,bench_lanes,2
chest_eco4,bench_training_end_ns,70450
chest_eco4,bench_training_start_ns,11945
chest_eco4,cell_area_um2,978207
chest_eco4,core_area_um2,2.88002e+06
chest_eco4,die_area_um2,2.94486e+06
chest_eco4,excepted_endpoints,372
chest_eco4,exceptions,13
chest_eco4,hold_slack_ns,0.084971
chest_eco4,inversion_lane_cycles,36684
chest_eco4,max_delays_ns,7.14
chest_eco4,multicycles,7
chest_eco4,period_ns,7.14
chest_eco4,power_mw,26.7674
chest_eco4,setup_slack_ns,0.437029
chest_eco4,synth_cells,48859
chest_eco4,timed_endpoints,41480
chest_eco4,wire_length_um,3.88023e+06
