name,figure,value
miu_tile,bench_idle_end_ns,7819.77
miu_tile,bench_idle_start_ns,6682.11
miu_tile,bench_steady_end_ns,5513.34
miu_tile,bench_steady_start_ns,2100.35
miu_tile,bench_sustained_jobs_per_kcycle,187.5
miu_tile,bench_uncontended_latency_cycles,135
miu_tile,cell_area_um2,6246.84
miu_tile,core_area_um2,10033.7
miu_tile,die_area_um2,10279.5
miu_tile,excepted_endpoints,0
miu_tile,exceptions,1
miu_tile,hold_slack_ns,0.000658
miu_tile,period_ns,1.111
miu_tile,power_mw,15.1318
miu_tile,setup_slack_ns,-0.020534
miu_tile,synth_cells,45752
miu_tile,timed_endpoints,27441
miu_tile,wire_length_um,265788
