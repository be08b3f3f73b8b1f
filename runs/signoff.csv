name,figure,value
lbs_port,bench_cycles,13217
lbs_port,bench_egress_gbps,127.86
lbs_port,bench_hold_gbps,127.92
lbs_port,bench_hold_long_gbps,127.89
lbs_port,bench_hot_all_gbps,127.91
lbs_port,bench_hot_gbps,128
lbs_port,bench_identity_gbps,128
lbs_port,bench_latency_ns,32
lbs_port,bench_lend_turn_surplus,1.2
lbs_port,bench_light_latency_ns,49.07
lbs_port,bench_mix_gbps,127.97
lbs_port,bench_order_gbps,128.09
lbs_port,bench_perm_gbps,127.89
lbs_port,bench_reuse_share,1
lbs_port,bench_seqwrap_wraps,55
lbs_port,bench_stranded_gbps,128
lbs_port,bench_testclock_cells,128
lbs_port,bench_testclock_ready_cycles,8
lbs_port,cell_area_um2,4523.36
lbs_port,core_area_um2,8304.48
lbs_port,die_area_um2,8702.92
lbs_port,excepted_endpoints,7936
lbs_port,exceptions,14
lbs_port,hold_slack_ns,0.005001
lbs_port,max_delays_ns,0.941
lbs_port,period_ns,0.941
lbs_port,power_mw,39.5163
lbs_port,setup_slack_ns,0.014556
lbs_port,synth_cells,18940
lbs_port,timed_endpoints,23240
lbs_port,wire_length_um,143049
murcia_lbs,bench_cycles,13217
murcia_lbs,bench_egress_gbps,127.86
murcia_lbs,bench_hold_gbps,127.92
murcia_lbs,bench_hold_long_gbps,127.89
murcia_lbs,bench_hot_all_gbps,127.91
murcia_lbs,bench_hot_gbps,128
murcia_lbs,bench_identity_gbps,128
murcia_lbs,bench_latency_ns,32
murcia_lbs,bench_lend_turn_surplus,1.2
murcia_lbs,bench_light_latency_ns,49.07
murcia_lbs,bench_mix_gbps,127.97
murcia_lbs,bench_order_gbps,128.09
murcia_lbs,bench_perm_gbps,127.89
murcia_lbs,bench_reuse_share,1
murcia_lbs,bench_seqwrap_wraps,55
murcia_lbs,bench_stranded_gbps,128
murcia_lbs,bench_testclock_cells,128
murcia_lbs,bench_testclock_ready_cycles,8
murcia_lbs,cell_area_um2,3827.34
murcia_lbs,core_area_um2,72167.3
murcia_lbs,die_area_um2,73872.8
murcia_lbs,excepted_endpoints,6832
murcia_lbs,exceptions,16
murcia_lbs,hold_slack_ns,0.005012
murcia_lbs,max_delays_ns,0.941
murcia_lbs,period_ns,0.941
murcia_lbs,power_mw,234.684
murcia_lbs,setup_slack_ns,0.008121
murcia_lbs,synth_cells,15473
murcia_lbs,timed_endpoints,20066
murcia_lbs,wire_length_um,485452
