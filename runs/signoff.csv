name,figure,value
plover_lane,bench_cycles,11347
plover_lane,bench_line_gbps,18
plover_lane,bench_lock_ui,65.3
plover_lane,bench_trigger_latency_cycles,29.1
plover_lane,cell_area_um2,6239.89
plover_lane,core_area_um2,9258.88
plover_lane,die_area_um2,9704.45
plover_lane,excepted_endpoints,272
plover_lane,exceptions,22
plover_lane,hold_slack_ns,-0.003167
plover_lane,max_delays_ns,1
plover_lane,period_ns,0.711
plover_lane,power_mw,26.4462
plover_lane,setup_slack_ns,0.001771
plover_lane,synth_cells,36306
plover_lane,timed_endpoints,34304
plover_lane,wire_length_um,171851
plover_top,bench_cycles,11347
plover_top,bench_line_gbps,18
plover_top,bench_lock_ui,65.3
plover_top,bench_trigger_latency_cycles,29.1
plover_top,cell_area_um2,8059.11
plover_top,core_area_um2,55666.8
plover_top,die_area_um2,56710.7
plover_top,excepted_endpoints,460
plover_top,exceptions,16
plover_top,hold_slack_ns,0.007266
plover_top,max_delays_ns,0.5
plover_top,period_ns,0.711
plover_top,power_mw,56.1515
plover_top,setup_slack_ns,-0.004236
plover_top,synth_cells,43195
plover_top,timed_endpoints,42470
plover_top,wire_length_um,377598
