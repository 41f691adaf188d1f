name,figure,value
pwc,bench_hit_latency_cycles,7
pwc,bench_one_bank_longest_cycles,433
pwc,bench_random_walks,1086
pwc,bench_random_window_cycles,2000
pwc,bench_snoops,2000
pwc,bench_walkers,16
pwc,bench_walks,1144
pwc,bench_window_cycles,2000
pwc,bench_window_end_ns,4966
pwc,bench_window_start_ns,3298
pwc,cell_area_um2,22681.7
pwc,core_area_um2,102843
pwc,die_area_um2,107131
pwc,excepted_endpoints,295
pwc,exceptions,19
pwc,hold_slack_ns,0.001913
pwc,max_delays_ns,5.831
pwc,period_ns,0.833
pwc,power_mw,98.3744
pwc,setup_slack_ns,0.002718
pwc,snoop_rate_pct,100
pwc,synth_cells,93999
pwc,timed_endpoints,153462
pwc,walk_rate_pct,114.4
pwc,wire_length_um,2.08448e+06
pwc_b0,bench_hit_latency_cycles,7
pwc_b0,bench_one_bank_longest_cycles,433
pwc_b0,bench_random_walks,1086
pwc_b0,bench_random_window_cycles,2000
pwc_b0,bench_snoops,2000
pwc_b0,bench_walkers,16
pwc_b0,bench_walks,1144
pwc_b0,bench_window_cycles,2000
pwc_b0,bench_window_end_ns,4966
pwc_b0,bench_window_start_ns,3298
pwc_b0,cell_area_um2,22856
pwc_b0,core_area_um2,102843
pwc_b0,die_area_um2,107131
pwc_b0,excepted_endpoints,295
pwc_b0,exceptions,19
pwc_b0,hold_slack_ns,0.003678
pwc_b0,max_delays_ns,5.831
pwc_b0,period_ns,0.833
pwc_b0,power_mw,98.5082
pwc_b0,setup_slack_ns,0.002848
pwc_b0,snoop_rate_pct,100
pwc_b0,synth_cells,93999
pwc_b0,timed_endpoints,153462
pwc_b0,walk_rate_pct,114.4
pwc_b0,wire_length_um,2.08443e+06
