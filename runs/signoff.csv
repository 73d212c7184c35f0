name,figure,value
spgemm,bench_cycles,39510
spgemm,bench_idle_end_ns,9869
spgemm,bench_idle_start_ns,1539
spgemm,bench_partial_end_ns,32008
spgemm,bench_partial_row_period_cycles,147
spgemm,bench_partial_start_ns,391
spgemm,bench_rate_one_nonzero_pct,80
spgemm,bench_rate_root_equal_pct,90
spgemm,bench_rate_root_equal_steady_pct,100
spgemm,bench_rate_shared_pct,77
spgemm,bench_rate_short_rows_pct,91
spgemm,bench_rate_single_1000_pct,94
spgemm,bench_rate_single_1000_steady_pct,100
spgemm,bench_rate_single_6400_pct,98
spgemm,bench_rate_single_6400_steady_pct,100
spgemm,bench_rate_two_nonzeros_pct,91
spgemm,bench_root_rate_pct,98
spgemm,bench_thru_latency_cycles,3
spgemm,bench_workload_end_ns,32396
spgemm,bench_workload_start_ns,403
spgemm,cell_area_um2,16914.5
spgemm,core_area_um2,59680.6
spgemm,die_area_um2,61853.4
spgemm,excepted_endpoints,964
spgemm,exceptions,17
spgemm,hold_slack_ns,0.003177
spgemm,max_delays_ns,0.833
spgemm,period_ns,0.833
spgemm,power_mw,116.09
spgemm,setup_slack_ns,0.009571
spgemm,synth_cells,83145
spgemm,timed_endpoints,148660
spgemm,wire_length_um,1.03073e+06
spgemm_1250,bench_cycles,39477
spgemm_1250,bench_idle_end_ns,9517
spgemm_1250,bench_idle_start_ns,1517
spgemm_1250,bench_partial_end_ns,30740
spgemm_1250,bench_partial_row_period_cycles,147
spgemm_1250,bench_partial_start_ns,381
spgemm_1250,bench_rate_one_nonzero_pct,81
spgemm_1250,bench_rate_root_equal_pct,90
spgemm_1250,bench_rate_root_equal_steady_pct,100
spgemm_1250,bench_rate_shared_pct,77
spgemm_1250,bench_rate_short_rows_pct,90
spgemm_1250,bench_rate_single_1000_pct,92
spgemm_1250,bench_rate_single_1000_steady_pct,100
spgemm_1250,bench_rate_single_6400_pct,99
spgemm_1250,bench_rate_single_6400_steady_pct,100
spgemm_1250,bench_rate_two_nonzeros_pct,92
spgemm_1250,bench_root_rate_pct,98
spgemm_1250,bench_thru_latency_cycles,3
spgemm_1250,bench_workload_end_ns,31072
spgemm_1250,bench_workload_start_ns,403
spgemm_1250,cell_area_um2,16663.5
spgemm_1250,core_area_um2,59680.6
spgemm_1250,die_area_um2,61853.4
spgemm_1250,excepted_endpoints,968
spgemm_1250,exceptions,17
spgemm_1250,hold_slack_ns,0.001132
spgemm_1250,max_delays_ns,0.8
spgemm_1250,period_ns,0.8
spgemm_1250,power_mw,118.791
spgemm_1250,setup_slack_ns,0.017851
spgemm_1250,synth_cells,82234
spgemm_1250,timed_endpoints,148455
spgemm_1250,wire_length_um,1.02648e+06
spgemm_eco,bench_cycles,39510
spgemm_eco,bench_idle_end_ns,9869
spgemm_eco,bench_idle_start_ns,1539
spgemm_eco,bench_partial_end_ns,32008
spgemm_eco,bench_partial_row_period_cycles,147
spgemm_eco,bench_partial_start_ns,391
spgemm_eco,bench_rate_one_nonzero_pct,80
spgemm_eco,bench_rate_root_equal_pct,90
spgemm_eco,bench_rate_root_equal_steady_pct,100
spgemm_eco,bench_rate_shared_pct,77
spgemm_eco,bench_rate_short_rows_pct,91
spgemm_eco,bench_rate_single_1000_pct,94
spgemm_eco,bench_rate_single_1000_steady_pct,100
spgemm_eco,bench_rate_single_6400_pct,98
spgemm_eco,bench_rate_single_6400_steady_pct,100
spgemm_eco,bench_rate_two_nonzeros_pct,91
spgemm_eco,bench_root_rate_pct,98
spgemm_eco,bench_thru_latency_cycles,3
spgemm_eco,bench_workload_end_ns,32396
spgemm_eco,bench_workload_start_ns,403
spgemm_eco,cell_area_um2,16914.5
spgemm_eco,core_area_um2,59680.6
spgemm_eco,die_area_um2,61853.4
spgemm_eco,eco_nets_rerouted,42
spgemm_eco,excepted_endpoints,968
spgemm_eco,exceptions,17
spgemm_eco,hold_slack_ns,0.003177
spgemm_eco,max_delays_ns,0.833
spgemm_eco,period_ns,0.833
spgemm_eco,power_mw,116.09
spgemm_eco,setup_slack_ns,0.010253
spgemm_eco,synth_cells,82306
spgemm_eco,timed_endpoints,148665
spgemm_eco,wire_length_um,1.03125e+06
spgemm_leaves8,bench_cycles,44120
spgemm_leaves8,bench_idle_end_ns,9919
spgemm_leaves8,bench_idle_start_ns,1589
spgemm_leaves8,bench_partial_end_ns,36239
spgemm_leaves8,bench_partial_row_period_cycles,167
spgemm_leaves8,bench_partial_start_ns,391
spgemm_leaves8,bench_rate_one_nonzero_pct,85
spgemm_leaves8,bench_rate_root_equal_pct,90
spgemm_leaves8,bench_rate_root_equal_steady_pct,100
spgemm_leaves8,bench_rate_shared_pct,66
spgemm_leaves8,bench_rate_short_rows_pct,90
spgemm_leaves8,bench_rate_single_1000_pct,94
spgemm_leaves8,bench_rate_single_1000_steady_pct,100
spgemm_leaves8,bench_rate_single_6400_pct,99
spgemm_leaves8,bench_rate_single_6400_steady_pct,100
spgemm_leaves8,bench_rate_two_nonzeros_pct,91
spgemm_leaves8,bench_root_rate_pct,98
spgemm_leaves8,bench_thru_latency_cycles,3
spgemm_leaves8,bench_workload_end_ns,36242
spgemm_leaves8,bench_workload_start_ns,403
spgemm_leaves8,cell_area_um2,19162.6
spgemm_leaves8,core_area_um2,67842.8
spgemm_leaves8,die_area_um2,70158.1
spgemm_leaves8,excepted_endpoints,968
spgemm_leaves8,exceptions,17
spgemm_leaves8,hold_slack_ns,0.001554
spgemm_leaves8,max_delays_ns,0.833
spgemm_leaves8,period_ns,0.833
spgemm_leaves8,power_mw,128.078
spgemm_leaves8,setup_slack_ns,0.0352
spgemm_leaves8,synth_cells,93756
spgemm_leaves8,timed_endpoints,168556
spgemm_leaves8,wire_length_um,1.14153e+06
