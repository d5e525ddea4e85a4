name,figure,value
lrc_part,bench_cycles_per_load,2
lrc_part,bench_cycles_per_load_latency48,2
lrc_part,bench_return_latency_cycles,9
lrc_part,bench_steady_end_ns,550.5
lrc_part,bench_steady_start_ns,213.2
lrc_part,cell_area_um2,3560
lrc_part,core_area_um2,8386.88
lrc_part,die_area_um2,8669.62
lrc_part,excepted_endpoints,0
lrc_part,exceptions,2
lrc_part,hold_slack_ns,0.007941
lrc_part,period_ns,0.937
lrc_part,power_mw,67.9658
lrc_part,setup_slack_ns,0.040706
lrc_part,synth_cells,18575
lrc_part,timed_endpoints,20218
lrc_part,wire_length_um,196118
lrc_top,bench_cycles_per_load,2
lrc_top,bench_cycles_per_load_latency48,2
lrc_top,bench_return_latency_cycles,9
lrc_top,bench_steady_end_ns,550.5
lrc_top,bench_steady_start_ns,213.2
lrc_top,cell_area_um2,6707.44
lrc_top,core_area_um2,55075.8
lrc_top,die_area_um2,55927
lrc_top,excepted_endpoints,56
lrc_top,exceptions,14
lrc_top,hold_slack_ns,0.012868
lrc_top,max_delays_ns,0.937
lrc_top,period_ns,0.937
lrc_top,power_mw,346.355
lrc_top,setup_slack_ns,0.045222
lrc_top,synth_cells,33997
lrc_top,timed_endpoints,41538
lrc_top,wire_length_um,704929
