name,figure,value
bpu,bench_blocks_per_cycle,1
bpu,bench_displaced_lookups,306
bpu,bench_dropped_updates,0
bpu,bench_latency_cycles,6
bpu,bench_loop128_blocks_per_cycle,1
bpu,bench_loop128_displaced,0
bpu,bench_loop128_queue_full_cycles,0
bpu,bench_loop1_blocks_per_cycle,1
bpu,bench_loop1_displaced,242
bpu,bench_loop1_queue_full_cycles,0
bpu,bench_loop2_blocks_per_cycle,1
bpu,bench_loop2_displaced,0
bpu,bench_loop2_one_pair_blocks_per_cycle,1
bpu,bench_loop2_one_pair_displaced,141
bpu,bench_loop2_one_pair_queue_full_cycles,0
bpu,bench_loop2_queue_full_cycles,0
bpu,bench_loop36_counts_blocks_per_cycle,1
bpu,bench_loop36_counts_displaced,464
bpu,bench_loop36_counts_queue_full_cycles,0
bpu,bench_loop48_one_pair_blocks_per_cycle,0.953
bpu,bench_loop48_one_pair_displaced,1550
bpu,bench_loop48_one_pair_queue_full_cycles,105
bpu,bench_loop512_blocks_per_cycle,1
bpu,bench_loop512_displaced,236
bpu,bench_loop512_queue_full_cycles,0
bpu,bench_loop64_blocks_per_cycle,1
bpu,bench_loop64_displaced,0
bpu,bench_loop64_queue_full_cycles,0
bpu,bench_loop7_blocks_per_cycle,1
bpu,bench_loop7_displaced,0
bpu,bench_loop7_queue_full_cycles,0
bpu,bench_queue_full_cycles,0
bpu,bench_reuse_dropped_updates,877
bpu,bench_slot1_tagged_slot6_base,84
bpu,bench_table0_lookup_parity_errors,5
bpu,bench_table0_update_parity_errors,2
bpu,bench_tagged_queue_full_cycles,253
bpu,cell_area_um2,2277.89
bpu,core_area_um2,70948.9
bpu,die_area_um2,72504.9
bpu,excepted_endpoints,20
bpu,exceptions,8
bpu,hold_slack_ns,0.010187
bpu,max_delays_ns,1.04167
bpu,period_ns,1.04167
bpu,power_mw,197.543
bpu,setup_slack_ns,0.095606
bpu,synth_cells,9449
bpu,timed_endpoints,11800
bpu,wire_length_um,203517
bpu_table,bench_blocks_per_cycle,1
bpu_table,bench_displaced_lookups,306
bpu_table,bench_dropped_updates,0
bpu_table,bench_latency_cycles,6
bpu_table,bench_loop128_blocks_per_cycle,1
bpu_table,bench_loop128_displaced,0
bpu_table,bench_loop128_queue_full_cycles,0
bpu_table,bench_loop1_blocks_per_cycle,1
bpu_table,bench_loop1_displaced,242
bpu_table,bench_loop1_queue_full_cycles,0
bpu_table,bench_loop2_blocks_per_cycle,1
bpu_table,bench_loop2_displaced,0
bpu_table,bench_loop2_one_pair_blocks_per_cycle,1
bpu_table,bench_loop2_one_pair_displaced,141
bpu_table,bench_loop2_one_pair_queue_full_cycles,0
bpu_table,bench_loop2_queue_full_cycles,0
bpu_table,bench_loop36_counts_blocks_per_cycle,1
bpu_table,bench_loop36_counts_displaced,464
bpu_table,bench_loop36_counts_queue_full_cycles,0
bpu_table,bench_loop48_one_pair_blocks_per_cycle,0.953
bpu_table,bench_loop48_one_pair_displaced,1550
bpu_table,bench_loop48_one_pair_queue_full_cycles,105
bpu_table,bench_loop512_blocks_per_cycle,1
bpu_table,bench_loop512_displaced,236
bpu_table,bench_loop512_queue_full_cycles,0
bpu_table,bench_loop64_blocks_per_cycle,1
bpu_table,bench_loop64_displaced,0
bpu_table,bench_loop64_queue_full_cycles,0
bpu_table,bench_loop7_blocks_per_cycle,1
bpu_table,bench_loop7_displaced,0
bpu_table,bench_loop7_queue_full_cycles,0
bpu_table,bench_queue_full_cycles,0
bpu_table,bench_reuse_dropped_updates,877
bpu_table,bench_slot1_tagged_slot6_base,84
bpu_table,bench_table0_lookup_parity_errors,5
bpu_table,bench_table0_update_parity_errors,2
bpu_table,bench_tagged_queue_full_cycles,253
bpu_table,cell_area_um2,2373.62
bpu_table,core_area_um2,4131.86
bpu_table,die_area_um2,7648.08
bpu_table,excepted_endpoints,0
bpu_table,exceptions,2
bpu_table,hold_slack_ns,0.015428
bpu_table,period_ns,1.04167
bpu_table,power_mw,24.4943
bpu_table,setup_slack_ns,0.036029
bpu_table,synth_cells,14896
bpu_table,timed_endpoints,11110
bpu_table,wire_length_um,104744
