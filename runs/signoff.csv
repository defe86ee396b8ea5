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
