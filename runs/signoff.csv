name,figure,value
cfr_lane,bench_frame_cycles,320
cfr_lane,cell_area_um2,3899.45
cfr_lane,core_area_um2,7659.97
cfr_lane,die_area_um2,8442.86
cfr_lane,excepted_endpoints,4
cfr_lane,exceptions,3
cfr_lane,hold_slack_ns,0.012992
cfr_lane,period_ns,0.90909
cfr_lane,power_mw,23.8992
cfr_lane,setup_slack_ns,0.025994
cfr_lane,synth_cells,24308
cfr_lane,timed_endpoints,13974
cfr_lane,wire_length_um,128432
cfr_top,bench_frame_cycles,320
cfr_top,cell_area_um2,8410.04
cfr_top,core_area_um2,26749.4
cfr_top,die_area_um2,112291
cfr_top,excepted_endpoints,630
cfr_top,exceptions,44
cfr_top,hold_slack_ns,0.010066
cfr_top,max_delays_ns,4.90909
cfr_top,period_ns,0.90909
cfr_top,power_mw,232.736
cfr_top,setup_slack_ns,0.026017
cfr_top,synth_cells,44849
cfr_top,timed_endpoints,46222
cfr_top,wire_length_um,512991
