name,figure,value
pipal_tbu,bench_cycles,3767
pipal_tbu,bench_hit_latency_cycles,7
pipal_tbu,bench_miss_cycles_per_page,13.31
pipal_tbu,bench_r2_miss_cycles_per_page,13.57
pipal_tbu,bench_r3_recovery_cycles,314
pipal_tbu,bench_translations_per_cycle,3.671
pipal_tbu,excepted_endpoints,536
pipal_tbu,exceptions,14
pipal_tbu,hold_slack_ns,-0.110175
pipal_tbu,max_delays_ns,11.111
pipal_tbu,period_ns,1.111
pipal_tbu,power_mw,75.9954
pipal_tbu,setup_slack_ns,-0.47836
pipal_tbu,synth_cells,133615
pipal_tbu,timed_endpoints,94016
pipal_tbu,wire_length_um,1.60874e+06
