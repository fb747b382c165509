name,figure,value
plover_lane,bench_cycles,11348
plover_lane,bench_line_gbps,18
plover_lane,bench_lock_ui,62.3
plover_lane,bench_trigger_latency_cycles,29.1
plover_lane,cell_area_um2,6242.34
plover_lane,core_area_um2,9258.88
plover_lane,die_area_um2,9704.45
plover_lane,excepted_endpoints,272
plover_lane,exceptions,22
plover_lane,hold_slack_ns,0.005226
plover_lane,max_delays_ns,1
plover_lane,period_ns,0.711
plover_lane,power_mw,5.43761
plover_lane,setup_slack_ns,0.00883
plover_lane,synth_cells,36361
plover_lane,timed_endpoints,34394
plover_lane,wire_length_um,168601
plover_top,bench_cycles,11348
plover_top,bench_line_gbps,18
plover_top,bench_lock_ui,62.3
plover_top,bench_trigger_latency_cycles,29.1
plover_top,cell_area_um2,8151.79
plover_top,core_area_um2,55868.7
plover_top,die_area_um2,56914.1
plover_top,excepted_endpoints,460
plover_top,exceptions,16
plover_top,hold_slack_ns,0.004052
plover_top,max_delays_ns,0.5
plover_top,own_power_mw,16.0924
plover_top,period_ns,0.711
plover_top,power_mw,67.1753
plover_top,setup_slack_ns,0.023753
plover_top,synth_cells,38722
plover_top,timed_endpoints,44500
plover_top,wire_length_um,319206
plover_top_eco,bench_cycles,11348
plover_top_eco,bench_line_gbps,18
plover_top_eco,bench_lock_ui,62.3
plover_top_eco,bench_trigger_latency_cycles,29.1
plover_top_eco,cell_area_um2,8172.73
plover_top_eco,core_area_um2,55868.7
plover_top_eco,die_area_um2,56914.1
plover_top_eco,excepted_endpoints,460
plover_top_eco,exceptions,16
plover_top_eco,hold_slack_ns,0.00121
plover_top_eco,max_delays_ns,0.5
plover_top_eco,period_ns,0.711
plover_top_eco,power_mw,161.626
plover_top_eco,setup_slack_ns,0.00605
plover_top_eco,synth_cells,43005
plover_top_eco,timed_endpoints,42886
plover_top_eco,wire_length_um,396892
plover_top_eco2,bench_cycles,11348
plover_top_eco2,bench_line_gbps,18
plover_top_eco2,bench_lock_ui,62.3
plover_top_eco2,bench_trigger_latency_cycles,29.1
plover_top_eco2,cell_area_um2,8202.2
plover_top_eco2,core_area_um2,55868.7
plover_top_eco2,die_area_um2,56914.1
plover_top_eco2,excepted_endpoints,460
plover_top_eco2,exceptions,16
plover_top_eco2,hold_slack_ns,0.001918
plover_top_eco2,max_delays_ns,0.5
plover_top_eco2,period_ns,0.711
plover_top_eco2,power_mw,161.669
plover_top_eco2,setup_slack_ns,0.002889
plover_top_eco2,synth_cells,42974
plover_top_eco2,timed_endpoints,42886
plover_top_eco2,wire_length_um,400952
