name,figure,value
lane,bench_lane_edge_row_cycles,965
lane,bench_lane_row_cycles,3836
lane,cell_area_um2,5843.49
lane,core_area_um2,17176.9
lane,die_area_um2,18440.3
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.003842
lane,period_ns,1
lane,power_mw,42.0958
lane,setup_slack_ns,0.012734
lane,synth_cells,35789
lane,timed_endpoints,27776
lane,wire_length_um,201710
