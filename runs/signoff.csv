name,figure,value
brc_band,bench_lo_to_output_cycles,17
brc_band,bench_loop_cycles,11
brc_band,bench_tone_latency_cycles,29
brc_band,cell_area_um2,3525.85
brc_band,core_area_um2,5944.91
brc_band,die_area_um2,5944.91
brc_band,excepted_endpoints,232
brc_band,exceptions,19
brc_band,hold_slack_ns,0.003892
brc_band,max_delays_ns,1.00889
brc_band,period_ns,0.888888
brc_band,power_mw,6.9673
brc_band,setup_slack_ns,0.002419
brc_band,synth_cells,19269
brc_band,timed_endpoints,19632
brc_band,wire_length_um,86166
brc_band_eco,bench_lo_to_output_cycles,17
brc_band_eco,bench_loop_cycles,11
brc_band_eco,bench_tone_latency_cycles,29
brc_band_eco,cell_area_um2,3504.89
brc_band_eco,core_area_um2,6073.68
brc_band_eco,die_area_um2,6073.68
brc_band_eco,excepted_endpoints,232
brc_band_eco,exceptions,19
brc_band_eco,hold_slack_ns,0.003954
brc_band_eco,max_delays_ns,1.00889
brc_band_eco,period_ns,0.888888
brc_band_eco,power_mw,6.90589
brc_band_eco,setup_slack_ns,0.005676
brc_band_eco,synth_cells,19200
brc_band_eco,timed_endpoints,19630
brc_band_eco,wire_length_um,84453.8
brc_top,bench_align_restarts,10
brc_top,bench_exact_windows,724
brc_top,bench_lane_restart_to_output_cycles,241
brc_top,bench_lane_restarts,9
brc_top,bench_marker_to_output_cycles,92
brc_top,bench_restart_to_output_cycles,234
brc_top,bench_samples_per_cycle,8
brc_top,cell_area_um2,4657.95
brc_top,core_area_um2,61618.6
brc_top,die_area_um2,62274.1
brc_top,excepted_endpoints,306
brc_top,exceptions,25
brc_top,hold_slack_ns,0.000747
brc_top,max_delays_ns,1.80889
brc_top,period_ns,0.888888
brc_top,power_mw,115.913
brc_top,setup_slack_ns,0.011488
brc_top,synth_cells,22090
brc_top,timed_endpoints,21265
brc_top,wire_length_um,290293
brc_top_eco,bench_align_restarts,10
brc_top_eco,bench_exact_windows,724
brc_top_eco,bench_lane_restart_to_output_cycles,241
brc_top_eco,bench_lane_restarts,9
brc_top_eco,bench_marker_to_output_cycles,92
brc_top_eco,bench_restart_to_output_cycles,234
brc_top_eco,bench_samples_per_cycle,8
brc_top_eco,cell_area_um2,4611.6
brc_top_eco,core_area_um2,62495.7
brc_top_eco,die_area_um2,63160.6
brc_top_eco,excepted_endpoints,306
brc_top_eco,exceptions,25
brc_top_eco,hold_slack_ns,0.002288
brc_top_eco,max_delays_ns,1.80889
brc_top_eco,period_ns,0.888888
brc_top_eco,power_mw,114.977
brc_top_eco,setup_slack_ns,0.011377
brc_top_eco,synth_cells,22013
brc_top_eco,timed_endpoints,21267
brc_top_eco,wire_length_um,294457
brc_top_eco-base,bench_align_restarts,10
brc_top_eco-base,bench_exact_windows,724
brc_top_eco-base,bench_lane_restart_to_output_cycles,241
brc_top_eco-base,bench_lane_restarts,9
brc_top_eco-base,bench_marker_to_output_cycles,92
brc_top_eco-base,bench_restart_to_output_cycles,234
brc_top_eco-base,bench_samples_per_cycle,8
brc_top_eco-base,cell_area_um2,4611.6
brc_top_eco-base,core_area_um2,62495.7
brc_top_eco-base,die_area_um2,63160.6
brc_top_eco-base,excepted_endpoints,306
brc_top_eco-base,exceptions,25
brc_top_eco-base,hold_slack_ns,0.002288
brc_top_eco-base,max_delays_ns,1.80889
brc_top_eco-base,period_ns,0.888888
brc_top_eco-base,power_mw,114.977
brc_top_eco-base,setup_slack_ns,0.011377
brc_top_eco-base,synth_cells,22013
brc_top_eco-base,timed_endpoints,21267
brc_top_eco-base,wire_length_um,294457
