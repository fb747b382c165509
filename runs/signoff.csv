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
