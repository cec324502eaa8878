name,figure,value
ctm,bench_cycles_per_frame,8
ctm,bench_latency_cycles,30
ctm8,bench_cycles_per_frame,8
ctm8,bench_latency_cycles,30
ctm8,cell_area_um2,695769
ctm8,core_area_um2,5.46275e+06
ctm8,die_area_um2,5.77134e+06
ctm8,excepted_endpoints,2194
ctm8,exceptions,12
ctm8,hold_slack_ns,0.1011
ctm8,max_delays_ns,12.5
ctm8,period_ns,12.5
ctm8,power_mw,133.52
ctm8,setup_slack_ns,1.64372
ctm8,synth_cells,40343
ctm8,timed_endpoints,44402
ctm8,wire_length_um,3.17113e+06
