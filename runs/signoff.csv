name,figure,value
lane,bench_lane_edge_row_cycles,965
lane,bench_lane_row_cycles,3836
lane,cell_area_um2,5819.55
lane,core_area_um2,17266.8
lane,die_area_um2,18477.8
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.00516
lane,period_ns,1
lane,power_mw,42.349
lane,setup_slack_ns,0.026041
lane,synth_cells,35816
lane,timed_endpoints,27740
lane,wire_length_um,210893
lane-eco,bench_lane_edge_row_cycles,965
lane-eco,bench_lane_row_cycles,3836
lane-eco,cell_area_um2,5876.98
lane-eco,core_area_um2,17266.8
lane-eco,die_area_um2,18477.8
lane-eco,excepted_endpoints,0
lane-eco,exceptions,4
lane-eco,hold_slack_ns,0.009215
lane-eco,period_ns,1
lane-eco,power_mw,42.3874
lane-eco,setup_slack_ns,0.015173
lane-eco,synth_cells,35967
lane-eco,timed_endpoints,27752
lane-eco,wire_length_um,215208
top,bench_gpix_per_s,2.0021
top,cell_area_um2,3251.84
top,core_area_um2,168095
top,die_area_um2,168924
top,excepted_endpoints,438
top,exceptions,15
top,hold_slack_ns,0.001461
top,max_delays_ns,6
top,period_ns,1
top,power_mw,351.692
top,setup_slack_ns,0.003959
top,synth_cells,20297
top,timed_endpoints,17522
top,wire_length_um,255600
top-eco,bench_gpix_per_s,2.0021
top-eco,cell_area_um2,3251.84
top-eco,core_area_um2,168095
top-eco,die_area_um2,168924
top-eco,excepted_endpoints,438
top-eco,exceptions,15
top-eco,hold_slack_ns,0.001461
top-eco,max_delays_ns,6
top-eco,period_ns,1
top-eco,power_mw,351.77
top-eco,setup_slack_ns,0.003959
top-eco,synth_cells,20297
top-eco,timed_endpoints,17522
top-eco,wire_length_um,255600
