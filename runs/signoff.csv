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
