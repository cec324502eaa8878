name,figure,value
ctm,bench_cycles_per_frame,8
ctm,bench_latency_cycles,30
ctm,cell_area_um2,607327
ctm,core_area_um2,4.501e+06
ctm,die_area_um2,4.78507e+06
ctm,excepted_endpoints,2252
ctm,exceptions,12
ctm,hold_slack_ns,0.131227
ctm,max_delays_ns,12.5
ctm,period_ns,12.5
ctm,power_mw,106.717
ctm,setup_slack_ns,0.87626
ctm,synth_cells,35547
ctm,timed_endpoints,39969
ctm,wire_length_um,2.83767e+06
