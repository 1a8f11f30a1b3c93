name,figure,value
cdr_lane,bench_loop_latency_cycles,12
cdr_lane,bench_update_interval_cycles,8
cdr_lane,cell_area_um2,6275.73
cdr_lane,core_area_um2,11925.3
cdr_lane,die_area_um2,12431.5
cdr_lane,excepted_endpoints,8
cdr_lane,exceptions,5
cdr_lane,hold_slack_ns,0.010987
cdr_lane,max_delays_ns,0.9
cdr_lane,period_ns,0.903
cdr_lane,power_mw,7.23475
cdr_lane,setup_slack_ns,0.023457
cdr_lane,synth_cells,44049
cdr_lane,timed_endpoints,19504
cdr_lane,wire_length_um,183751
cdr_quad,bench_loop_latency_cycles,12
cdr_quad,bench_update_interval_cycles,8
cdr_quad,cell_area_um2,2871.08
cdr_quad,core_area_um2,100467
cdr_quad,die_area_um2,102288
cdr_quad,excepted_endpoints,1056
cdr_quad,exceptions,16
cdr_quad,hold_slack_ns,-0.131466
cdr_quad,max_delays_ns,0.9
cdr_quad,multicycles,3
cdr_quad,period_ns,0.903
cdr_quad,power_mw,113.853
cdr_quad,setup_slack_ns,-0.178399
cdr_quad,synth_cells,9562
cdr_quad,timed_endpoints,18959
cdr_quad,wire_length_um,742875
