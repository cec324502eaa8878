name,figure,value
ctm,bench_cycles_per_frame,8
ctm,bench_latency_cycles,30
ctm,cell_area_um2,585912
ctm,core_area_um2,4.501e+06
ctm,die_area_um2,4.78507e+06
ctm,excepted_endpoints,2264
ctm,exceptions,12
ctm,hold_slack_ns,0.091452
ctm,max_delays_ns,12.5
ctm,period_ns,12.5
ctm,power_mw,106.553
ctm,setup_slack_ns,0.530045
ctm,synth_cells,35547
ctm,timed_endpoints,39975
ctm,wire_length_um,2.81877e+06
