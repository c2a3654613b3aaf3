name,figure,value
bae,bench_backdoor_accesses_per_kslot,975
bae,bench_backdoor_read_w128_per_kslot,701
bae,bench_backdoor_read_w32_per_kslot,974
bae,bench_backdoor_read_w8_per_kslot,974
bae,bench_backdoor_write_w128_per_kslot,707
bae,bench_backdoor_write_w32_per_kslot,975
bae,bench_backdoor_write_w8_per_kslot,975
bae,bench_cycles,18678
bae,bench_design_accesses_per_kcycle,1000
bae,bench_full_end_ns,22559
bae,bench_full_start_ns,20359
bae,bench_idle_end_ns,25069
bae,bench_idle_start_ns,22869
bae,bench_read_latency_emu_cycles,7
bae,cell_area_um2,9041.61
bae,core_area_um2,51159
bae,die_area_um2,52154.6
bae,excepted_endpoints,680
bae,exceptions,25
bae,hold_slack_ns,0.007501
bae,max_delays_ns,0.909
bae,multicycles,1
bae,period_ns,0.909
bae,power_mw,148.299
bae,setup_slack_ns,0.048365
bae,synth_cells,49737
bae,timed_endpoints,46966
bae,wire_length_um,1.06866e+06
bae_1200,bench_backdoor_accesses_per_kslot,974
bae_1200,bench_backdoor_read_w128_per_kslot,643
bae_1200,bench_backdoor_read_w32_per_kslot,974
bae_1200,bench_backdoor_read_w8_per_kslot,973
bae_1200,bench_backdoor_write_w128_per_kslot,649
bae_1200,bench_backdoor_write_w32_per_kslot,974
bae_1200,bench_backdoor_write_w8_per_kslot,974
bae_1200,bench_cycles,19680
bae_1200,bench_design_accesses_per_kcycle,1000
bae_1200,bench_full_end_ns,21721
bae_1200,bench_full_start_ns,19521
bae_1200,bench_idle_end_ns,24411
bae_1200,bench_idle_start_ns,22211
bae_1200,bench_read_latency_emu_cycles,7
bae_1200,cell_area_um2,9424.22
bae_1200,core_area_um2,51159
bae_1200,die_area_um2,52154.6
bae_1200,excepted_endpoints,742
bae_1200,exceptions,27
bae_1200,hold_slack_ns,0.008391
bae_1200,max_delays_ns,1.742
bae_1200,multicycles,1
bae_1200,period_ns,0.833
bae_1200,power_mw,159.19
bae_1200,setup_slack_ns,0.041308
bae_1200,synth_cells,49924
bae_1200,timed_endpoints,47488
bae_1200,wire_length_um,1.20714e+06
bae_eco1,bench_backdoor_accesses_per_kslot,975
bae_eco1,bench_backdoor_read_w128_per_kslot,701
bae_eco1,bench_backdoor_read_w32_per_kslot,974
bae_eco1,bench_backdoor_read_w8_per_kslot,974
bae_eco1,bench_backdoor_write_w128_per_kslot,709
bae_eco1,bench_backdoor_write_w32_per_kslot,975
bae_eco1,bench_backdoor_write_w8_per_kslot,975
bae_eco1,bench_cycles,18821
bae_eco1,bench_design_accesses_per_kcycle,1000
bae_eco1,bench_full_end_ns,22626
bae_eco1,bench_full_start_ns,20426
bae_eco1,bench_idle_end_ns,25261
bae_eco1,bench_idle_start_ns,23061
bae_eco1,bench_read_latency_emu_cycles,7
bae_eco1,cell_area_um2,9145.71
bae_eco1,core_area_um2,51159
bae_eco1,die_area_um2,52154.6
bae_eco1,excepted_endpoints,742
bae_eco1,exceptions,27
bae_eco1,hold_slack_ns,0.005797
bae_eco1,max_delays_ns,0.909
bae_eco1,multicycles,1
bae_eco1,period_ns,0.909
bae_eco1,power_mw,147.617
bae_eco1,setup_slack_ns,0.048089
bae_eco1,synth_cells,50205
bae_eco1,timed_endpoints,47494
bae_eco1,wire_length_um,1.08686e+06
bae_s2,bench_backdoor_accesses_per_kslot,975
bae_s2,bench_backdoor_read_w128_per_kslot,676
bae_s2,bench_backdoor_read_w32_per_kslot,974
bae_s2,bench_backdoor_read_w8_per_kslot,974
bae_s2,bench_backdoor_write_w128_per_kslot,692
bae_s2,bench_backdoor_write_w32_per_kslot,975
bae_s2,bench_backdoor_write_w8_per_kslot,975
bae_s2,bench_cycles,17831
bae_s2,bench_design_accesses_per_kcycle,1000
bae_s2,bench_full_end_ns,21386
bae_s2,bench_full_start_ns,19186
bae_s2,bench_idle_end_ns,24094
bae_s2,bench_idle_start_ns,21894
bae_s2,bench_read_latency_emu_cycles,7
bae_s2,cell_area_um2,6492.52
bae_s2,core_area_um2,29981.6
bae_s2,die_area_um2,30744.8
bae_s2,excepted_endpoints,742
bae_s2,exceptions,27
bae_s2,hold_slack_ns,0.004951
bae_s2,max_delays_ns,0.909
bae_s2,multicycles,1
bae_s2,period_ns,0.909
bae_s2,power_mw,85.7365
bae_s2,setup_slack_ns,0.113318
bae_s2,synth_cells,36785
bae_s2,timed_endpoints,34868
bae_s2,wire_length_um,492292
