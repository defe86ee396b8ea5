name,figure,value
cluster,bench_cycles_per_codeword,199.7
cluster,bench_retry_cycles_per_codeword,306.1
cluster,bench_workload_end_ns,8304
cluster,bench_workload_start_ns,3710
cluster,cell_area_um2,4643.04
cluster,core_area_um2,292372
cluster,die_area_um2,294655
cluster,excepted_endpoints,5618
cluster,exceptions,9
cluster,hold_slack_ns,0.00821
cluster,max_delays_ns,1
cluster,period_ns,1
cluster,power_mw,419.044
cluster,setup_slack_ns,0.026454
cluster,synth_cells,16731
cluster,timed_endpoints,20172
cluster,wire_length_um,810373
engine,bench_cycles_per_codeword,1574
engine,bench_retry_cycles_per_codeword,6397.6
engine,bench_retry_cycles_per_codeword_weights41,6493.7
engine,bench_workload_end_ns,19748
engine,bench_workload_start_ns,5582
engine,cell_area_um2,8648.16
engine,core_area_um2,25765
engine,die_area_um2,29468.9
engine,excepted_endpoints,244
engine,exceptions,6
engine,hold_slack_ns,0.006084
engine,max_delays_ns,1
engine,period_ns,1
engine,power_mw,50.3914
engine,setup_slack_ns,0.066286
engine,synth_cells,44895
engine,timed_endpoints,46878
engine,wire_length_um,425950
