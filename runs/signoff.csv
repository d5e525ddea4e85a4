name,figure,value
lrc_part,bench_cycles_per_load,2
lrc_part,bench_cycles_per_load_latency48,2
lrc_part,bench_return_latency_cycles,9
lrc_part,bench_steady_end_ns,550.5
lrc_part,bench_steady_start_ns,213.2
lrc_part,cell_area_um2,3500.12
lrc_part,core_area_um2,8386.88
lrc_part,die_area_um2,8669.62
lrc_part,excepted_endpoints,0
lrc_part,exceptions,2
lrc_part,hold_slack_ns,0.008461
lrc_part,period_ns,0.937
lrc_part,power_mw,61.7814
lrc_part,setup_slack_ns,0.040779
lrc_part,synth_cells,18575
lrc_part,timed_endpoints,20218
lrc_part,wire_length_um,209656
lrc_top,bench_cycles_per_load,2
lrc_top,bench_cycles_per_load_latency48,2
lrc_top,bench_return_latency_cycles,9
lrc_top,bench_steady_end_ns,550.5
lrc_top,bench_steady_start_ns,213.2
lrc_top,cell_area_um2,6351.4
lrc_top,core_area_um2,55075.8
lrc_top,die_area_um2,55927
lrc_top,excepted_endpoints,56
lrc_top,exceptions,14
lrc_top,hold_slack_ns,0.012911
lrc_top,max_delays_ns,0.937
lrc_top,period_ns,0.937
lrc_top,power_mw,308.632
lrc_top,setup_slack_ns,0.074258
lrc_top,synth_cells,34322
lrc_top,timed_endpoints,41514
lrc_top,wire_length_um,710400
lrc_top_b,bench_cycles_per_load,2
lrc_top_b,bench_cycles_per_load_latency48,2
lrc_top_b,bench_return_latency_cycles,9
lrc_top_b,bench_steady_end_ns,550.5
lrc_top_b,bench_steady_start_ns,213.2
lrc_top_b,cell_area_um2,6361.79
lrc_top_b,changed_cells_pct,0.287994
lrc_top_b,core_area_um2,55075.8
lrc_top_b,die_area_um2,55927
lrc_top_b,excepted_endpoints,56
lrc_top_b,exceptions,14
lrc_top_b,hold_slack_ns,0.012918
lrc_top_b,max_delays_ns,0.937
lrc_top_b,period_ns,0.937
lrc_top_b,power_mw,308.789
lrc_top_b,setup_slack_ns,0.044323
lrc_top_b,synth_cells,34322
lrc_top_b,timed_endpoints,41514
lrc_top_b,wire_length_um,737510
