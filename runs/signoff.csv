name,figure,value
dse_lane,bench_masked_new_symbols_per_cycle,3.75
dse_lane,bench_new_symbols_per_cycle,3.75
dse_lane,bench_power_from_ns,31732.5
dse_lane,bench_power_to_ns,47092.5
dse_lane,cell_area_um2,513424
dse_lane,core_area_um2,2.31735e+06
dse_lane,die_area_um2,2.34136e+06
dse_lane,excepted_endpoints,0
dse_lane,exceptions,2
dse_lane,hold_slack_ns,0.132368
dse_lane,period_ns,7.5
dse_lane,power_mw,33.3959
dse_lane,setup_slack_ns,0.352651
dse_lane,synth_cells,16412
dse_lane,timed_endpoints,29350
dse_lane,wire_length_um,2.09431e+06
dse_top,bench_masked_new_symbols_per_cycle,3.75
dse_top,bench_new_symbols_per_cycle,3.75
dse_top,bench_power_from_ns,31732.5
dse_top,bench_power_to_ns,47092.5
dse_top,cell_area_um2,300091
dse_top,core_area_um2,545735
dse_top,die_area_um2,1.00851e+07
dse_top,excepted_endpoints,5074
dse_top,exceptions,14
dse_top,hold_slack_ns,0.150754
dse_top,max_delays_ns,82.5
dse_top,period_ns,7.5
dse_top,power_mw,153.725
dse_top,setup_slack_ns,0.418829
dse_top,synth_cells,5980
dse_top,timed_endpoints,17396
dse_top,wire_length_um,2.11177e+06
