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
cfr_lane_parity,bench_frame_cycles,320
cfr_lane_parity,cell_area_um2,4043.08
cfr_lane_parity,core_area_um2,7856.29
cfr_lane_parity,die_area_um2,8648.97
cfr_lane_parity,excepted_endpoints,4
cfr_lane_parity,exceptions,3
cfr_lane_parity,hold_slack_ns,0.012809
cfr_lane_parity,period_ns,0.83333
cfr_lane_parity,power_mw,25.5637
cfr_lane_parity,setup_slack_ns,0.028989
cfr_lane_parity,synth_cells,25073
cfr_lane_parity,timed_endpoints,14032
cfr_lane_parity,wire_length_um,126480
cfr_top,bench_frame_cycles,320
cfr_top,cell_area_um2,8481.62
cfr_top,core_area_um2,26749.4
cfr_top,die_area_um2,112291
cfr_top,excepted_endpoints,636
cfr_top,exceptions,50
cfr_top,hold_slack_ns,0.010038
cfr_top,max_delays_ns,10.5
cfr_top,period_ns,0.83333
cfr_top,power_mw,249.031
cfr_top,setup_slack_ns,0.019668
cfr_top,synth_cells,45551
cfr_top,timed_endpoints,46222
cfr_top,wire_length_um,506708
cfr_top_parity,bench_frame_cycles,320
cfr_top_parity,cell_area_um2,8580.37
cfr_top_parity,core_area_um2,27271
cfr_top_parity,die_area_um2,114736
cfr_top_parity,excepted_endpoints,764
cfr_top_parity,exceptions,58
cfr_top_parity,hold_slack_ns,0.009256
cfr_top_parity,max_delays_ns,10.5
cfr_top_parity,period_ns,0.83333
cfr_top_parity,power_mw,249.568
cfr_top_parity,setup_slack_ns,0.033631
cfr_top_parity,synth_cells,45987
cfr_top_parity,timed_endpoints,46738
cfr_top_parity,wire_length_um,522038
