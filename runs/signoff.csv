name,figure,value
cluster,bench_cycles_per_codeword,400.1
cluster,bench_retry_cycles_per_codeword,554.8
cluster,bench_workload_end_ns,15068
cluster,bench_workload_start_ns,5866
cluster,cell_area_um2,4676.86
cluster,core_area_um2,267082
cluster,die_area_um2,269227
cluster,excepted_endpoints,5618
cluster,exceptions,9
cluster,hold_slack_ns,0.003456
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,405.717
cluster,setup_slack_ns,0.009396
cluster,synth_cells,16736
cluster,timed_endpoints,20172
cluster,wire_length_um,764392
cluster_eco1,bench_cycles_per_codeword,400.1
cluster_eco1,bench_fa_iteration_cycles,6028
cluster_eco1,bench_retry_cycles_per_codeword,554.8
cluster_eco1,bench_workload_end_ns,15068
cluster_eco1,bench_workload_start_ns,5866
cluster_eco1,cell_area_um2,4676.86
cluster_eco1,core_area_um2,267082
cluster_eco1,die_area_um2,269227
cluster_eco1,excepted_endpoints,5618
cluster_eco1,exceptions,9
cluster_eco1,hold_slack_ns,0.003456
cluster_eco1,max_delays_ns,1
cluster_eco1,period_ns,1
cluster_eco1,power_mw,405.884
cluster_eco1,setup_slack_ns,0.009396
cluster_eco1,synth_cells,16736
cluster_eco1,timed_endpoints,20172
cluster_eco1,wire_length_um,764392
cluster_eco2,bench_cycles_per_codeword,400.1
cluster_eco2,bench_fa_iteration_cycles,6029
cluster_eco2,bench_retry_cycles_per_codeword,554.8
cluster_eco2,bench_workload_end_ns,15068
cluster_eco2,bench_workload_start_ns,5866
cluster_eco2,cell_area_um2,3884.62
cluster_eco2,core_area_um2,267082
cluster_eco2,die_area_um2,269227
cluster_eco2,excepted_endpoints,5618
cluster_eco2,exceptions,9
cluster_eco2,hold_slack_ns,0.006533
cluster_eco2,max_delays_ns,1
cluster_eco2,period_ns,1
cluster_eco2,power_mw,403.956
cluster_eco2,setup_slack_ns,0.0087
cluster_eco2,synth_cells,16736
cluster_eco2,timed_endpoints,20172
cluster_eco2,wire_length_um,788396
cluster_rev2,bench_cycles_per_codeword,400.1
cluster_rev2,bench_fa_iteration_cycles,6028
cluster_rev2,bench_retry_cycles_per_codeword,554.8
cluster_rev2,bench_workload_end_ns,15068
cluster_rev2,bench_workload_start_ns,5866
cluster_rev2,cell_area_um2,3884.62
cluster_rev2,core_area_um2,267082
cluster_rev2,die_area_um2,269227
cluster_rev2,excepted_endpoints,5618
cluster_rev2,exceptions,9
cluster_rev2,hold_slack_ns,0.006533
cluster_rev2,max_delays_ns,1
cluster_rev2,period_ns,1
cluster_rev2,power_mw,404.888
cluster_rev2,setup_slack_ns,0.0087
cluster_rev2,synth_cells,16736
cluster_rev2,timed_endpoints,20172
cluster_rev2,wire_length_um,788396
cluster_rev3,bench_cycles_per_codeword,400.1
cluster_rev3,bench_fa_iteration_cycles,6028
cluster_rev3,bench_retry_cycles_per_codeword,554.8
cluster_rev3,bench_workload_end_ns,15068
cluster_rev3,bench_workload_start_ns,5866
cluster_rev3,cell_area_um2,3884.62
cluster_rev3,core_area_um2,267082
cluster_rev3,die_area_um2,269227
cluster_rev3,excepted_endpoints,5618
cluster_rev3,exceptions,9
cluster_rev3,hold_slack_ns,0.006533
cluster_rev3,max_delays_ns,1
cluster_rev3,period_ns,1
cluster_rev3,power_mw,403.886
cluster_rev3,setup_slack_ns,0.0087
cluster_rev3,synth_cells,16736
cluster_rev3,timed_endpoints,20172
cluster_rev3,wire_length_um,788396
engine,bench_cycles_per_codeword,3110
engine,bench_retry_cycles_per_codeword,9523.4
engine,bench_retry_cycles_per_codeword_weights41,9824.7
engine,bench_workload_end_ns,38684
engine,bench_workload_start_ns,10694
engine,cell_area_um2,7036.25
engine,core_area_um2,23046.2
engine,die_area_um2,26715.5
engine,excepted_endpoints,9029
engine,exceptions,7
engine,hold_slack_ns,0.005564
engine,max_delays_ns,1
engine,period_ns,1
engine,power_mw,49.039
engine,setup_slack_ns,0.083206
engine,synth_cells,37212
engine,timed_endpoints,28641
engine,wire_length_um,374291
engine_eco1,bench_cycles_per_codeword,3110
engine_eco1,bench_fa_iteration_cycles,3782
engine_eco1,bench_retry_cycles_per_codeword,9523.4
engine_eco1,bench_retry_cycles_per_codeword_weights41,9824.9
engine_eco1,bench_workload_end_ns,38684
engine_eco1,bench_workload_start_ns,10694
engine_eco1,cell_area_um2,7057.46
engine_eco1,core_area_um2,23046.2
engine_eco1,die_area_um2,26715.5
engine_eco1,excepted_endpoints,9037
engine_eco1,exceptions,7
engine_eco1,hold_slack_ns,0.005564
engine_eco1,max_delays_ns,1
engine_eco1,period_ns,1
engine_eco1,power_mw,49.0598
engine_eco1,setup_slack_ns,0.083459
engine_eco1,synth_cells,37194
engine_eco1,timed_endpoints,28665
engine_eco1,wire_length_um,376344
engine_eco2,bench_cycles_per_codeword,3110
engine_eco2,bench_fa_iteration_cycles,3782
engine_eco2,bench_retry_cycles_per_codeword,9523.4
engine_eco2,bench_retry_cycles_per_codeword_weights41,9824.9
engine_eco2,bench_workload_end_ns,38744
engine_eco2,bench_workload_start_ns,10754
engine_eco2,cell_area_um2,6684.84
engine_eco2,core_area_um2,23046.2
engine_eco2,die_area_um2,26715.5
engine_eco2,excepted_endpoints,9043
engine_eco2,exceptions,7
engine_eco2,hold_slack_ns,0.008897
engine_eco2,max_delays_ns,1
engine_eco2,period_ns,1
engine_eco2,power_mw,48.9443
engine_eco2,setup_slack_ns,0.098523
engine_eco2,synth_cells,37227
engine_eco2,timed_endpoints,28683
engine_eco2,wire_length_um,379316
engine_rev2,bench_cycles_per_codeword,3110
engine_rev2,bench_fa_iteration_cycles,3782
engine_rev2,bench_retry_cycles_per_codeword,9523.4
engine_rev2,bench_retry_cycles_per_codeword_weights41,9824.9
engine_rev2,bench_workload_end_ns,38684
engine_rev2,bench_workload_start_ns,10694
engine_rev2,cell_area_um2,6676.79
engine_rev2,core_area_um2,23046.2
engine_rev2,die_area_um2,26715.5
engine_rev2,excepted_endpoints,9037
engine_rev2,exceptions,7
engine_rev2,hold_slack_ns,0.008899
engine_rev2,max_delays_ns,1
engine_rev2,period_ns,1
engine_rev2,power_mw,48.9352
engine_rev2,setup_slack_ns,0.098152
engine_rev2,synth_cells,37194
engine_rev2,timed_endpoints,28665
engine_rev2,wire_length_um,378994
