name,figure,value
ctm,bench_cycles_per_frame,8
ctm,bench_latency_cycles,30
ctm,cell_area_um2,599872
ctm,core_area_um2,4.501e+06
ctm,die_area_um2,4.78507e+06
ctm,excepted_endpoints,2190
ctm,exceptions,12
ctm,hold_slack_ns,0.044938
ctm,max_delays_ns,12.5
ctm,period_ns,12.5
ctm,power_mw,111.681
ctm,setup_slack_ns,1.3012
ctm,synth_cells,35432
ctm,timed_endpoints,39945
ctm,wire_length_um,2.97188e+06
ctm8,bench_cycles_per_frame,8
ctm8,bench_latency_cycles,30
ctm8,cell_area_um2,661516
ctm8,core_area_um2,5.46275e+06
ctm8,die_area_um2,5.77134e+06
ctm8,excepted_endpoints,2198
ctm8,exceptions,12
ctm8,hold_slack_ns,0.044036
ctm8,max_delays_ns,12.5
ctm8,period_ns,12.5
ctm8,power_mw,132.762
ctm8,setup_slack_ns,1.30006
ctm8,synth_cells,40303
ctm8,timed_endpoints,44411
ctm8,wire_length_um,3.145e+06
ctm8_eco,bench_cycles_per_frame,8
ctm8_eco,bench_latency_cycles,30
ctm8_eco,cell_area_um2,650946
ctm8_eco,core_area_um2,5.46275e+06
ctm8_eco,die_area_um2,5.77134e+06
ctm8_eco,excepted_endpoints,2224
ctm8_eco,exceptions,12
ctm8_eco,hold_slack_ns,0.049005
ctm8_eco,max_delays_ns,12.5
ctm8_eco,period_ns,12.5
ctm8_eco,power_mw,132.686
ctm8_eco,setup_slack_ns,0.689136
ctm8_eco,synth_cells,40485
ctm8_eco,timed_endpoints,44418
ctm8_eco,wire_length_um,3.16353e+06
