name,figure,value
pipal_tbu,bench_back_to_back_hit_latency_cycles,7
pipal_tbu,bench_cycles,8938
pipal_tbu,bench_hit_latency_cycles,7
pipal_tbu,bench_miss_cycles_per_page,13.44
pipal_tbu,bench_parked_hit_pass_latency_cycles,7
pipal_tbu,bench_r2_miss_cycles_per_page,13.67
pipal_tbu,bench_r3_recovery_cycles,384
pipal_tbu,bench_translations_per_cycle,3.671
pipal_tbu,cell_area_um2,25270.9
pipal_tbu,core_area_um2,53934.3
pipal_tbu,die_area_um2,56015.2
pipal_tbu,excepted_endpoints,412
pipal_tbu,exceptions,14
pipal_tbu,hold_slack_ns,0.008378
pipal_tbu,max_delays_ns,11.111
pipal_tbu,period_ns,1.111
pipal_tbu,power_mw,71.7014
pipal_tbu,setup_slack_ns,0.008465
pipal_tbu,synth_cells,143000
pipal_tbu,timed_endpoints,107472
pipal_tbu,wire_length_um,1.51023e+06
pipal_tbu_b0,b0_nets_rerouted,560
pipal_tbu_b0,b0_touched_share,0.000470204
pipal_tbu_b0,bench_back_to_back_hit_latency_cycles,7
pipal_tbu_b0,bench_cycles,8938
pipal_tbu_b0,bench_hit_latency_cycles,7
pipal_tbu_b0,bench_miss_cycles_per_page,13.44
pipal_tbu_b0,bench_r2_miss_cycles_per_page,13.67
pipal_tbu_b0,bench_r3_recovery_cycles,384
pipal_tbu_b0,bench_translations_per_cycle,3.671
pipal_tbu_b0,cell_area_um2,24724.5
pipal_tbu_b0,core_area_um2,53934.3
pipal_tbu_b0,die_area_um2,56015.2
pipal_tbu_b0,excepted_endpoints,534
pipal_tbu_b0,exceptions,14
pipal_tbu_b0,hold_slack_ns,0.002527
pipal_tbu_b0,max_delays_ns,11.111
pipal_tbu_b0,period_ns,1.111
pipal_tbu_b0,power_mw,71.1607
pipal_tbu_b0,setup_slack_ns,0.011296
pipal_tbu_b0,synth_cells,140147
pipal_tbu_b0,timed_endpoints,106874
pipal_tbu_b0,wire_length_um,1.48365e+06
