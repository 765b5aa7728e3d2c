name,figure,value
l2tlb,bench_hit_latency_max,6
l2tlb,bench_log_dropped_pct,59.3
l2tlb,bench_lookups_per_kcycle,2000
l2tlb,bench_sweep_cycles_max,522
l2tlb,cell_area_um2,11571.7
l2tlb,core_area_um2,53850.1
l2tlb,die_area_um2,55432
l2tlb,excepted_endpoints,8
l2tlb,exceptions,6
l2tlb,hold_slack_ns,0.010401
l2tlb,max_delays_ns,0.6
l2tlb,period_ns,0.869565
l2tlb,power_mw,132.706
l2tlb,setup_slack_ns,0.007649
l2tlb,synth_cells,70006
l2tlb,timed_endpoints,56908
l2tlb,wire_length_um,1.25771e+06
l2tlb_eco,bench_hit_latency_max,6
l2tlb_eco,bench_log_dropped_pct,59.3
l2tlb_eco,bench_lookups_per_kcycle,2000
l2tlb_eco,bench_sweep_cycles_max,522
l2tlb_eco,cell_area_um2,12054.9
l2tlb_eco,core_area_um2,53850.1
l2tlb_eco,die_area_um2,55432
l2tlb_eco,excepted_endpoints,8
l2tlb_eco,exceptions,6
l2tlb_eco,hold_slack_ns,0.008459
l2tlb_eco,max_delays_ns,0.6
l2tlb_eco,period_ns,0.869565
l2tlb_eco,power_mw,133.84
l2tlb_eco,setup_slack_ns,0.007265
l2tlb_eco,synth_cells,72172
l2tlb_eco,timed_endpoints,56754
l2tlb_eco,wire_length_um,1.30572e+06
l2tlb_rec,bench_hit_latency_max,6
l2tlb_rec,bench_log_dropped_pct,59.3
l2tlb_rec,bench_lookups_per_kcycle,2000
l2tlb_rec,bench_sweep_cycles_max,522
l2tlb_rec,cell_area_um2,11660.5
l2tlb_rec,core_area_um2,53850.1
l2tlb_rec,die_area_um2,55432
l2tlb_rec,excepted_endpoints,8
l2tlb_rec,exceptions,6
l2tlb_rec,hold_slack_ns,0.010303
l2tlb_rec,max_delays_ns,0.6
l2tlb_rec,period_ns,0.869565
l2tlb_rec,power_mw,132.632
l2tlb_rec,setup_slack_ns,0.00501
l2tlb_rec,synth_cells,72172
l2tlb_rec,timed_endpoints,56754
l2tlb_rec,wire_length_um,1.30216e+06
