name,figure,value
mussel_hpt,bench_accepted_per_kcycle,1000
mussel_hpt,bench_bist_cycles,29827
mussel_hpt,bench_compared_per_kcycle,1000
mussel_hpt,bench_hit_latency_cycles,8
mussel_hpt,bench_prefetch_window_end_ns,21337
mussel_hpt,bench_prefetch_window_start_ns,13337
mussel_hpt,cell_area_um2,11285.1
mussel_hpt,core_area_um2,35548.7
mussel_hpt,die_area_um2,37241.6
mussel_hpt,excepted_endpoints,3357
mussel_hpt,exceptions,22
mussel_hpt,hold_slack_ns,0.002311
mussel_hpt,max_delays_ns,1
mussel_hpt,period_ns,1
mussel_hpt,power_mw,91.6577
mussel_hpt,setup_slack_ns,0.006931
mussel_hpt,synth_cells,57014
mussel_hpt,timed_endpoints,111080
mussel_hpt,wire_length_um,721941
mussel_hpt_eco,bench_accepted_per_kcycle,1000
mussel_hpt_eco,bench_bist_cycles,29827
mussel_hpt_eco,bench_compared_per_kcycle,1000
mussel_hpt_eco,bench_hit_latency_cycles,8
mussel_hpt_eco,bench_prefetch_window_end_ns,21337
mussel_hpt_eco,bench_prefetch_window_start_ns,13337
mussel_hpt_eco,cell_area_um2,11319.3
mussel_hpt_eco,core_area_um2,35548.7
mussel_hpt_eco,die_area_um2,37241.6
mussel_hpt_eco,excepted_endpoints,3373
mussel_hpt_eco,exceptions,22
mussel_hpt_eco,hold_slack_ns,0.001423
mussel_hpt_eco,max_delays_ns,1
mussel_hpt_eco,period_ns,1
mussel_hpt_eco,power_mw,91.7099
mussel_hpt_eco,setup_slack_ns,0.011111
mussel_hpt_eco,synth_cells,57147
mussel_hpt_eco,timed_endpoints,111304
mussel_hpt_eco,wire_length_um,724122
