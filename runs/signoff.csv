name,figure,value
ctm,bench_cycles_per_frame,8
ctm,bench_latency_cycles,30
ctm,cell_area_um2,610807
ctm,core_area_um2,4.501e+06
ctm,die_area_um2,4.78507e+06
ctm,excepted_endpoints,2240
ctm,exceptions,12
ctm,hold_slack_ns,0.085539
ctm,max_delays_ns,12.5
ctm,period_ns,12.5
ctm,power_mw,107.37
ctm,setup_slack_ns,1.39743
ctm,synth_cells,35547
ctm,timed_endpoints,39963
ctm,wire_length_um,2.82083e+06
