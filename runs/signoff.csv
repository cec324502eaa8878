name,figure,value
ctm,bench_cycles_per_frame,8
ctm,bench_latency_cycles,30
ctm,cell_area_um2,565881
ctm,core_area_um2,4.501e+06
ctm,die_area_um2,4.78507e+06
ctm,excepted_endpoints,2238
ctm,exceptions,12
ctm,hold_slack_ns,0.050132
ctm,max_delays_ns,12.5
ctm,period_ns,12.5
ctm,power_mw,107.194
ctm,setup_slack_ns,1.96738
ctm,synth_cells,35547
ctm,timed_endpoints,39962
ctm,wire_length_um,2.79641e+06
ctm8,bench_cycles_per_frame,8
ctm8,bench_latency_cycles,30
ctm8,cell_area_um2,637862
ctm8,core_area_um2,5.46275e+06
ctm8,die_area_um2,5.77134e+06
ctm8,excepted_endpoints,2200
ctm8,exceptions,12
ctm8,hold_slack_ns,0.047661
ctm8,max_delays_ns,12.5
ctm8,period_ns,12.5
ctm8,power_mw,131.181
ctm8,setup_slack_ns,1.24946
ctm8,synth_cells,40343
ctm8,timed_endpoints,44405
ctm8,wire_length_um,3.14108e+06
