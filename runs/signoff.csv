name,figure,value
pipal_tbu,bench_cycles,3767
pipal_tbu,bench_hit_latency_cycles,7
pipal_tbu,bench_miss_cycles_per_page,13.31
pipal_tbu,bench_r2_miss_cycles_per_page,13.57
pipal_tbu,bench_r3_recovery_cycles,314
pipal_tbu,bench_translations_per_cycle,3.671
pipal_tbu,synth_cells,133615
