name,figure,value
miu_tile,bench_after_stall_jobs_per_kcycle,187.5
miu_tile,bench_idle_end_ns,7819.77
miu_tile,bench_idle_start_ns,6682.11
miu_tile,bench_steady_end_ns,5513.34
miu_tile,bench_steady_start_ns,2100.35
miu_tile,bench_sustained_jobs_per_kcycle,187.5
miu_tile,bench_uncontended_latency_cycles,135
miu_tile,cell_area_um2,6304.8
miu_tile,core_area_um2,10016.2
miu_tile,die_area_um2,10278.9
miu_tile,excepted_endpoints,0
miu_tile,exceptions,1
miu_tile,hold_slack_ns,0.005019
miu_tile,period_ns,1.111
miu_tile,power_mw,16.2434
miu_tile,setup_slack_ns,0.010928
miu_tile,synth_cells,45752
miu_tile,timed_endpoints,27441
miu_tile,wire_length_um,308476
munising_miu,bench_after_stall_jobs_per_kcycle,187.5
munising_miu,bench_idle_end_ns,7819.77
munising_miu,bench_idle_start_ns,6682.11
munising_miu,bench_steady_end_ns,5513.34
munising_miu,bench_steady_start_ns,2100.35
munising_miu,bench_sustained_jobs_per_kcycle,187.5
munising_miu,bench_uncontended_latency_cycles,135
munising_miu,cell_area_um2,8405.75
munising_miu,core_area_um2,150227
munising_miu,die_area_um2,151074
munising_miu,excepted_endpoints,448
munising_miu,exceptions,3
munising_miu,hold_slack_ns,0.001795
munising_miu,period_ns,1.111
munising_miu,power_mw,228.448
munising_miu,setup_slack_ns,0.005317
munising_miu,synth_cells,39835
munising_miu,timed_endpoints,68916
munising_miu,wire_length_um,984392
