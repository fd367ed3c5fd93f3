name,figure,value
kumasi_tsq,bench_idle_end_ns,50305
kumasi_tsq,bench_idle_start_ns,49305
kumasi_tsq,bench_packets_per_kcycle,1000
kumasi_tsq,bench_sustained_end_ns,47950
kumasi_tsq,bench_sustained_start_ns,27950
kumasi_tsq,bench_turnaround_cycles,8
kumasi_tsq,cell_area_um2,11725
kumasi_tsq,core_area_um2,51760.2
kumasi_tsq,die_area_um2,53785
kumasi_tsq,excepted_endpoints,354
kumasi_tsq,exceptions,12
kumasi_tsq,hold_slack_ns,0.007666
kumasi_tsq,max_delays_ns,1.25
kumasi_tsq,period_ns,1.25
kumasi_tsq,power_mw,89.5567
kumasi_tsq,setup_slack_ns,0.063505
kumasi_tsq,synth_cells,68597
kumasi_tsq,timed_endpoints,63874
kumasi_tsq,wire_length_um,785068
kumasi_tsq_1000,bench_idle_end_ns,41800
kumasi_tsq_1000,bench_idle_start_ns,41000
kumasi_tsq_1000,bench_packets_per_kcycle,1000
kumasi_tsq_1000,bench_spread_packets_per_kcycle,1000
kumasi_tsq_1000,bench_sustained_end_ns,39920
kumasi_tsq_1000,bench_sustained_start_ns,23920
kumasi_tsq_1000,bench_turnaround_cycles,8
kumasi_tsq_1000,cell_area_um2,11711.1
kumasi_tsq_1000,core_area_um2,51760.2
kumasi_tsq_1000,die_area_um2,53785
kumasi_tsq_1000,excepted_endpoints,364
kumasi_tsq_1000,exceptions,12
kumasi_tsq_1000,hold_slack_ns,0.006859
kumasi_tsq_1000,max_delays_ns,1
kumasi_tsq_1000,period_ns,1
kumasi_tsq_1000,power_mw,111.459
kumasi_tsq_1000,setup_slack_ns,0.054102
kumasi_tsq_1000,synth_cells,68286
kumasi_tsq_1000,timed_endpoints,63874
kumasi_tsq_1000,wire_length_um,776642
kumasi_tsq_1000_compact,bench_idle_end_ns,41800
kumasi_tsq_1000_compact,bench_idle_start_ns,41000
kumasi_tsq_1000_compact,bench_packets_per_kcycle,1000
kumasi_tsq_1000_compact,bench_spread_packets_per_kcycle,1000
kumasi_tsq_1000_compact,bench_sustained_end_ns,39920
kumasi_tsq_1000_compact,bench_sustained_start_ns,23920
kumasi_tsq_1000_compact,bench_turnaround_cycles,8
kumasi_tsq_1000_compact,cell_area_um2,11829.2
kumasi_tsq_1000_compact,core_area_um2,44789.8
kumasi_tsq_1000_compact,die_area_um2,46674.7
kumasi_tsq_1000_compact,excepted_endpoints,374
kumasi_tsq_1000_compact,exceptions,12
kumasi_tsq_1000_compact,hold_slack_ns,0.008758
kumasi_tsq_1000_compact,max_delays_ns,1
kumasi_tsq_1000_compact,period_ns,1
kumasi_tsq_1000_compact,power_mw,111.948
kumasi_tsq_1000_compact,setup_slack_ns,0.044578
kumasi_tsq_1000_compact,synth_cells,68286
kumasi_tsq_1000_compact,timed_endpoints,63874
kumasi_tsq_1000_compact,wire_length_um,789507
kumasi_tsq_1000_lp,bench_held_tag_reuse_cycles,2584
kumasi_tsq_1000_lp,bench_idle_end_ns,41800
kumasi_tsq_1000_lp,bench_idle_start_ns,41000
kumasi_tsq_1000_lp,bench_packets_per_kcycle,1000
kumasi_tsq_1000_lp,bench_resend_cycles,1048
kumasi_tsq_1000_lp,bench_rob_cover_backlog,511
kumasi_tsq_1000_lp,bench_rob_cover_head_cycles,2044
kumasi_tsq_1000_lp,bench_rob_cover_ready_low,0
kumasi_tsq_1000_lp,bench_rob_cover_resend_cycles,1048
kumasi_tsq_1000_lp,bench_spread_packets_per_kcycle,1000
kumasi_tsq_1000_lp,bench_sustained_end_ns,39920
kumasi_tsq_1000_lp,bench_sustained_start_ns,23920
kumasi_tsq_1000_lp,bench_turnaround_cycles,8
kumasi_tsq_1000_lp,cell_area_um2,11809
kumasi_tsq_1000_lp,core_area_um2,44789.8
kumasi_tsq_1000_lp,die_area_um2,46674.7
kumasi_tsq_1000_lp,excepted_endpoints,380
kumasi_tsq_1000_lp,exceptions,12
kumasi_tsq_1000_lp,hold_slack_ns,0.006013
kumasi_tsq_1000_lp,max_delays_ns,1
kumasi_tsq_1000_lp,period_ns,1
kumasi_tsq_1000_lp,power_mw,83.6586
kumasi_tsq_1000_lp,setup_slack_ns,0.074873
kumasi_tsq_1000_lp,synth_cells,69602
kumasi_tsq_1000_lp,timed_endpoints,63928
kumasi_tsq_1000_lp,wire_length_um,845993
kumasi_tsq_1_1,bench_idle_end_ns,50305
kumasi_tsq_1_1,bench_idle_start_ns,49305
kumasi_tsq_1_1,bench_packets_per_kcycle,1000
kumasi_tsq_1_1,bench_spread_packets_per_kcycle,1000
kumasi_tsq_1_1,bench_sustained_end_ns,47950
kumasi_tsq_1_1,bench_sustained_start_ns,27950
kumasi_tsq_1_1,bench_turnaround_cycles,8
kumasi_tsq_1_1,cell_area_um2,11725
kumasi_tsq_1_1,core_area_um2,51760.2
kumasi_tsq_1_1,die_area_um2,53785
kumasi_tsq_1_1,excepted_endpoints,354
kumasi_tsq_1_1,exceptions,12
kumasi_tsq_1_1,hold_slack_ns,0.007627
kumasi_tsq_1_1,max_delays_ns,1.25
kumasi_tsq_1_1,period_ns,1.25
kumasi_tsq_1_1,power_mw,89.5565
kumasi_tsq_1_1,setup_slack_ns,0.063506
kumasi_tsq_1_1,synth_cells,68492
kumasi_tsq_1_1,timed_endpoints,63874
kumasi_tsq_1_1,wire_length_um,785067
kumasi_tsq_3_1,bench_held_tag_reuse_cycles,2584
kumasi_tsq_3_1,bench_idle_end_ns,41800
kumasi_tsq_3_1,bench_idle_start_ns,41000
kumasi_tsq_3_1,bench_packets_per_kcycle,1000
kumasi_tsq_3_1,bench_resend_cycles,1048
kumasi_tsq_3_1,bench_rob_cover_backlog,511
kumasi_tsq_3_1,bench_rob_cover_head_cycles,2044
kumasi_tsq_3_1,bench_rob_cover_ready_low,0
kumasi_tsq_3_1,bench_rob_cover_resend_cycles,1048
kumasi_tsq_3_1,bench_spread_packets_per_kcycle,1000
kumasi_tsq_3_1,bench_sustained_end_ns,39920
kumasi_tsq_3_1,bench_sustained_start_ns,23920
kumasi_tsq_3_1,bench_turnaround_cycles,8
kumasi_tsq_3_1,cell_area_um2,11829.2
kumasi_tsq_3_1,core_area_um2,44789.8
kumasi_tsq_3_1,die_area_um2,46674.7
kumasi_tsq_3_1,excepted_endpoints,374
kumasi_tsq_3_1,exceptions,12
kumasi_tsq_3_1,hold_slack_ns,0.008758
kumasi_tsq_3_1,max_delays_ns,1
kumasi_tsq_3_1,period_ns,1
kumasi_tsq_3_1,power_mw,111.939
kumasi_tsq_3_1,setup_slack_ns,0.044579
kumasi_tsq_3_1,synth_cells,68498
kumasi_tsq_3_1,timed_endpoints,63874
kumasi_tsq_3_1,wire_length_um,789657
kumasi_tsq_4_1,bench_held_tag_reuse_cycles,2584
kumasi_tsq_4_1,bench_idle_end_ns,41800
kumasi_tsq_4_1,bench_idle_start_ns,41000
kumasi_tsq_4_1,bench_packets_per_kcycle,1000
kumasi_tsq_4_1,bench_resend_cycles,1048
kumasi_tsq_4_1,bench_rob_cover_backlog,511
kumasi_tsq_4_1,bench_rob_cover_head_cycles,2044
kumasi_tsq_4_1,bench_rob_cover_ready_low,0
kumasi_tsq_4_1,bench_rob_cover_resend_cycles,1048
kumasi_tsq_4_1,bench_spread_packets_per_kcycle,1000
kumasi_tsq_4_1,bench_sustained_end_ns,39920
kumasi_tsq_4_1,bench_sustained_start_ns,23920
kumasi_tsq_4_1,bench_turnaround_cycles,8
kumasi_tsq_4_1,cell_area_um2,12174.1
kumasi_tsq_4_1,core_area_um2,44789.8
kumasi_tsq_4_1,die_area_um2,46674.7
kumasi_tsq_4_1,excepted_endpoints,380
kumasi_tsq_4_1,exceptions,12
kumasi_tsq_4_1,hold_slack_ns,0.005917
kumasi_tsq_4_1,max_delays_ns,1
kumasi_tsq_4_1,period_ns,1
kumasi_tsq_4_1,power_mw,83.8162
kumasi_tsq_4_1,setup_slack_ns,0.089053
kumasi_tsq_4_1,synth_cells,71771
kumasi_tsq_4_1,timed_endpoints,65088
kumasi_tsq_4_1,wire_length_um,870150
kumasi_tsq_4_2,bench_held_tag_reuse_cycles,2584
kumasi_tsq_4_2,bench_idle_end_ns,41800
kumasi_tsq_4_2,bench_idle_start_ns,41000
kumasi_tsq_4_2,bench_packets_per_kcycle,1000
kumasi_tsq_4_2,bench_resend_cycles,1048
kumasi_tsq_4_2,bench_rob_cover_backlog,511
kumasi_tsq_4_2,bench_rob_cover_head_cycles,2044
kumasi_tsq_4_2,bench_rob_cover_ready_low,0
kumasi_tsq_4_2,bench_rob_cover_resend_cycles,1048
kumasi_tsq_4_2,bench_spread_packets_per_kcycle,1000
kumasi_tsq_4_2,bench_sustained_end_ns,39920
kumasi_tsq_4_2,bench_sustained_start_ns,23920
kumasi_tsq_4_2,bench_turnaround_cycles,8
kumasi_tsq_4_2,cell_area_um2,12156.2
kumasi_tsq_4_2,core_area_um2,44789.8
kumasi_tsq_4_2,die_area_um2,46674.7
kumasi_tsq_4_2,excepted_endpoints,370
kumasi_tsq_4_2,exceptions,12
kumasi_tsq_4_2,hold_slack_ns,0.000944
kumasi_tsq_4_2,max_delays_ns,1
kumasi_tsq_4_2,period_ns,1
kumasi_tsq_4_2,power_mw,83.9449
kumasi_tsq_4_2,setup_slack_ns,0.097582
kumasi_tsq_4_2,synth_cells,72110
kumasi_tsq_4_2,timed_endpoints,65196
kumasi_tsq_4_2,wire_length_um,872169
