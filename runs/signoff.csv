name,figure,value
ccc,bench_busy_entries_events_per_kcycle,1000
ccc,bench_cycles,63168
ccc,bench_fill_overhead_cycles,2
ccc,bench_hit_events_per_kcycle,1000
ccc,bench_hit_latency_cycles,8
ccc,bench_miss_phase_events_per_kcycle,1000
ccc,bench_one_bank_events_per_kcycle,533
ccc,bench_power_from_ns,20893
ccc,bench_power_to_ns,63940
ccc,cell_area_um2,11502.9
ccc,core_area_um2,48681.6
ccc,die_area_um2,50626.2
ccc,excepted_endpoints,1816
ccc,exceptions,16
ccc,hold_slack_ns,0.004877
ccc,max_delays_ns,35.0667
ccc,period_ns,1.06667
ccc,power_mw,51.9456
ccc,setup_slack_ns,0.006191
ccc,synth_cells,69787
ccc,timed_endpoints,114038
ccc,wire_length_um,734604
