name,figure,value
frcc,bench_channel_cycles_per_word,254.7
frcc,bench_handler_cycles_per_word,1.42
frcc,bench_workload_end_ns,1.5409e+06
frcc,bench_workload_start_ns,967900
frcc,cell_area_um2,443786
frcc,core_area_um2,3.08997e+06
frcc,die_area_um2,3.16647e+06
frcc,excepted_endpoints,870
frcc,exceptions,15
frcc,hold_slack_ns,0.084123
frcc,max_delays_ns,12.5
frcc,period_ns,13.333
frcc,power_mw,70.4172
frcc,setup_slack_ns,0.139908
frcc,synth_cells,29883
frcc,timed_endpoints,38479
frcc,wire_length_um,3.11468e+06
frcc_eco,bench_channel_cycles_per_word,254.7
frcc_eco,bench_handler_cycles_per_word,1.423
frcc_eco,bench_workload_end_ns,1.5409e+06
frcc_eco,bench_workload_start_ns,967900
frcc_eco,cell_area_um2,447872
frcc_eco,core_area_um2,3.09588e+06
frcc_eco,die_area_um2,3.17243e+06
frcc_eco,excepted_endpoints,876
frcc_eco,exceptions,17
frcc_eco,hold_slack_ns,0.049802
frcc_eco,max_delays_ns,60.2
frcc_eco,period_ns,13.333
frcc_eco,power_mw,70.0638
frcc_eco,setup_slack_ns,0.153445
frcc_eco,synth_cells,30637
frcc_eco,timed_endpoints,37972
frcc_eco,wire_length_um,2.71675e+06
