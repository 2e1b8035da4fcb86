name,figure,value
cluster,bench_bitmap_port_pct,15.5
cluster,bench_busy_run_placed_pct,96.3
cluster,bench_held_bank_write_gap_cycles,65
cluster,bench_lookup_latency_max_cycles,8
cluster,bench_lookup_latency_min_cycles,8
cluster,bench_single_bank_placed_pct,68.5
cluster,bench_update_placed_pct,98.5
cluster,cell_area_um2,5492.74
cluster,core_area_um2,24665.9
cluster,die_area_um2,26671.4
cluster,excepted_endpoints,0
cluster,exceptions,2
cluster,hold_slack_ns,0.011281
cluster,period_ns,0.888
cluster,power_mw,61.6927
cluster,setup_slack_ns,0.02521
cluster,synth_cells,28969
cluster,timed_endpoints,28426
cluster,wire_length_um,482716
cluster_b8,bench_bitmap_port_pct,19.8
cluster_b8,bench_busy_run_placed_pct,97
cluster_b8,bench_held_bank_write_gap_cycles,65
cluster_b8,bench_lookup_latency_max_cycles,8
cluster_b8,bench_lookup_latency_min_cycles,8
cluster_b8,bench_single_bank_placed_pct,73.6
cluster_b8,bench_update_placed_pct,98.8
cluster_b8,cell_area_um2,7534.3
cluster_b8,core_area_um2,32518.6
cluster_b8,die_area_um2,34995.5
cluster_b8,excepted_endpoints,0
cluster_b8,exceptions,2
cluster_b8,hold_slack_ns,0.01471
cluster_b8,period_ns,0.888
cluster_b8,power_mw,82.6538
cluster_b8,setup_slack_ns,0.010591
cluster_b8,synth_cells,39663
cluster_b8,timed_endpoints,35926
cluster_b8,wire_length_um,715388
pool,bench_bitmap_port_pct,15.5
pool,bench_busy_run_placed_pct,96.3
pool,bench_held_bank_write_gap_cycles,65
pool,bench_lookup_latency_max_cycles,8
pool,bench_lookup_latency_min_cycles,8
pool,bench_single_bank_placed_pct,68.5
pool,bench_update_placed_pct,98.5
pool,cell_area_um2,6026.76
pool,core_area_um2,127373
pool,die_area_um2,127373
pool,excepted_endpoints,20
pool,exceptions,3
pool,hold_slack_ns,0.005899
pool,lookup_latency_spread_cycles,0
pool,period_ns,0.888
pool,power_mw,325.301
pool,setup_slack_ns,0.036501
pool,synth_cells,21035
pool,timed_endpoints,39598
pool,wire_length_um,1.12905e+06
pool_b8,bench_bitmap_port_pct,19.8
pool_b8,bench_busy_run_placed_pct,97
pool_b8,bench_held_bank_write_gap_cycles,65
pool_b8,bench_lookup_latency_max_cycles,8
pool_b8,bench_lookup_latency_min_cycles,8
pool_b8,bench_single_bank_placed_pct,73.6
pool_b8,bench_update_placed_pct,98.8
pool_b8,cell_area_um2,6525.25
pool_b8,core_area_um2,162170
pool_b8,die_area_um2,162170
pool_b8,excepted_endpoints,20
pool_b8,exceptions,3
pool_b8,hold_slack_ns,0.01135
pool_b8,lookup_latency_spread_cycles,0
pool_b8,period_ns,0.888
pool_b8,power_mw,425.401
pool_b8,setup_slack_ns,0.021676
pool_b8,synth_cells,23635
pool_b8,timed_endpoints,42558
pool_b8,wire_length_um,1.28125e+06
