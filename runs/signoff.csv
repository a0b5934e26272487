name,figure,value
frer,bench_corrupted_decisions,0
frer,bench_decision_interval_cycles,8
frer,bench_latency_max_cycles,38
frer,bench_lost_decisions,0
frer,bench_mframes_per_s,17.5
frer,bench_port_stops_min,26
frer,bench_profiles,4
frer,bench_restart_latency_at_install_cycles,36
frer,bench_restart_latency_max_cycles,36
frer,bench_spurious_decisions,0
frer,cell_area_um2,660658
frer,core_area_um2,2.69893e+06
frer,die_area_um2,2.84165e+06
frer,excepted_endpoints,5428
frer,exceptions,20
frer,hold_slack_ns,0.087771
frer,interval_per_profile,2
frer,max_delays_ns,23.143
frer,period_ns,7.143
frer,power_mw,44.7937
frer,setup_slack_ns,0.293142
frer,synth_cells,25399
frer,timed_endpoints,30756
frer,wire_length_um,2.60825e+06
