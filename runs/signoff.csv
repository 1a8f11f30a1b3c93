name,figure,value
cdr_lane,bench_lane_rate_gbd,53.156
cdr_lane,bench_loop_latency_cycles,12
cdr_lane,bench_quad_symbols_per_cycle,192
cdr_lane,bench_sustained_end_ns,7981
cdr_lane,bench_sustained_start_ns,3126
cdr_lane,bench_symbols_per_cycle,48
cdr_lane,bench_symbols_per_update,384
cdr_lane,bench_update_interval_cycles,8
cdr_lane,bench_windows_checked,2686
cdr_lane,cell_area_um2,6175.5
cdr_lane,core_area_um2,11925.3
cdr_lane,die_area_um2,12431.5
cdr_lane,excepted_endpoints,8
cdr_lane,exceptions,5
cdr_lane,hold_slack_ns,0.014227
cdr_lane,max_delays_ns,0.9
cdr_lane,period_ns,0.903
cdr_lane,power_mw,9.09557
cdr_lane,setup_slack_ns,0.022432
cdr_lane,synth_cells,44035
cdr_lane,timed_endpoints,19484
cdr_lane,wire_length_um,180490
cdr_quad,bench_lane_rate_gbd,53.156
cdr_quad,bench_loop_latency_cycles,12
cdr_quad,bench_quad_symbols_per_cycle,192
cdr_quad,bench_sustained_end_ns,7981
cdr_quad,bench_sustained_start_ns,3126
cdr_quad,bench_symbols_per_cycle,48
cdr_quad,bench_symbols_per_update,384
cdr_quad,bench_update_interval_cycles,8
cdr_quad,bench_windows_checked,2686
cdr_quad,cell_area_um2,2535.84
cdr_quad,core_area_um2,100467
cdr_quad,die_area_um2,102288
cdr_quad,excepted_endpoints,745
cdr_quad,exceptions,10
cdr_quad,hold_slack_ns,0.004361
cdr_quad,max_delays_ns,0.9
cdr_quad,period_ns,0.903
cdr_quad,power_mw,116.846
cdr_quad,setup_slack_ns,0.03508
cdr_quad,synth_cells,9571
cdr_quad,timed_endpoints,18944
cdr_quad,wire_length_um,673158
