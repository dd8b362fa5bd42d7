name,figure,value
bank,bench_hit_latency_level0_cycles,11
bank,bench_hit_latency_level1_cycles,11
bank,bench_hit_latency_level2_cycles,15
bank,bench_hit_latency_level3_cycles,15
bank,bench_hot_line_cycles_per_line,6.92
bank,bench_level3_mixed_cycles_per_line,7.28
bank,bench_promote_cycles_per_line,2.77
bank,bench_read_hit_cycles_per_line,2
bank,bench_workload_end_ns,4596
bank,bench_workload_start_ns,3560
bank,cell_area_um2,3667.82
bank,core_area_um2,30752.3
bank,die_area_um2,31268.4
bank,hold_slack_ns,-0.011635
bank,period_ns,1
bank,power_mw,78.1191
bank,setup_slack_ns,-0.040894
bank,synth_cells,16115
