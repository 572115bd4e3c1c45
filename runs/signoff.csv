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
cfr_top-eco2,bench_frame_cycles,320
cfr_top-eco2,cell_area_um2,8410.04
cfr_top-eco2,core_area_um2,26749.4
cfr_top-eco2,die_area_um2,112291
cfr_top-eco2,excepted_endpoints,630
cfr_top-eco2,exceptions,44
cfr_top-eco2,hold_slack_ns,0.010066
cfr_top-eco2,max_delays_ns,4.90909
cfr_top-eco2,period_ns,0.90909
cfr_top-eco2,power_mw,232.601
cfr_top-eco2,setup_slack_ns,0.026253
cfr_top-eco2,synth_cells,44415
cfr_top-eco2,timed_endpoints,46222
cfr_top-eco2,wire_length_um,514287
cfr_top-eco3,bench_frame_cycles,320
cfr_top-eco3,cell_area_um2,8410.04
cfr_top-eco3,core_area_um2,26749.4
cfr_top-eco3,die_area_um2,112291
cfr_top-eco3,excepted_endpoints,636
cfr_top-eco3,exceptions,50
cfr_top-eco3,hold_slack_ns,0.010066
cfr_top-eco3,max_delays_ns,9.72727
cfr_top-eco3,period_ns,0.90909
cfr_top-eco3,power_mw,232.602
cfr_top-eco3,setup_slack_ns,0.026253
cfr_top-eco3,synth_cells,45305
cfr_top-eco3,timed_endpoints,46222
cfr_top-eco3,wire_length_um,514487
