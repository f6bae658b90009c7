name,figure,value
dse_lane,bench_new_symbols_per_cycle,3.75
dse_lane,cell_area_um2,503846
dse_lane,core_area_um2,2.31735e+06
dse_lane,die_area_um2,2.34136e+06
dse_lane,excepted_endpoints,0
dse_lane,exceptions,2
dse_lane,hold_slack_ns,0.104338
dse_lane,period_ns,8.333
dse_lane,power_mw,20.7711
dse_lane,setup_slack_ns,0.077191
dse_lane,synth_cells,17544
dse_lane,timed_endpoints,29258
dse_lane,wire_length_um,2.18165e+06
dse_top,bench_new_symbols_per_cycle,3.75
dse_top,cell_area_um2,277545
dse_top,core_area_um2,545735
dse_top,die_area_um2,1.00851e+07
dse_top,excepted_endpoints,5028
dse_top,exceptions,14
dse_top,hold_slack_ns,0.034556
dse_top,max_delays_ns,83.333
dse_top,period_ns,8.333
dse_top,power_mw,105.415
dse_top,setup_slack_ns,1.61369
dse_top,synth_cells,8898
dse_top,timed_endpoints,16842
dse_top,wire_length_um,2.1504e+06
