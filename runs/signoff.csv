name,figure,value
brc_band,bench_lo_to_output_cycles,17
brc_band,bench_loop_cycles,11
brc_band,bench_tone_latency_cycles,29
brc_band,cell_area_um2,3739.03
brc_band,core_area_um2,6073.68
brc_band,die_area_um2,6073.68
brc_band,excepted_endpoints,232
brc_band,exceptions,19
brc_band,hold_slack_ns,0.003598
brc_band,max_delays_ns,1.00889
brc_band,period_ns,0.888888
brc_band,power_mw,9.83511
brc_band,setup_slack_ns,0.004157
brc_band,synth_cells,19418
brc_band,timed_endpoints,20050
brc_band,wire_length_um,78717.5
