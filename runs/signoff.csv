name,figure,value
slice,bench_latency_cycles,16
slice,bench_packets_per_kcycle,500
slice,bench_window_end_ns,7180
slice,bench_window_start_ns,2736
slice,cell_area_um2,4191.92
slice,core_area_um2,15642.3
slice,die_area_um2,16188
slice,excepted_endpoints,12
slice,exceptions,6
slice,hold_slack_ns,0.00426
slice,max_delays_ns,10.241
slice,period_ns,1.111
slice,power_mw,34.124
slice,setup_slack_ns,0.02087
slice,synth_cells,22206
slice,timed_endpoints,24454
slice,wire_length_um,190381
slice_eco1,bench_latency_cycles,16
slice_eco1,bench_packets_per_kcycle,500
slice_eco1,bench_window_end_ns,7180
slice_eco1,bench_window_start_ns,2736
slice_eco1,cell_area_um2,4193
slice_eco1,core_area_um2,15642.3
slice_eco1,die_area_um2,16188
slice_eco1,excepted_endpoints,12
slice_eco1,exceptions,6
slice_eco1,hold_slack_ns,0.004284
slice_eco1,max_delays_ns,10.241
slice_eco1,period_ns,1.111
slice_eco1,power_mw,34.1263
slice_eco1,setup_slack_ns,0.017504
slice_eco1,synth_cells,22211
slice_eco1,timed_endpoints,24454
slice_eco1,wire_length_um,192516
slice_eco2,bench_latency_cycles,16
slice_eco2,bench_packets_per_kcycle,500
slice_eco2,bench_window_end_ns,7180
slice_eco2,bench_window_start_ns,2736
slice_eco2,cell_area_um2,4208.52
slice_eco2,core_area_um2,15642.3
slice_eco2,die_area_um2,16188
slice_eco2,excepted_endpoints,12
slice_eco2,exceptions,6
slice_eco2,hold_slack_ns,0.004357
slice_eco2,max_delays_ns,10.241
slice_eco2,period_ns,1.111
slice_eco2,power_mw,34.1352
slice_eco2,setup_slack_ns,0.020852
slice_eco2,synth_cells,22200
slice_eco2,timed_endpoints,24454
slice_eco2,wire_length_um,195061
top,bench_latency_cycles,16
top,bench_packets_per_kcycle,500
top,bench_window_end_ns,7299
top,bench_window_start_ns,2855
top,cell_area_um2,2608.29
top,core_area_um2,175528
top,die_area_um2,177432
top,excepted_endpoints,170
top,exceptions,24
top,hold_slack_ns,0.007582
top,max_delays_ns,1.111
top,period_ns,10
top,power_mw,288.457
top,setup_slack_ns,0.030404
top,synth_cells,10254
top,timed_endpoints,11904
top,wire_length_um,382188
top_eco1,bench_latency_cycles,16
top_eco1,bench_packets_per_kcycle,500
top_eco1,bench_window_end_ns,7299
top_eco1,bench_window_start_ns,2855
top_eco1,cell_area_um2,2608.29
top_eco1,core_area_um2,175528
top_eco1,die_area_um2,177432
top_eco1,excepted_endpoints,170
top_eco1,exceptions,24
top_eco1,hold_slack_ns,0.007409
top_eco1,max_delays_ns,1.111
top_eco1,period_ns,10
top_eco1,power_mw,288.475
top_eco1,setup_slack_ns,0.030631
top_eco1,synth_cells,10254
top_eco1,timed_endpoints,11904
top_eco1,wire_length_um,382188
top_eco2,bench_latency_cycles,16
top_eco2,bench_packets_per_kcycle,500
top_eco2,bench_window_end_ns,7299
top_eco2,bench_window_start_ns,2855
top_eco2,cell_area_um2,2608.29
top_eco2,core_area_um2,175528
top_eco2,die_area_um2,177432
top_eco2,excepted_endpoints,170
top_eco2,exceptions,24
top_eco2,hold_slack_ns,0.007389
top_eco2,max_delays_ns,1.111
top_eco2,period_ns,10
top_eco2,power_mw,288.546
top_eco2,setup_slack_ns,0.02911
top_eco2,synth_cells,10254
top_eco2,timed_endpoints,11904
top_eco2,wire_length_um,382188
