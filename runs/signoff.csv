name,figure,value
clu_channel,bench_cycles,7885
clu_channel,bench_hit_latency_edges,14
clu_channel,bench_idle_end_ns,4143.9
clu_channel,bench_idle_start_ns,1480.7
clu_channel,bench_lookups_per_kcycle,500
clu_channel,bench_workload_end_ns,6720.9
clu_channel,bench_workload_start_ns,4057.8
clu_channel,cell_area_um2,4080.3
clu_channel,core_area_um2,6673.15
clu_channel,die_area_um2,7056
clu_channel,excepted_endpoints,11174
clu_channel,exceptions,20
clu_channel,hold_slack_ns,0.008935
clu_channel,max_delays_ns,10.8888
clu_channel,period_ns,0.8888
clu_channel,power_mw,7.5481
clu_channel,setup_slack_ns,0.01703
clu_channel,synth_cells,22359
clu_channel,timed_endpoints,22112
clu_channel,wire_length_um,167640
clu_channel_1250,bench_cycles,8363
clu_channel_1250,bench_hit_latency_edges,14
clu_channel_1250,bench_idle_end_ns,3811.7
clu_channel_1250,bench_idle_start_ns,1411.7
clu_channel_1250,bench_lookups_per_kcycle,500
clu_channel_1250,bench_workload_end_ns,6414.9
clu_channel_1250,bench_workload_start_ns,4015.7
clu_channel_1250,cell_area_um2,4048.59
clu_channel_1250,core_area_um2,6673.15
clu_channel_1250,die_area_um2,7056
clu_channel_1250,excepted_endpoints,11188
clu_channel_1250,exceptions,20
clu_channel_1250,hold_slack_ns,0.012731
clu_channel_1250,max_delays_ns,10.9
clu_channel_1250,period_ns,0.8
clu_channel_1250,power_mw,8.05751
clu_channel_1250,setup_slack_ns,0.022276
clu_channel_1250,synth_cells,22189
clu_channel_1250,timed_endpoints,22120
clu_channel_1250,wire_length_um,175412
clu_channel_1250_ar,bench_cycles,8363
clu_channel_1250_ar,bench_hit_latency_edges,14
clu_channel_1250_ar,bench_idle_end_ns,3811.7
clu_channel_1250_ar,bench_idle_start_ns,1411.7
clu_channel_1250_ar,bench_lookups_per_kcycle,500
clu_channel_1250_ar,bench_workload_end_ns,6414.9
clu_channel_1250_ar,bench_workload_start_ns,4015.7
clu_channel_1250_ar,cell_area_um2,4022.14
clu_channel_1250_ar,core_area_um2,6673.15
clu_channel_1250_ar,die_area_um2,7056
clu_channel_1250_ar,excepted_endpoints,11188
clu_channel_1250_ar,exceptions,20
clu_channel_1250_ar,hold_slack_ns,0.010094
clu_channel_1250_ar,max_delays_ns,10.9
clu_channel_1250_ar,period_ns,0.8
clu_channel_1250_ar,power_mw,8.04378
clu_channel_1250_ar,setup_slack_ns,0.022918
clu_channel_1250_ar,synth_cells,22189
clu_channel_1250_ar,timed_endpoints,22120
clu_channel_1250_ar,wire_length_um,175804
clu_channel_1250_depth,bench_cycles,8363
clu_channel_1250_depth,bench_hit_latency_edges,14
clu_channel_1250_depth,bench_idle_end_ns,3811.7
clu_channel_1250_depth,bench_idle_start_ns,1411.7
clu_channel_1250_depth,bench_lookups_per_kcycle,500
clu_channel_1250_depth,bench_workload_end_ns,6414.9
clu_channel_1250_depth,bench_workload_start_ns,4015.7
clu_channel_1250_depth,cell_area_um2,4022.14
clu_channel_1250_depth,core_area_um2,6673.15
clu_channel_1250_depth,die_area_um2,7056
clu_channel_1250_depth,excepted_endpoints,11188
clu_channel_1250_depth,exceptions,20
clu_channel_1250_depth,hold_slack_ns,0.010094
clu_channel_1250_depth,max_delays_ns,10.9
clu_channel_1250_depth,period_ns,0.8
clu_channel_1250_depth,power_mw,8.04378
clu_channel_1250_depth,setup_slack_ns,0.022918
clu_channel_1250_depth,synth_cells,22189
clu_channel_1250_depth,timed_endpoints,22120
clu_channel_1250_depth,wire_length_um,175804
clu_channel_1250_respin,bench_cycles,8363
clu_channel_1250_respin,bench_hit_latency_edges,14
clu_channel_1250_respin,bench_idle_end_ns,3811.7
clu_channel_1250_respin,bench_idle_start_ns,1411.7
clu_channel_1250_respin,bench_lookups_per_kcycle,500
clu_channel_1250_respin,bench_workload_end_ns,6414.9
clu_channel_1250_respin,bench_workload_start_ns,4015.7
clu_channel_1250_respin,cell_area_um2,4022.14
clu_channel_1250_respin,core_area_um2,6673.15
clu_channel_1250_respin,die_area_um2,7056
clu_channel_1250_respin,excepted_endpoints,11188
clu_channel_1250_respin,exceptions,20
clu_channel_1250_respin,hold_slack_ns,0.010094
clu_channel_1250_respin,max_delays_ns,10.9
clu_channel_1250_respin,period_ns,0.8
clu_channel_1250_respin,power_mw,8.04378
clu_channel_1250_respin,setup_slack_ns,0.022918
clu_channel_1250_respin,synth_cells,22189
clu_channel_1250_respin,timed_endpoints,22120
clu_channel_1250_respin,wire_length_um,175804
clu_channel_eco,bench_cycles,7754
clu_channel_eco,bench_hit_latency_edges,14
clu_channel_eco,bench_idle_end_ns,4154.6
clu_channel_eco,bench_idle_start_ns,1490.7
clu_channel_eco,bench_lookups_per_kcycle,500
clu_channel_eco,bench_workload_end_ns,6602.8
clu_channel_eco,bench_workload_start_ns,3939.7
clu_channel_eco,cell_area_um2,4082.18
clu_channel_eco,core_area_um2,6673.15
clu_channel_eco,die_area_um2,7056
clu_channel_eco,excepted_endpoints,11188
clu_channel_eco,exceptions,20
clu_channel_eco,hold_slack_ns,0.008936
clu_channel_eco,max_delays_ns,10.8888
clu_channel_eco,period_ns,0.8888
clu_channel_eco,power_mw,7.55392
clu_channel_eco,setup_slack_ns,0.016884
clu_channel_eco,synth_cells,22597
clu_channel_eco,timed_endpoints,22119
clu_channel_eco,wire_length_um,167921
clu_channel_lp,bench_cycles,7754
clu_channel_lp,bench_hit_latency_edges,14
clu_channel_lp,bench_idle_end_ns,4154.6
clu_channel_lp,bench_idle_start_ns,1490.7
clu_channel_lp,bench_lookups_per_kcycle,500
clu_channel_lp,bench_workload_end_ns,6602.8
clu_channel_lp,bench_workload_start_ns,3939.7
clu_channel_lp,cell_area_um2,4082.18
clu_channel_lp,core_area_um2,6673.15
clu_channel_lp,die_area_um2,7056
clu_channel_lp,excepted_endpoints,11188
clu_channel_lp,exceptions,20
clu_channel_lp,hold_slack_ns,0.008612
clu_channel_lp,max_delays_ns,10.8888
clu_channel_lp,period_ns,0.8888
clu_channel_lp,power_mw,7.47734
clu_channel_lp,setup_slack_ns,0.016929
clu_channel_lp,synth_cells,25874
clu_channel_lp,timed_endpoints,22119
clu_channel_lp,wire_length_um,167921
clu_top,bench_cycles,7885
clu_top,bench_hit_latency_edges,14
clu_top,bench_idle_end_ns,4143.9
clu_top,bench_idle_start_ns,1480.7
clu_top,bench_lookups_per_kcycle,500
clu_top,bench_workload_end_ns,6720.9
clu_top,bench_workload_start_ns,4057.8
clu_top,cell_area_um2,6738.29
clu_top,core_area_um2,87403
clu_top,die_area_um2,88842
clu_top,excepted_endpoints,3882
clu_top,exceptions,16
clu_top,hold_slack_ns,0.007301
clu_top,max_delays_ns,10.8888
clu_top,period_ns,0.8888
clu_top,power_mw,128.343
clu_top,setup_slack_ns,0.056304
clu_top,synth_cells,22725
clu_top,timed_endpoints,31397
clu_top,wire_length_um,647988
clu_top_1250,bench_cycles,8363
clu_top_1250,bench_hit_latency_edges,14
clu_top_1250,bench_idle_end_ns,3811.7
clu_top_1250,bench_idle_start_ns,1411.7
clu_top_1250,bench_lookups_per_kcycle,500
clu_top_1250,bench_workload_end_ns,6414.9
clu_top_1250,bench_workload_start_ns,4015.7
clu_top_1250,cell_area_um2,6587.52
clu_top_1250,core_area_um2,87403
clu_top_1250,die_area_um2,88842
clu_top_1250,excepted_endpoints,3890
clu_top_1250,exceptions,17
clu_top_1250,hold_slack_ns,0.016312
clu_top_1250,max_delays_ns,12.1
clu_top_1250,period_ns,0.8
clu_top_1250,power_mw,135.571
clu_top_1250,setup_slack_ns,0.021706
clu_top_1250,synth_cells,22214
clu_top_1250,timed_endpoints,31402
clu_top_1250,wire_length_um,644246
clu_top_1250_ar,bench_cycles,8363
clu_top_1250_ar,bench_hit_latency_edges,14
clu_top_1250_ar,bench_idle_end_ns,3811.7
clu_top_1250_ar,bench_idle_start_ns,1411.7
clu_top_1250_ar,bench_lookups_per_kcycle,500
clu_top_1250_ar,bench_workload_end_ns,6414.9
clu_top_1250_ar,bench_workload_start_ns,4015.7
clu_top_1250_ar,cell_area_um2,6044.85
clu_top_1250_ar,core_area_um2,87403
clu_top_1250_ar,die_area_um2,88842
clu_top_1250_ar,excepted_endpoints,3890
clu_top_1250_ar,exceptions,17
clu_top_1250_ar,hold_slack_ns,0.00868
clu_top_1250_ar,max_delays_ns,12.1
clu_top_1250_ar,period_ns,0.8
clu_top_1250_ar,power_mw,135.229
clu_top_1250_ar,setup_slack_ns,0.021128
clu_top_1250_ar,synth_cells,22214
clu_top_1250_ar,timed_endpoints,31402
clu_top_1250_ar,wire_length_um,640456
clu_top_1250_depth,bench_cycles,8363
clu_top_1250_depth,bench_hit_latency_edges,14
clu_top_1250_depth,bench_idle_end_ns,3811.7
clu_top_1250_depth,bench_idle_start_ns,1411.7
clu_top_1250_depth,bench_lookups_per_kcycle,500
clu_top_1250_depth,bench_workload_end_ns,6414.9
clu_top_1250_depth,bench_workload_start_ns,4015.7
clu_top_1250_depth,cell_area_um2,6291.56
clu_top_1250_depth,core_area_um2,87403
clu_top_1250_depth,die_area_um2,88842
clu_top_1250_depth,excepted_endpoints,4494
clu_top_1250_depth,exceptions,17
clu_top_1250_depth,hold_slack_ns,0.009067
clu_top_1250_depth,max_delays_ns,12.1
clu_top_1250_depth,period_ns,0.8
clu_top_1250_depth,power_mw,134.753
clu_top_1250_depth,setup_slack_ns,0.02396
clu_top_1250_depth,synth_cells,24020
clu_top_1250_depth,timed_endpoints,32608
clu_top_1250_depth,wire_length_um,642914
clu_top_1250_respin,bench_cycles,8363
clu_top_1250_respin,bench_hit_latency_edges,14
clu_top_1250_respin,bench_idle_end_ns,3811.7
clu_top_1250_respin,bench_idle_start_ns,1411.7
clu_top_1250_respin,bench_lookups_per_kcycle,500
clu_top_1250_respin,bench_workload_end_ns,6414.9
clu_top_1250_respin,bench_workload_start_ns,4015.7
clu_top_1250_respin,cell_area_um2,6291.56
clu_top_1250_respin,core_area_um2,87403
clu_top_1250_respin,die_area_um2,88842
clu_top_1250_respin,excepted_endpoints,4494
clu_top_1250_respin,exceptions,17
clu_top_1250_respin,hold_slack_ns,0.009067
clu_top_1250_respin,max_delays_ns,12.1
clu_top_1250_respin,period_ns,0.8
clu_top_1250_respin,power_mw,134.753
clu_top_1250_respin,setup_slack_ns,0.02396
clu_top_1250_respin,synth_cells,24020
clu_top_1250_respin,timed_endpoints,32608
clu_top_1250_respin,wire_length_um,642914
clu_top_eco,bench_cycles,7754
clu_top_eco,bench_hit_latency_edges,14
clu_top_eco,bench_idle_end_ns,4154.6
clu_top_eco,bench_idle_start_ns,1490.7
clu_top_eco,bench_lookups_per_kcycle,500
clu_top_eco,bench_workload_end_ns,6602.8
clu_top_eco,bench_workload_start_ns,3939.7
clu_top_eco,cell_area_um2,6744.94
clu_top_eco,core_area_um2,87403
clu_top_eco,die_area_um2,88842
clu_top_eco,excepted_endpoints,3888
clu_top_eco,exceptions,16
clu_top_eco,hold_slack_ns,0.007331
clu_top_eco,max_delays_ns,10.8888
clu_top_eco,period_ns,0.8888
clu_top_eco,power_mw,128.639
clu_top_eco,setup_slack_ns,0.049957
clu_top_eco,synth_cells,22348
clu_top_eco,timed_endpoints,31395
clu_top_eco,wire_length_um,650054
clu_top_lp,bench_cycles,7754
clu_top_lp,bench_hit_latency_edges,14
clu_top_lp,bench_idle_end_ns,4154.6
clu_top_lp,bench_idle_start_ns,1490.7
clu_top_lp,bench_lookups_per_kcycle,500
clu_top_lp,bench_workload_end_ns,6602.8
clu_top_lp,bench_workload_start_ns,3939.7
clu_top_lp,cell_area_um2,6744.94
clu_top_lp,core_area_um2,87403
clu_top_lp,die_area_um2,88842
clu_top_lp,excepted_endpoints,3888
clu_top_lp,exceptions,16
clu_top_lp,hold_slack_ns,0.008649
clu_top_lp,max_delays_ns,10.8888
clu_top_lp,period_ns,0.8888
clu_top_lp,power_mw,127.901
clu_top_lp,setup_slack_ns,0.026881
clu_top_lp,synth_cells,52533
clu_top_lp,timed_endpoints,31395
clu_top_lp,wire_length_um,650054
