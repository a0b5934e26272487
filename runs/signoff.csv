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
frer_eco,bench_collision_alone_worst_cycles,30
frer_eco,bench_collision_old_key_first_frame_cycles,50
frer_eco,bench_collision_stopped_again_worst_cycles,53
frer_eco,bench_collision_three_worst_cycles,52
frer_eco,bench_collision_worst_cycles,38
frer_eco,bench_corrupted_decisions,0
frer_eco,bench_decision_interval_cycles,8
frer_eco,bench_latency_max_cycles,38
frer_eco,bench_lost_decisions,0
frer_eco,bench_mframes_per_s,17.5
frer_eco,bench_port_stops_min,26
frer_eco,bench_profiles,4
frer_eco,bench_restart_latency_at_install_cycles,30
frer_eco,bench_restart_latency_max_cycles,35
frer_eco,bench_spurious_decisions,0
frer_eco,cell_area_um2,678168
frer_eco,core_area_um2,2.69893e+06
frer_eco,die_area_um2,2.84165e+06
frer_eco,excepted_endpoints,5538
frer_eco,exceptions,20
frer_eco,hold_slack_ns,0.088224
frer_eco,interval_per_profile,2
frer_eco,max_delays_ns,23.143
frer_eco,period_ns,7.143
frer_eco,power_mw,45.3899
frer_eco,setup_slack_ns,0.088686
frer_eco,synth_cells,26040
frer_eco,timed_endpoints,31086
frer_eco,wire_length_um,2.73795e+06
frer_eco2,bench_collision_alone_worst_cycles,30
frer_eco2,bench_collision_old_key_first_frame_cycles,30
frer_eco2,bench_collision_reset_again_cycles,37
frer_eco2,bench_collision_reset_again_next_cycles,30
frer_eco2,bench_collision_stopped_again_worst_cycles,51
frer_eco2,bench_collision_three_worst_cycles,51
frer_eco2,bench_collision_worst_cycles,38
frer_eco2,bench_corrupted_decisions,0
frer_eco2,bench_decision_interval_cycles,8
frer_eco2,bench_latency_max_cycles,38
frer_eco2,bench_lost_decisions,0
frer_eco2,bench_mframes_per_s,17.5
frer_eco2,bench_port_stops_min,26
frer_eco2,bench_profiles,4
frer_eco2,bench_restart_latency_at_install_cycles,30
frer_eco2,bench_restart_latency_max_cycles,35
frer_eco2,bench_spurious_decisions,0
frer_eco2,cell_area_um2,690497
frer_eco2,core_area_um2,2.69893e+06
frer_eco2,die_area_um2,2.84165e+06
frer_eco2,excepted_endpoints,5650
frer_eco2,exceptions,20
frer_eco2,hold_slack_ns,0.088231
frer_eco2,interval_per_profile,2
frer_eco2,max_delays_ns,23.143
frer_eco2,period_ns,7.143
frer_eco2,power_mw,45.847
frer_eco2,setup_slack_ns,0.296557
frer_eco2,synth_cells,26288
frer_eco2,timed_endpoints,31422
frer_eco2,wire_length_um,2.7685e+06
frer_eco3,bench_collision_alone_worst_cycles,30
frer_eco3,bench_collision_old_key_first_frame_cycles,30
frer_eco3,bench_collision_own_run_first_frame_cycles,67
frer_eco3,bench_collision_reset_again_cycles,37
frer_eco3,bench_collision_reset_again_next_cycles,30
frer_eco3,bench_collision_stopped_again_worst_cycles,51
frer_eco3,bench_collision_three_worst_cycles,51
frer_eco3,bench_collision_worst_cycles,38
frer_eco3,bench_corrupted_decisions,0
frer_eco3,bench_decision_interval_cycles,8
frer_eco3,bench_latency_max_cycles,38
frer_eco3,bench_lost_decisions,0
frer_eco3,bench_mframes_per_s,17.5
frer_eco3,bench_port_stops_min,26
frer_eco3,bench_profiles,4
frer_eco3,bench_restart_latency_at_install_cycles,30
frer_eco3,bench_restart_latency_max_cycles,35
frer_eco3,bench_spurious_decisions,0
frer_eco3,cell_area_um2,633019
frer_eco3,core_area_um2,2.69893e+06
frer_eco3,die_area_um2,2.84165e+06
frer_eco3,excepted_endpoints,5606
frer_eco3,exceptions,20
frer_eco3,hold_slack_ns,0.086151
frer_eco3,interval_per_profile,2
frer_eco3,max_delays_ns,23.143
frer_eco3,period_ns,7.143
frer_eco3,power_mw,20.8413
frer_eco3,setup_slack_ns,0.290722
frer_eco3,synth_cells,21750
frer_eco3,timed_endpoints,31686
frer_eco3,wire_length_um,2.51642e+06
frer_g160,bench_collision_alone_worst_cycles,30
frer_g160,bench_collision_old_key_first_frame_cycles,30
frer_g160,bench_collision_own_run_first_frame_cycles,68
frer_g160,bench_collision_reset_again_cycles,37
frer_g160,bench_collision_reset_again_next_cycles,30
frer_g160,bench_collision_stopped_again_worst_cycles,52
frer_g160,bench_collision_three_worst_cycles,52
frer_g160,bench_collision_worst_cycles,38
frer_g160,bench_corrupted_decisions,0
frer_g160,bench_decision_interval_cycles,8
frer_g160,bench_latency_max_cycles,38
frer_g160,bench_lost_decisions,0
frer_g160,bench_mframes_per_s,20
frer_g160,bench_port_stops_min,26
frer_g160,bench_profiles,4
frer_g160,bench_restart_latency_at_install_cycles,30
frer_g160,bench_restart_latency_max_cycles,36
frer_g160,bench_spurious_decisions,0
frer_g160,cell_area_um2,632416
frer_g160,core_area_um2,2.69893e+06
frer_g160,die_area_um2,2.84165e+06
frer_g160,excepted_endpoints,5606
frer_g160,exceptions,20
frer_g160,hold_slack_ns,0.089272
frer_g160,interval_per_profile,2
frer_g160,max_delays_ns,22.25
frer_g160,period_ns,6.25
frer_g160,power_mw,21.9326
frer_g160,setup_slack_ns,0.152723
frer_g160,synth_cells,21930
frer_g160,timed_endpoints,31682
frer_g160,wire_length_um,2.5193e+06
frer_r13,bench_collision_alone_worst_cycles,30
frer_r13,bench_collision_old_key_first_frame_cycles,30
frer_r13,bench_collision_reset_again_cycles,37
frer_r13,bench_collision_reset_again_next_cycles,30
frer_r13,bench_collision_stopped_again_worst_cycles,51
frer_r13,bench_collision_three_worst_cycles,51
frer_r13,bench_collision_worst_cycles,38
frer_r13,bench_corrupted_decisions,0
frer_r13,bench_decision_interval_cycles,8
frer_r13,bench_latency_max_cycles,38
frer_r13,bench_lost_decisions,0
frer_r13,bench_mframes_per_s,17.5
frer_r13,bench_port_stops_min,26
frer_r13,bench_profiles,4
frer_r13,bench_restart_latency_at_install_cycles,30
frer_r13,bench_restart_latency_max_cycles,35
frer_r13,bench_spurious_decisions,0
frer_r13,cell_area_um2,633019
frer_r13,core_area_um2,2.69893e+06
frer_r13,die_area_um2,2.84165e+06
frer_r13,excepted_endpoints,5606
frer_r13,exceptions,20
frer_r13,hold_slack_ns,0.086151
frer_r13,interval_per_profile,2
frer_r13,max_delays_ns,23.143
frer_r13,period_ns,7.143
frer_r13,power_mw,20.8398
frer_r13,setup_slack_ns,0.295232
frer_r13,synth_cells,21976
frer_r13,timed_endpoints,31686
frer_r13,wire_length_um,2.51458e+06
frer_r18,bench_collision_alone_worst_cycles,30
frer_r18,bench_collision_old_key_first_frame_cycles,30
frer_r18,bench_collision_own_run_first_frame_cycles,67
frer_r18,bench_collision_reset_again_cycles,37
frer_r18,bench_collision_reset_again_next_cycles,30
frer_r18,bench_collision_stopped_again_worst_cycles,51
frer_r18,bench_collision_three_worst_cycles,51
frer_r18,bench_collision_worst_cycles,38
frer_r18,bench_corrupted_decisions,0
frer_r18,bench_decision_interval_cycles,8
frer_r18,bench_frame_ambiguous,0
frer_r18,bench_frame_doubt,691
frer_r18,bench_frame_doubt_admitted,71
frer_r18,bench_frame_doubt_refused,620
frer_r18,bench_frame_listed,1450
frer_r18,bench_frame_refused,692
frer_r18,bench_frame_reset_refused_by_number,4
frer_r18,bench_frame_same_number_checks,23
frer_r18,bench_frame_stall_admitted,33
frer_r18,bench_frame_stall_short_admitted,33
frer_r18,bench_latency_max_cycles,38
frer_r18,bench_lost_decisions,0
frer_r18,bench_mframes_per_s,17.5
frer_r18,bench_port_stops_min,26
frer_r18,bench_profiles,4
frer_r18,bench_restart_latency_at_install_cycles,30
frer_r18,bench_restart_latency_max_cycles,38
frer_r18,bench_spurious_decisions,0
frer_r18,cell_area_um2,640661
frer_r18,core_area_um2,2.69893e+06
frer_r18,die_area_um2,2.84165e+06
frer_r18,excepted_endpoints,5718
frer_r18,exceptions,20
frer_r18,hold_slack_ns,0.068167
frer_r18,interval_per_profile,2
frer_r18,max_delays_ns,23.143
frer_r18,period_ns,7.143
frer_r18,power_mw,20.791
frer_r18,setup_slack_ns,0.519232
frer_r18,synth_cells,22010
frer_r18,timed_endpoints,32050
frer_r18,wire_length_um,2.53436e+06
frer_r19,bench_collision_alone_worst_cycles,30
frer_r19,bench_collision_old_key_first_frame_cycles,30
frer_r19,bench_collision_own_run_first_frame_cycles,68
frer_r19,bench_collision_reset_again_cycles,37
frer_r19,bench_collision_reset_again_next_cycles,30
frer_r19,bench_collision_stopped_again_worst_cycles,52
frer_r19,bench_collision_three_worst_cycles,52
frer_r19,bench_collision_worst_cycles,38
frer_r19,bench_corrupted_decisions,0
frer_r19,bench_decision_interval_cycles,8
frer_r19,bench_frame_ambiguous,0
frer_r19,bench_frame_doubt,650
frer_r19,bench_frame_doubt_admitted,69
frer_r19,bench_frame_doubt_refused,581
frer_r19,bench_frame_listed,1612
frer_r19,bench_frame_refused,869
frer_r19,bench_frame_reset_refused_by_number,4
frer_r19,bench_frame_same_number_checks,16
frer_r19,bench_frame_stall_admitted,33
frer_r19,bench_frame_stall_short_admitted,33
frer_r19,bench_latency_max_cycles,38
frer_r19,bench_lost_decisions,0
frer_r19,bench_mframes_per_s,20
frer_r19,bench_port_stops_min,26
frer_r19,bench_profiles,4
frer_r19,bench_restart_latency_at_install_cycles,30
frer_r19,bench_restart_latency_max_cycles,36
frer_r19,bench_spurious_decisions,0
frer_r19,cell_area_um2,646518
frer_r19,core_area_um2,2.69893e+06
frer_r19,die_area_um2,2.84165e+06
frer_r19,excepted_endpoints,5716
frer_r19,exceptions,20
frer_r19,hold_slack_ns,0.093487
frer_r19,interval_per_profile,2
frer_r19,max_delays_ns,22.25
frer_r19,period_ns,6.25
frer_r19,power_mw,22.305
frer_r19,setup_slack_ns,0.136643
frer_r19,synth_cells,22021
frer_r19,timed_endpoints,32047
frer_r19,wire_length_um,2.55979e+06
frer_s512,bench_collision_alone_worst_cycles,30
frer_s512,bench_collision_old_key_first_frame_cycles,30
frer_s512,bench_collision_own_run_first_frame_cycles,67
frer_s512,bench_collision_reset_again_cycles,37
frer_s512,bench_collision_reset_again_next_cycles,30
frer_s512,bench_collision_stopped_again_worst_cycles,51
frer_s512,bench_collision_three_worst_cycles,51
frer_s512,bench_collision_worst_cycles,38
frer_s512,bench_corrupted_decisions,0
frer_s512,bench_decision_interval_cycles,8
frer_s512,bench_floor_ticks,10
frer_s512,bench_install_answer_max_cycles,46
frer_s512,bench_install_restart_answer_max_cycles,55
frer_s512,bench_install_restart_inside,24
frer_s512,bench_install_stop_trials,56
frer_s512,bench_install_write_held,12
frer_s512,bench_latency_max_cycles,38
frer_s512,bench_lost_decisions,0
frer_s512,bench_mframes_per_s,17.5
frer_s512,bench_overlap_checks,169
frer_s512,bench_port_stops_min,26
frer_s512,bench_profiles,4
frer_s512,bench_restart_latency_at_install_cycles,30
frer_s512,bench_restart_latency_at_install_stop_cycles,30
frer_s512,bench_restart_latency_max_cycles,45
frer_s512,bench_restart_latency_owed_at_install_cycles,30
frer_s512,bench_spurious_decisions,0
frer_s512,bench_streams_hit,512
frer_s512,cell_area_um2,701293
frer_s512,core_area_um2,3.39362e+06
frer_s512,die_area_um2,3.55344e+06
frer_s512,excepted_endpoints,6628
frer_s512,exceptions,20
frer_s512,hold_slack_ns,0.099168
frer_s512,interval_per_profile,2
frer_s512,max_delays_ns,23.143
frer_s512,period_ns,7.143
frer_s512,power_mw,23.0979
frer_s512,setup_slack_ns,0.128407
frer_s512,synth_cells,25536
frer_s512,timed_endpoints,34889
frer_s512,wire_length_um,2.84725e+06
frer_s512_eco,bench_collision_alone_worst_cycles,27
frer_s512_eco,bench_collision_old_key_first_frame_cycles,23
frer_s512_eco,bench_collision_own_run_first_frame_cycles,62
frer_s512_eco,bench_collision_reset_again_cycles,30
frer_s512_eco,bench_collision_reset_again_next_cycles,23
frer_s512_eco,bench_collision_stopped_again_worst_cycles,45
frer_s512_eco,bench_collision_three_worst_cycles,45
frer_s512_eco,bench_collision_worst_cycles,36
frer_s512_eco,bench_corrupted_decisions,0
frer_s512_eco,bench_decision_interval_cycles,8
frer_s512_eco,bench_early_burst_four_cycles,47
frer_s512_eco,bench_early_burst_three_cycles,39
frer_s512_eco,bench_early_burst_two_cycles,31
frer_s512_eco,bench_early_elder_early_worst_cycles,43
frer_s512_eco,bench_early_elder_first_worst_cycles,30
frer_s512_eco,bench_early_elder_second_worst_cycles,38
frer_s512_eco,bench_early_fast_burst_four_cycles,47
frer_s512_eco,bench_early_fast_elder_first_worst_cycles,30
frer_s512_eco,bench_early_fast_elder_second_worst_cycles,38
frer_s512_eco,bench_early_fast_restart_worst_cycles,47
frer_s512_eco,bench_early_fast_resume_worst_cycles,30
frer_s512_eco,bench_early_fast_running_worst_cycles,46
frer_s512_eco,bench_early_fetch_cycles,23
frer_s512_eco,bench_early_reset_cases,28
frer_s512_eco,bench_early_reset_commit_cases,56
frer_s512_eco,bench_early_reset_commit_early_worst_cycles,22
frer_s512_eco,bench_early_reset_commit_late_start_worst_cycles,26
frer_s512_eco,bench_early_reset_commit_worst_cycles,30
frer_s512_eco,bench_early_reset_next_worst_cycles,23
frer_s512_eco,bench_early_resume_cases,64
frer_s512_eco,bench_early_resume_worst_cycles,30
frer_s512_eco,bench_early_slow_burst_four_cycles,47
frer_s512_eco,bench_early_slow_elder_first_worst_cycles,30
frer_s512_eco,bench_early_slow_elder_second_worst_cycles,38
frer_s512_eco,bench_early_slow_restart_worst_cycles,47
frer_s512_eco,bench_early_slow_resume_worst_cycles,30
frer_s512_eco,bench_early_slow_running_worst_cycles,46
frer_s512_eco,bench_early_stop_cases,112
frer_s512_eco,bench_early_stop_early_worst_cycles,36
frer_s512_eco,bench_early_stop_restart_worst_cycles,32
frer_s512_eco,bench_early_stop_running_worst_cycles,46
frer_s512_eco,bench_floor_ticks,10
frer_s512_eco,bench_install_answer_max_cycles,45
frer_s512_eco,bench_install_restart_answer_max_cycles,52
frer_s512_eco,bench_install_restart_inside,24
frer_s512_eco,bench_install_stop_trials,56
frer_s512_eco,bench_install_write_held,7
frer_s512_eco,bench_latency_max_cycles,38
frer_s512_eco,bench_lost_decisions,0
frer_s512_eco,bench_mframes_per_s,17.5
frer_s512_eco,bench_overlap_checks,169
frer_s512_eco,bench_port_stops_min,26
frer_s512_eco,bench_profiles,4
frer_s512_eco,bench_restart_latency_at_install_cycles,27
frer_s512_eco,bench_restart_latency_at_install_stop_cycles,28
frer_s512_eco,bench_restart_latency_max_cycles,31
frer_s512_eco,bench_restart_latency_owed_at_install_cycles,28
frer_s512_eco,bench_spurious_decisions,0
frer_s512_eco,bench_streams_hit,512
frer_s512_eco,cell_area_um2,764004
frer_s512_eco,core_area_um2,3.39362e+06
frer_s512_eco,die_area_um2,3.55344e+06
frer_s512_eco,excepted_endpoints,7134
frer_s512_eco,exceptions,22
frer_s512_eco,hold_slack_ns,0.104378
frer_s512_eco,interval_per_profile,2
frer_s512_eco,max_delays_ns,23.143
frer_s512_eco,period_ns,7.143
frer_s512_eco,power_mw,24.9415
frer_s512_eco,setup_slack_ns,0.120826
frer_s512_eco,synth_cells,27513
frer_s512_eco,timed_endpoints,37249
frer_s512_eco,wire_length_um,3.24275e+06
