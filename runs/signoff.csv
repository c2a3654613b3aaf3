name,figure,value
bae,bench_backdoor_accesses_per_kslot,975
bae,bench_backdoor_read_w128_per_kslot,701
bae,bench_backdoor_read_w32_per_kslot,974
bae,bench_backdoor_read_w8_per_kslot,974
bae,bench_backdoor_write_w128_per_kslot,709
bae,bench_backdoor_write_w32_per_kslot,975
bae,bench_backdoor_write_w8_per_kslot,975
bae,bench_cycles,27413
bae,bench_design_accesses_per_kcycle,1000
bae,bench_full_end_ns,22526
bae,bench_full_start_ns,20326
bae,bench_idle_end_ns,25071
bae,bench_idle_start_ns,22871
bae,bench_read_latency_emu_cycles,7
bae,cell_area_um2,9069.17
bae,core_area_um2,51159
bae,die_area_um2,52154.6
bae,excepted_endpoints,680
bae,exceptions,25
bae,hold_slack_ns,0.007886
bae,max_delays_ns,0.909
bae,multicycles,1
bae,period_ns,0.909
bae,power_mw,146.674
bae,setup_slack_ns,0.031731
bae,synth_cells,49699
bae,timed_endpoints,47002
bae,wire_length_um,1.15838e+06
bae_1200,bench_backdoor_accesses_per_kslot,974
bae_1200,bench_backdoor_read_w128_per_kslot,643
bae_1200,bench_backdoor_read_w32_per_kslot,974
bae_1200,bench_backdoor_read_w8_per_kslot,973
bae_1200,bench_backdoor_write_w128_per_kslot,649
bae_1200,bench_backdoor_write_w32_per_kslot,974
bae_1200,bench_backdoor_write_w8_per_kslot,974
bae_1200,bench_cycles,29140
bae_1200,bench_design_accesses_per_kcycle,1000
bae_1200,bench_full_end_ns,21711
bae_1200,bench_full_start_ns,19511
bae_1200,bench_idle_end_ns,24236
bae_1200,bench_idle_start_ns,22036
bae_1200,bench_read_latency_emu_cycles,7
bae_1200,cell_area_um2,9226.95
bae_1200,core_area_um2,51159
bae_1200,die_area_um2,52154.6
bae_1200,excepted_endpoints,742
bae_1200,exceptions,27
bae_1200,hold_slack_ns,0.008232
bae_1200,max_delays_ns,1.742
bae_1200,multicycles,1
bae_1200,period_ns,0.833
bae_1200,power_mw,160.721
bae_1200,setup_slack_ns,0.042787
bae_1200,synth_cells,50497
bae_1200,timed_endpoints,47520
bae_1200,wire_length_um,1.13975e+06
bae_eco1,bench_backdoor_accesses_per_kslot,975
bae_eco1,bench_backdoor_read_w128_per_kslot,701
bae_eco1,bench_backdoor_read_w32_per_kslot,974
bae_eco1,bench_backdoor_read_w8_per_kslot,974
bae_eco1,bench_backdoor_write_w128_per_kslot,707
bae_eco1,bench_backdoor_write_w32_per_kslot,975
bae_eco1,bench_backdoor_write_w8_per_kslot,975
bae_eco1,bench_cycles,27562
bae_eco1,bench_design_accesses_per_kcycle,1000
bae_eco1,bench_full_end_ns,22599
bae_eco1,bench_full_start_ns,20399
bae_eco1,bench_idle_end_ns,25196
bae_eco1,bench_idle_start_ns,22996
bae_eco1,bench_read_latency_emu_cycles,7
bae_eco1,cell_area_um2,9161.74
bae_eco1,core_area_um2,51159
bae_eco1,die_area_um2,52154.6
bae_eco1,excepted_endpoints,742
bae_eco1,exceptions,27
bae_eco1,hold_slack_ns,0.0066
bae_eco1,max_delays_ns,0.909
bae_eco1,multicycles,1
bae_eco1,period_ns,0.909
bae_eco1,power_mw,147.339
bae_eco1,setup_slack_ns,0.030902
bae_eco1,synth_cells,50151
bae_eco1,timed_endpoints,47530
bae_eco1,wire_length_um,1.17247e+06
bae_s2,bench_backdoor_accesses_per_kslot,975
bae_s2,bench_backdoor_read_w128_per_kslot,676
bae_s2,bench_backdoor_read_w32_per_kslot,974
bae_s2,bench_backdoor_read_w8_per_kslot,974
bae_s2,bench_backdoor_write_w128_per_kslot,689
bae_s2,bench_backdoor_write_w32_per_kslot,975
bae_s2,bench_backdoor_write_w8_per_kslot,975
bae_s2,bench_cycles,22523
bae_s2,bench_design_accesses_per_kcycle,1000
bae_s2,bench_full_end_ns,21319
bae_s2,bench_full_start_ns,19119
bae_s2,bench_idle_end_ns,24009
bae_s2,bench_idle_start_ns,21809
bae_s2,bench_read_latency_emu_cycles,7
bae_s2,cell_area_um2,6586.57
bae_s2,core_area_um2,29981.6
bae_s2,die_area_um2,30744.8
bae_s2,excepted_endpoints,742
bae_s2,exceptions,27
bae_s2,hold_slack_ns,0.008155
bae_s2,max_delays_ns,0.909
bae_s2,multicycles,1
bae_s2,period_ns,0.909
bae_s2,power_mw,88.2723
bae_s2,setup_slack_ns,0.119045
bae_s2,synth_cells,36792
bae_s2,timed_endpoints,34898
bae_s2,wire_length_um,553562
