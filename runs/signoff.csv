name,figure,value
cfr_lane,bench_frame_cycles,320
cfr_lane,cell_area_um2,3849.91
cfr_lane,core_area_um2,7659.97
cfr_lane,die_area_um2,8442.86
cfr_lane,excepted_endpoints,4
cfr_lane,exceptions,3
cfr_lane,hold_slack_ns,0.010626
cfr_lane,period_ns,0.90909
cfr_lane,power_mw,28.9456
cfr_lane,setup_slack_ns,0.019635
cfr_lane,synth_cells,24205
cfr_lane,timed_endpoints,14118
cfr_lane,wire_length_um,124177
cfr_top,bench_frame_cycles,320
cfr_top,cell_area_um2,9331.55
cfr_top,core_area_um2,26749.4
cfr_top,die_area_um2,112291
cfr_top,excepted_endpoints,630
cfr_top,exceptions,44
cfr_top,hold_slack_ns,0.008742
cfr_top,max_delays_ns,4.90909
cfr_top,period_ns,0.90909
cfr_top,power_mw,275.455
cfr_top,setup_slack_ns,0.044931
cfr_top,synth_cells,45579
cfr_top,timed_endpoints,46222
cfr_top,wire_length_um,501550
cfr_top-eco1,bench_frame_cycles,320
cfr_top-eco1,cell_area_um2,9339.01
cfr_top-eco1,core_area_um2,26749.4
cfr_top-eco1,die_area_um2,112291
cfr_top-eco1,excepted_endpoints,630
cfr_top-eco1,exceptions,44
cfr_top-eco1,hold_slack_ns,0.008742
cfr_top-eco1,max_delays_ns,4.90909
cfr_top-eco1,period_ns,0.90909
cfr_top-eco1,power_mw,275.489
cfr_top-eco1,setup_slack_ns,0.044931
cfr_top-eco1,synth_cells,45078
cfr_top-eco1,timed_endpoints,46222
cfr_top-eco1,wire_length_um,502227
