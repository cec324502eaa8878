name,figure,value
ctm,bench_cycles_per_frame,8
ctm,bench_latency_cycles,30
ctm8,bench_cycles_per_frame,8
ctm8,bench_latency_cycles,30
ctm8,synth_cells,40343
