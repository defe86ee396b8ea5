name,figure,value
cluster,bench_cycles_per_codeword,199.7
cluster,bench_retry_cycles_per_codeword,306.1
cluster,bench_workload_end_ns,8304
cluster,bench_workload_start_ns,3710
cluster,cell_area_um2,4613.81
cluster,core_area_um2,292372
cluster,die_area_um2,294655
cluster,excepted_endpoints,5618
cluster,exceptions,9
cluster,hold_slack_ns,0.011465
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,419.029
cluster,setup_slack_ns,0.002293
cluster,synth_cells,16731
cluster,timed_endpoints,20172
cluster,wire_length_um,813258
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
