name,figure,value
dse_lane,bench_masked_new_symbols_per_cycle,3.75
dse_lane,bench_new_symbols_per_cycle,3.75
dse_lane,bench_power_from_ns,33961.1
dse_lane,bench_power_to_ns,51029.1
dse_lane,cell_area_um2,513383
dse_lane,core_area_um2,2.31735e+06
dse_lane,die_area_um2,2.34136e+06
dse_lane,excepted_endpoints,0
dse_lane,exceptions,2
dse_lane,hold_slack_ns,0.117976
dse_lane,period_ns,8.333
dse_lane,power_mw,34.3479
dse_lane,setup_slack_ns,0.939537
dse_lane,synth_cells,17544
dse_lane,timed_endpoints,29322
dse_lane,wire_length_um,2.19241e+06
dse_top,bench_masked_new_symbols_per_cycle,3.75
dse_top,bench_new_symbols_per_cycle,3.75
dse_top,bench_power_from_ns,33961.1
dse_top,bench_power_to_ns,51029.1
dse_top,cell_area_um2,308020
dse_top,core_area_um2,545735
dse_top,die_area_um2,1.00851e+07
dse_top,excepted_endpoints,5036
dse_top,exceptions,14
dse_top,hold_slack_ns,0.145592
dse_top,max_delays_ns,83.333
dse_top,period_ns,8.333
dse_top,power_mw,162.652
dse_top,setup_slack_ns,0.675904
dse_top,synth_cells,8927
dse_top,timed_endpoints,16946
dse_top,wire_length_um,2.51846e+06
