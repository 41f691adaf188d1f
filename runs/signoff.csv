name,figure,value
pwc,bench_hit_latency_cycles,7
pwc,bench_one_bank_longest_cycles,433
pwc,bench_random_walks,1086
pwc,bench_random_window_cycles,2000
pwc,bench_snoops,2000
pwc,bench_walkers,16
pwc,bench_walks,1144
pwc,bench_window_cycles,2000
pwc,bench_window_end_ns,4988
pwc,bench_window_start_ns,3320
pwc,cell_area_um2,22315.4
pwc,core_area_um2,102843
pwc,die_area_um2,107131
pwc,excepted_endpoints,298
pwc,exceptions,19
pwc,hold_slack_ns,0.004135
pwc,max_delays_ns,5.831
pwc,period_ns,0.833
pwc,power_mw,196.363
pwc,setup_slack_ns,0.008036
pwc,snoop_rate_pct,100
pwc,synth_cells,92675
pwc,timed_endpoints,151590
pwc,walk_rate_pct,114.4
pwc,wire_length_um,2.06241e+06
