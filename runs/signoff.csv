name,figure,value
cfr_lane,bench_frame_cycles,320
cfr_lane,cell_area_um2,3951.89
cfr_lane,core_area_um2,7659.97
cfr_lane,die_area_um2,8442.86
cfr_lane,excepted_endpoints,4
cfr_lane,exceptions,3
cfr_lane,hold_slack_ns,0.014416
cfr_lane,period_ns,0.83333
cfr_lane,power_mw,25.4857
cfr_lane,setup_slack_ns,0.02198
cfr_lane,synth_cells,24455
cfr_lane,timed_endpoints,13974
cfr_lane,wire_length_um,128415
cfr_top,bench_frame_cycles,320
cfr_top,cell_area_um2,8481.62
cfr_top,core_area_um2,26749.4
cfr_top,die_area_um2,112291
cfr_top,excepted_endpoints,636
cfr_top,exceptions,50
cfr_top,hold_slack_ns,0.010038
cfr_top,max_delays_ns,9.5
cfr_top,period_ns,0.83333
cfr_top,power_mw,249.031
cfr_top,setup_slack_ns,0.019668
cfr_top,synth_cells,45551
cfr_top,timed_endpoints,46222
cfr_top,wire_length_um,506708
