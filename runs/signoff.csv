name,figure,value
ctm,bench_cycles_per_frame,8
ctm,bench_latency_cycles,30
ctm,cell_area_um2,530265
ctm,core_area_um2,4.501e+06
ctm,die_area_um2,4.78507e+06
ctm,hold_slack_ns,-0.011598
ctm,period_ns,12.5
ctm,power_mw,105.343
ctm,setup_slack_ns,-0.654135
ctm,synth_cells,35174
ctm,wire_length_um,2.7156e+06
