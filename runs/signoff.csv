name,figure,value
bank,bench_hit_latency_level0_cycles,11
bank,bench_hit_latency_level1_cycles,11
bank,bench_hit_latency_level2_cycles,15
bank,bench_hit_latency_level3_cycles,15
bank,bench_hot_line_cycles_per_line,6.922
bank,bench_level3_mixed_cycles_per_line,7.328
bank,bench_one_way_cycles_per_line,2
bank,bench_one_way_eight_ways_cycles_per_line,2
bank,bench_promote_cycles_per_line,2.82
bank,bench_read_hit_cycles_per_line,2
bank,bench_workload_end_ns,4621
bank,bench_workload_start_ns,3585
bank,cell_area_um2,4017.42
bank,core_area_um2,31120.6
bank,die_area_um2,31638.5
bank,excepted_endpoints,0
bank,exceptions,3
bank,hold_slack_ns,0.00296
bank,period_ns,1
bank,power_mw,77.5294
bank,setup_slack_ns,0.054585
bank,synth_cells,17607
bank,timed_endpoints,28990
bank,wire_length_um,288503
bank_eco,bench_hit_latency_level0_cycles,11
bank_eco,bench_hit_latency_level1_cycles,11
bank_eco,bench_hit_latency_level2_cycles,15
bank_eco,bench_hit_latency_level3_cycles,15
bank_eco,bench_hot_line_cycles_per_line,6.922
bank_eco,bench_level3_mixed_cycles_per_line,7.328
bank_eco,bench_one_way_cycles_per_line,2
bank_eco,bench_one_way_eight_ways_cycles_per_line,2
bank_eco,bench_promote_cycles_per_line,2.82
bank_eco,bench_read_hit_cycles_per_line,2
bank_eco,bench_workload_end_ns,4621
bank_eco,bench_workload_start_ns,3585
bank_eco,cell_area_um2,4017.42
bank_eco,core_area_um2,31120.6
bank_eco,die_area_um2,31638.5
bank_eco,excepted_endpoints,0
bank_eco,exceptions,3
bank_eco,hold_slack_ns,0.00296
bank_eco,period_ns,0.952
bank_eco,power_mw,79.3797
bank_eco,setup_slack_ns,0.007647
bank_eco,synth_cells,17607
bank_eco,timed_endpoints,28990
bank_eco,wire_length_um,288503
cluster,bench_hit_latency_level0_cycles,11
cluster,bench_hit_latency_level1_cycles,11
cluster,bench_hit_latency_level2_cycles,15
cluster,bench_hit_latency_level3_cycles,15
cluster,bench_hot_line_cycles_per_line,6.922
cluster,bench_level3_mixed_cycles_per_line,7.328
cluster,bench_one_way_cycles_per_line,2
cluster,bench_one_way_eight_ways_cycles_per_line,2
cluster,bench_promote_cycles_per_line,2.82
cluster,bench_read_hit_cycles_per_line,2
cluster,bench_workload_end_ns,4621
cluster,bench_workload_start_ns,3585
cluster,cell_area_um2,16763.5
cluster,core_area_um2,334971
cluster,die_area_um2,337866
cluster,excepted_endpoints,3356
cluster,exceptions,20
cluster,hold_slack_ns,-0.003761
cluster,max_delays_ns,1
cluster,multicycles,3
cluster,period_ns,1
cluster,power_mw,656.967
cluster,setup_slack_ns,-0.156523
cluster,synth_cells,60478
cluster,timed_endpoints,81398
cluster,wire_length_um,3.30795e+06
cluster_eco,bench_hit_latency_level0_cycles,11
cluster_eco,bench_hit_latency_level1_cycles,11
cluster_eco,bench_hit_latency_level2_cycles,15
cluster_eco,bench_hit_latency_level3_cycles,15
cluster_eco,bench_hot_line_cycles_per_line,6.922
cluster_eco,bench_level3_mixed_cycles_per_line,7.328
cluster_eco,bench_one_way_cycles_per_line,2
cluster_eco,bench_one_way_eight_ways_cycles_per_line,2
cluster_eco,bench_promote_cycles_per_line,2.82
cluster_eco,bench_read_hit_cycles_per_line,2
cluster_eco,bench_workload_end_ns,4621
cluster_eco,bench_workload_start_ns,3585
cluster_eco,cell_area_um2,16763.5
cluster_eco,core_area_um2,334971
cluster_eco,die_area_um2,337866
cluster_eco,excepted_endpoints,3356
cluster_eco,exceptions,20
cluster_eco,hold_slack_ns,-0.003622
cluster_eco,max_delays_ns,1
cluster_eco,multicycles,3
cluster_eco,period_ns,0.952
cluster_eco,power_mw,673.703
cluster_eco,setup_slack_ns,-0.191778
cluster_eco,synth_cells,60478
cluster_eco,timed_endpoints,81398
cluster_eco,wire_length_um,3.30795e+06
