name,figure,value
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
