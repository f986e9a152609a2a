name,figure,value
ccc,bench_busy_entries_events_per_kcycle,1000
ccc,bench_cycles,65614
ccc,bench_fill_overhead_cycles,2
ccc,bench_hit_events_per_kcycle,1000
ccc,bench_hit_latency_cycles,8
ccc,bench_miss_phase_events_per_kcycle,1000
ccc,bench_one_bank_events_per_kcycle,533
ccc,bench_power_events_per_kcycle,1000
ccc,bench_power_fetches,409
ccc,bench_power_fills,410
ccc,bench_power_from_ns,21985
ccc,bench_power_to_ns,65649
ccc,cell_area_um2,11813.5
ccc,core_area_um2,48681.6
ccc,die_area_um2,50626.2
ccc,excepted_endpoints,1808
ccc,exceptions,16
ccc,hold_slack_ns,0.009817
ccc,max_delays_ns,35.0667
ccc,period_ns,1.06667
ccc,power_mw,53.5445
ccc,setup_slack_ns,0.024712
ccc,synth_cells,70374
ccc,timed_endpoints,114318
ccc,wire_length_um,732636
