name,figure,value
bpu,bench_blocks_per_cycle,1
bpu,bench_count_delay_edges_0_redirects,2
bpu,bench_count_delay_edges_1_redirects,3
bpu,bench_count_delay_edges_2_redirects,4
bpu,bench_displaced_alloc_displaced,15
bpu,bench_displaced_alloc_held_provider,3
bpu,bench_displaced_alloc_other_provider,4
bpu,bench_displaced_alloc_provider,2
bpu,bench_displaced_lookups,280
bpu,bench_dropped_updates,0
bpu,bench_full_queue_blocks,227
bpu,bench_full_queue_cycles,166
bpu,bench_full_queue_cycles_at_depth,327
bpu,bench_full_queue_largest,40
bpu,bench_latency_cycles,6
bpu,bench_loop128_blocks_per_cycle,1
bpu,bench_loop128_displaced,0
bpu,bench_loop128_queue_full_cycles,0
bpu,bench_loop1_blocks_per_cycle,1
bpu,bench_loop1_displaced,209
bpu,bench_loop1_queue_full_cycles,0
bpu,bench_loop2_blocks_per_cycle,1
bpu,bench_loop2_displaced,0
bpu,bench_loop2_one_pair_blocks_per_cycle,1
bpu,bench_loop2_one_pair_displaced,155
bpu,bench_loop2_one_pair_queue_full_cycles,0
bpu,bench_loop2_queue_full_cycles,0
bpu,bench_loop36_counts_blocks_per_cycle,1
bpu,bench_loop36_counts_displaced,313
bpu,bench_loop36_counts_queue_full_cycles,0
bpu,bench_loop48_one_pair_blocks_per_cycle,1
bpu,bench_loop48_one_pair_displaced,1215
bpu,bench_loop48_one_pair_queue_full_cycles,0
bpu,bench_loop512_blocks_per_cycle,1
bpu,bench_loop512_displaced,231
bpu,bench_loop512_queue_full_cycles,0
bpu,bench_loop64_blocks_per_cycle,1
bpu,bench_loop64_displaced,0
bpu,bench_loop64_queue_full_cycles,0
bpu,bench_loop7_blocks_per_cycle,1
bpu,bench_loop7_displaced,0
bpu,bench_loop7_queue_full_cycles,0
bpu,bench_parity_chain_lookup_errors,3
bpu,bench_parity_chain_rule2_cycles,1
bpu,bench_parity_chain_update_errors,1
bpu,bench_queue_full_cycles,0
bpu,bench_reuse_dropped_updates,877
bpu,bench_same_entry_largest_queue,26
bpu,bench_same_entry_near_full_cycles,729
bpu,bench_same_entry_queue_full_cycles,0
bpu,bench_slot1_tagged_slot6_base,125
bpu,bench_table0_lookup_parity_errors,2
bpu,bench_table0_update_parity_errors,2
bpu,bench_table1_allocations_way0_pair0,33
bpu,bench_table1_allocations_way0_pair1,32
bpu,bench_table1_allocations_way1_pair0,31
bpu,bench_table1_allocations_way1_pair1,32
bpu,bench_table2_allocations_way0_pair0,33
bpu,bench_table2_allocations_way0_pair1,32
bpu,bench_table2_allocations_way1_pair0,31
bpu,bench_table2_allocations_way1_pair1,32
bpu,bench_table3_allocations_way0_pair0,33
bpu,bench_table3_allocations_way0_pair1,32
bpu,bench_table3_allocations_way1_pair0,31
bpu,bench_table3_allocations_way1_pair1,32
bpu,bench_table4_allocations_way0_pair0,33
bpu,bench_table4_allocations_way0_pair1,32
bpu,bench_table4_allocations_way1_pair0,31
bpu,bench_table4_allocations_way1_pair1,32
bpu,bench_table5_allocations_way0_pair0,33
bpu,bench_table5_allocations_way0_pair1,32
bpu,bench_table5_allocations_way1_pair0,31
bpu,bench_table5_allocations_way1_pair1,32
bpu,bench_table5_clear0_dirty_registers,7
bpu,bench_table5_clear0_queued,24
bpu,bench_table5_clear3_dirty_registers,5
bpu,bench_table5_clear3_queued,0
bpu,bench_table5_clear6_dirty_registers,7
bpu,bench_table5_clear6_queued,2
bpu,bench_table5_cycles_at_depth,19
bpu,bench_table5_largest_queue,40
bpu,bench_table5_queue_full_cycles,62
bpu,bench_table5_refilled_entries,8
bpu,bench_tagged_queue_full_cycles,0
bpu,bench_way_spread_provider0_blocks,0
bpu,bench_way_spread_provider1_blocks,0
bpu,bench_way_spread_provider2_blocks,0
bpu,bench_way_spread_provider3_blocks,0
bpu,bench_way_spread_provider4_blocks,0
bpu,bench_way_spread_provider5_blocks,128
bpu,cell_area_um2,2116.3
bpu,core_area_um2,70948.9
bpu,die_area_um2,72504.9
bpu,excepted_endpoints,20
bpu,exceptions,8
bpu,hold_slack_ns,0.010905
bpu,max_delays_ns,1.04167
bpu,period_ns,1.04167
bpu,power_mw,198.34
bpu,setup_slack_ns,0.057327
bpu,synth_cells,10774
bpu,timed_endpoints,13144
bpu,wire_length_um,210878
bpu_1080,bench_blocks_per_cycle,1
bpu_1080,bench_count_delay_edges_0_redirects,2
bpu_1080,bench_count_delay_edges_1_redirects,3
bpu_1080,bench_count_delay_edges_2_redirects,4
bpu_1080,bench_displaced_alloc_displaced,15
bpu_1080,bench_displaced_alloc_held_provider,3
bpu_1080,bench_displaced_alloc_other_provider,4
bpu_1080,bench_displaced_alloc_provider,2
bpu_1080,bench_displaced_lookups,280
bpu_1080,bench_dropped_updates,0
bpu_1080,bench_fill_decrement_rule2_cycles,1
bpu_1080,bench_full_queue_blocks,227
bpu_1080,bench_full_queue_cycles,166
bpu_1080,bench_full_queue_cycles_at_depth,327
bpu_1080,bench_full_queue_largest,40
bpu_1080,bench_latency_cycles,6
bpu_1080,bench_loop128_blocks_per_cycle,1
bpu_1080,bench_loop128_displaced,0
bpu_1080,bench_loop128_queue_full_cycles,0
bpu_1080,bench_loop1_blocks_per_cycle,1
bpu_1080,bench_loop1_displaced,209
bpu_1080,bench_loop1_queue_full_cycles,0
bpu_1080,bench_loop2_blocks_per_cycle,1
bpu_1080,bench_loop2_displaced,0
bpu_1080,bench_loop2_one_pair_blocks_per_cycle,1
bpu_1080,bench_loop2_one_pair_displaced,155
bpu_1080,bench_loop2_one_pair_queue_full_cycles,0
bpu_1080,bench_loop2_queue_full_cycles,0
bpu_1080,bench_loop36_counts_blocks_per_cycle,1
bpu_1080,bench_loop36_counts_displaced,313
bpu_1080,bench_loop36_counts_queue_full_cycles,0
bpu_1080,bench_loop48_one_pair_blocks_per_cycle,1
bpu_1080,bench_loop48_one_pair_displaced,1215
bpu_1080,bench_loop48_one_pair_queue_full_cycles,0
bpu_1080,bench_loop512_blocks_per_cycle,1
bpu_1080,bench_loop512_displaced,231
bpu_1080,bench_loop512_queue_full_cycles,0
bpu_1080,bench_loop64_blocks_per_cycle,1
bpu_1080,bench_loop64_displaced,0
bpu_1080,bench_loop64_queue_full_cycles,0
bpu_1080,bench_loop7_blocks_per_cycle,1
bpu_1080,bench_loop7_displaced,0
bpu_1080,bench_loop7_queue_full_cycles,0
bpu_1080,bench_parity_chain_lookup_errors,3
bpu_1080,bench_parity_chain_rule2_cycles,1
bpu_1080,bench_parity_chain_update_errors,1
bpu_1080,bench_queue_full_cycles,0
bpu_1080,bench_reuse_dropped_updates,877
bpu_1080,bench_same_entry_largest_queue,26
bpu_1080,bench_same_entry_near_full_cycles,729
bpu_1080,bench_same_entry_queue_full_cycles,0
bpu_1080,bench_slot1_tagged_slot6_base,125
bpu_1080,bench_table0_lookup_parity_errors,2
bpu_1080,bench_table0_update_parity_errors,2
bpu_1080,bench_table1_allocations_way0_pair0,33
bpu_1080,bench_table1_allocations_way0_pair1,32
bpu_1080,bench_table1_allocations_way1_pair0,31
bpu_1080,bench_table1_allocations_way1_pair1,32
bpu_1080,bench_table2_allocations_way0_pair0,33
bpu_1080,bench_table2_allocations_way0_pair1,32
bpu_1080,bench_table2_allocations_way1_pair0,31
bpu_1080,bench_table2_allocations_way1_pair1,32
bpu_1080,bench_table3_allocations_way0_pair0,33
bpu_1080,bench_table3_allocations_way0_pair1,32
bpu_1080,bench_table3_allocations_way1_pair0,31
bpu_1080,bench_table3_allocations_way1_pair1,32
bpu_1080,bench_table4_allocations_way0_pair0,33
bpu_1080,bench_table4_allocations_way0_pair1,32
bpu_1080,bench_table4_allocations_way1_pair0,31
bpu_1080,bench_table4_allocations_way1_pair1,32
bpu_1080,bench_table5_allocations_way0_pair0,33
bpu_1080,bench_table5_allocations_way0_pair1,32
bpu_1080,bench_table5_allocations_way1_pair0,31
bpu_1080,bench_table5_allocations_way1_pair1,32
bpu_1080,bench_table5_clear0_dirty_registers,7
bpu_1080,bench_table5_clear0_queued,24
bpu_1080,bench_table5_clear3_dirty_registers,5
bpu_1080,bench_table5_clear3_queued,0
bpu_1080,bench_table5_clear6_dirty_registers,7
bpu_1080,bench_table5_clear6_queued,2
bpu_1080,bench_table5_cycles_at_depth,19
bpu_1080,bench_table5_largest_queue,40
bpu_1080,bench_table5_queue_full_cycles,62
bpu_1080,bench_table5_refilled_entries,8
bpu_1080,bench_tagged_queue_full_cycles,0
bpu_1080,bench_tbl_dis_0a_blocks_per_cycle,1
bpu_1080,bench_tbl_dis_15_blocks_per_cycle,1
bpu_1080,bench_tbl_dis_1f_blocks_per_cycle,1
bpu_1080,bench_tbl_dis_clear_table1_queued,19
bpu_1080,bench_tbl_dis_clear_table2_queued,0
bpu_1080,bench_tbl_dis_clear_table3_queued,0
bpu_1080,bench_tbl_dis_clear_table4_queued,0
bpu_1080,bench_tbl_dis_clear_table5_queued,0
bpu_1080,bench_tbl_dis_displaced,5312
bpu_1080,bench_tbl_dis_queue_full_cycles,0
bpu_1080,bench_tbl_dis_reset_update_trials,36
bpu_1080,bench_tbl_dis_table1_phase0_operations,50
bpu_1080,bench_tbl_dis_table1_phase0_provided,152
bpu_1080,bench_tbl_dis_table1_phase1_operations,0
bpu_1080,bench_tbl_dis_table1_phase1_provided,0
bpu_1080,bench_tbl_dis_table1_phase2_operations,38
bpu_1080,bench_tbl_dis_table1_phase2_provided,129
bpu_1080,bench_tbl_dis_table2_phase0_operations,24
bpu_1080,bench_tbl_dis_table2_phase0_provided,62
bpu_1080,bench_tbl_dis_table2_phase1_operations,0
bpu_1080,bench_tbl_dis_table2_phase1_provided,0
bpu_1080,bench_tbl_dis_table2_phase2_operations,27
bpu_1080,bench_tbl_dis_table2_phase2_provided,63
bpu_1080,bench_tbl_dis_table3_phase0_operations,20
bpu_1080,bench_tbl_dis_table3_phase0_provided,39
bpu_1080,bench_tbl_dis_table3_phase1_operations,0
bpu_1080,bench_tbl_dis_table3_phase1_provided,0
bpu_1080,bench_tbl_dis_table3_phase2_operations,20
bpu_1080,bench_tbl_dis_table3_phase2_provided,54
bpu_1080,bench_tbl_dis_table4_phase0_operations,85
bpu_1080,bench_tbl_dis_table4_phase0_provided,136
bpu_1080,bench_tbl_dis_table4_phase1_operations,0
bpu_1080,bench_tbl_dis_table4_phase1_provided,0
bpu_1080,bench_tbl_dis_table4_phase2_operations,47
bpu_1080,bench_tbl_dis_table4_phase2_provided,130
bpu_1080,bench_tbl_dis_table5_phase0_operations,228
bpu_1080,bench_tbl_dis_table5_phase0_provided,435
bpu_1080,bench_tbl_dis_table5_phase1_operations,0
bpu_1080,bench_tbl_dis_table5_phase1_provided,0
bpu_1080,bench_tbl_dis_table5_phase2_operations,248
bpu_1080,bench_tbl_dis_table5_phase2_provided,462
bpu_1080,bench_tbl_dis_write_update_trials,80
bpu_1080,bench_way_spread_provider0_blocks,0
bpu_1080,bench_way_spread_provider1_blocks,0
bpu_1080,bench_way_spread_provider2_blocks,0
bpu_1080,bench_way_spread_provider3_blocks,0
bpu_1080,bench_way_spread_provider4_blocks,0
bpu_1080,bench_way_spread_provider5_blocks,128
bpu_1080,cell_area_um2,2143.99
bpu_1080,core_area_um2,70948.9
bpu_1080,die_area_um2,72504.9
bpu_1080,excepted_endpoints,20
bpu_1080,exceptions,8
bpu_1080,hold_slack_ns,0.010689
bpu_1080,max_delays_ns,0.925926
bpu_1080,period_ns,0.925926
bpu_1080,power_mw,223.051
bpu_1080,setup_slack_ns,0.087465
bpu_1080,synth_cells,10786
bpu_1080,timed_endpoints,13164
bpu_1080,wire_length_um,189728
bpu_b0,bench_blocks_per_cycle,1
bpu_b0,bench_count_delay_edges_0_redirects,2
bpu_b0,bench_count_delay_edges_1_redirects,3
bpu_b0,bench_count_delay_edges_2_redirects,4
bpu_b0,bench_displaced_alloc_displaced,15
bpu_b0,bench_displaced_alloc_held_provider,3
bpu_b0,bench_displaced_alloc_other_provider,4
bpu_b0,bench_displaced_alloc_provider,2
bpu_b0,bench_displaced_lookups,280
bpu_b0,bench_dropped_updates,0
bpu_b0,bench_full_queue_blocks,227
bpu_b0,bench_full_queue_cycles,166
bpu_b0,bench_full_queue_cycles_at_depth,327
bpu_b0,bench_full_queue_largest,40
bpu_b0,bench_latency_cycles,6
bpu_b0,bench_loop128_blocks_per_cycle,1
bpu_b0,bench_loop128_displaced,0
bpu_b0,bench_loop128_queue_full_cycles,0
bpu_b0,bench_loop1_blocks_per_cycle,1
bpu_b0,bench_loop1_displaced,209
bpu_b0,bench_loop1_queue_full_cycles,0
bpu_b0,bench_loop2_blocks_per_cycle,1
bpu_b0,bench_loop2_displaced,0
bpu_b0,bench_loop2_one_pair_blocks_per_cycle,1
bpu_b0,bench_loop2_one_pair_displaced,155
bpu_b0,bench_loop2_one_pair_queue_full_cycles,0
bpu_b0,bench_loop2_queue_full_cycles,0
bpu_b0,bench_loop36_counts_blocks_per_cycle,1
bpu_b0,bench_loop36_counts_displaced,313
bpu_b0,bench_loop36_counts_queue_full_cycles,0
bpu_b0,bench_loop48_one_pair_blocks_per_cycle,1
bpu_b0,bench_loop48_one_pair_displaced,1215
bpu_b0,bench_loop48_one_pair_queue_full_cycles,0
bpu_b0,bench_loop512_blocks_per_cycle,1
bpu_b0,bench_loop512_displaced,231
bpu_b0,bench_loop512_queue_full_cycles,0
bpu_b0,bench_loop64_blocks_per_cycle,1
bpu_b0,bench_loop64_displaced,0
bpu_b0,bench_loop64_queue_full_cycles,0
bpu_b0,bench_loop7_blocks_per_cycle,1
bpu_b0,bench_loop7_displaced,0
bpu_b0,bench_loop7_queue_full_cycles,0
bpu_b0,bench_parity_chain_lookup_errors,3
bpu_b0,bench_parity_chain_rule2_cycles,1
bpu_b0,bench_parity_chain_update_errors,1
bpu_b0,bench_queue_full_cycles,0
bpu_b0,bench_reuse_dropped_updates,877
bpu_b0,bench_same_entry_largest_queue,26
bpu_b0,bench_same_entry_near_full_cycles,729
bpu_b0,bench_same_entry_queue_full_cycles,0
bpu_b0,bench_slot1_tagged_slot6_base,125
bpu_b0,bench_table0_lookup_parity_errors,2
bpu_b0,bench_table0_update_parity_errors,2
bpu_b0,bench_table1_allocations_way0_pair0,33
bpu_b0,bench_table1_allocations_way0_pair1,32
bpu_b0,bench_table1_allocations_way1_pair0,31
bpu_b0,bench_table1_allocations_way1_pair1,32
bpu_b0,bench_table2_allocations_way0_pair0,33
bpu_b0,bench_table2_allocations_way0_pair1,32
bpu_b0,bench_table2_allocations_way1_pair0,31
bpu_b0,bench_table2_allocations_way1_pair1,32
bpu_b0,bench_table3_allocations_way0_pair0,33
bpu_b0,bench_table3_allocations_way0_pair1,32
bpu_b0,bench_table3_allocations_way1_pair0,31
bpu_b0,bench_table3_allocations_way1_pair1,32
bpu_b0,bench_table4_allocations_way0_pair0,33
bpu_b0,bench_table4_allocations_way0_pair1,32
bpu_b0,bench_table4_allocations_way1_pair0,31
bpu_b0,bench_table4_allocations_way1_pair1,32
bpu_b0,bench_table5_allocations_way0_pair0,33
bpu_b0,bench_table5_allocations_way0_pair1,32
bpu_b0,bench_table5_allocations_way1_pair0,31
bpu_b0,bench_table5_allocations_way1_pair1,32
bpu_b0,bench_table5_clear0_dirty_registers,7
bpu_b0,bench_table5_clear0_queued,24
bpu_b0,bench_table5_clear3_dirty_registers,5
bpu_b0,bench_table5_clear3_queued,0
bpu_b0,bench_table5_clear6_dirty_registers,7
bpu_b0,bench_table5_clear6_queued,2
bpu_b0,bench_table5_cycles_at_depth,19
bpu_b0,bench_table5_largest_queue,40
bpu_b0,bench_table5_queue_full_cycles,62
bpu_b0,bench_table5_refilled_entries,8
bpu_b0,bench_tagged_queue_full_cycles,0
bpu_b0,bench_way_spread_provider0_blocks,0
bpu_b0,bench_way_spread_provider1_blocks,0
bpu_b0,bench_way_spread_provider2_blocks,0
bpu_b0,bench_way_spread_provider3_blocks,0
bpu_b0,bench_way_spread_provider4_blocks,0
bpu_b0,bench_way_spread_provider5_blocks,128
bpu_b0,cell_area_um2,2114.06
bpu_b0,core_area_um2,70948.9
bpu_b0,die_area_um2,72504.9
bpu_b0,eco_changed_pct,1.97474
bpu_b0,excepted_endpoints,20
bpu_b0,exceptions,8
bpu_b0,hold_slack_ns,0.010905
bpu_b0,max_delays_ns,1.04167
bpu_b0,period_ns,1.04167
bpu_b0,power_mw,198.324
bpu_b0,setup_slack_ns,0.047083
bpu_b0,synth_cells,10774
bpu_b0,timed_endpoints,13144
bpu_b0,wire_length_um,200871
bpu_b1,bench_blocks_per_cycle,1
bpu_b1,bench_count_delay_edges_0_redirects,2
bpu_b1,bench_count_delay_edges_1_redirects,3
bpu_b1,bench_count_delay_edges_2_redirects,4
bpu_b1,bench_displaced_alloc_displaced,15
bpu_b1,bench_displaced_alloc_held_provider,3
bpu_b1,bench_displaced_alloc_other_provider,4
bpu_b1,bench_displaced_alloc_provider,2
bpu_b1,bench_displaced_lookups,280
bpu_b1,bench_dropped_updates,0
bpu_b1,bench_fill_decrement_rule2_cycles,1
bpu_b1,bench_full_queue_blocks,227
bpu_b1,bench_full_queue_cycles,166
bpu_b1,bench_full_queue_cycles_at_depth,327
bpu_b1,bench_full_queue_largest,40
bpu_b1,bench_latency_cycles,6
bpu_b1,bench_loop128_blocks_per_cycle,1
bpu_b1,bench_loop128_displaced,0
bpu_b1,bench_loop128_queue_full_cycles,0
bpu_b1,bench_loop1_blocks_per_cycle,1
bpu_b1,bench_loop1_displaced,209
bpu_b1,bench_loop1_queue_full_cycles,0
bpu_b1,bench_loop2_blocks_per_cycle,1
bpu_b1,bench_loop2_displaced,0
bpu_b1,bench_loop2_one_pair_blocks_per_cycle,1
bpu_b1,bench_loop2_one_pair_displaced,155
bpu_b1,bench_loop2_one_pair_queue_full_cycles,0
bpu_b1,bench_loop2_queue_full_cycles,0
bpu_b1,bench_loop36_counts_blocks_per_cycle,1
bpu_b1,bench_loop36_counts_displaced,313
bpu_b1,bench_loop36_counts_queue_full_cycles,0
bpu_b1,bench_loop48_one_pair_blocks_per_cycle,1
bpu_b1,bench_loop48_one_pair_displaced,1215
bpu_b1,bench_loop48_one_pair_queue_full_cycles,0
bpu_b1,bench_loop512_blocks_per_cycle,1
bpu_b1,bench_loop512_displaced,231
bpu_b1,bench_loop512_queue_full_cycles,0
bpu_b1,bench_loop64_blocks_per_cycle,1
bpu_b1,bench_loop64_displaced,0
bpu_b1,bench_loop64_queue_full_cycles,0
bpu_b1,bench_loop7_blocks_per_cycle,1
bpu_b1,bench_loop7_displaced,0
bpu_b1,bench_loop7_queue_full_cycles,0
bpu_b1,bench_parity_chain_lookup_errors,3
bpu_b1,bench_parity_chain_rule2_cycles,1
bpu_b1,bench_parity_chain_update_errors,1
bpu_b1,bench_queue_full_cycles,0
bpu_b1,bench_reuse_dropped_updates,877
bpu_b1,bench_same_entry_largest_queue,26
bpu_b1,bench_same_entry_near_full_cycles,729
bpu_b1,bench_same_entry_queue_full_cycles,0
bpu_b1,bench_slot1_tagged_slot6_base,125
bpu_b1,bench_table0_lookup_parity_errors,2
bpu_b1,bench_table0_update_parity_errors,2
bpu_b1,bench_table1_allocations_way0_pair0,33
bpu_b1,bench_table1_allocations_way0_pair1,32
bpu_b1,bench_table1_allocations_way1_pair0,31
bpu_b1,bench_table1_allocations_way1_pair1,32
bpu_b1,bench_table2_allocations_way0_pair0,33
bpu_b1,bench_table2_allocations_way0_pair1,32
bpu_b1,bench_table2_allocations_way1_pair0,31
bpu_b1,bench_table2_allocations_way1_pair1,32
bpu_b1,bench_table3_allocations_way0_pair0,33
bpu_b1,bench_table3_allocations_way0_pair1,32
bpu_b1,bench_table3_allocations_way1_pair0,31
bpu_b1,bench_table3_allocations_way1_pair1,32
bpu_b1,bench_table4_allocations_way0_pair0,33
bpu_b1,bench_table4_allocations_way0_pair1,32
bpu_b1,bench_table4_allocations_way1_pair0,31
bpu_b1,bench_table4_allocations_way1_pair1,32
bpu_b1,bench_table5_allocations_way0_pair0,33
bpu_b1,bench_table5_allocations_way0_pair1,32
bpu_b1,bench_table5_allocations_way1_pair0,31
bpu_b1,bench_table5_allocations_way1_pair1,32
bpu_b1,bench_table5_clear0_dirty_registers,7
bpu_b1,bench_table5_clear0_queued,24
bpu_b1,bench_table5_clear3_dirty_registers,5
bpu_b1,bench_table5_clear3_queued,0
bpu_b1,bench_table5_clear6_dirty_registers,7
bpu_b1,bench_table5_clear6_queued,2
bpu_b1,bench_table5_cycles_at_depth,19
bpu_b1,bench_table5_largest_queue,40
bpu_b1,bench_table5_queue_full_cycles,62
bpu_b1,bench_table5_refilled_entries,8
bpu_b1,bench_tagged_queue_full_cycles,0
bpu_b1,bench_tbl_dis_0a_blocks_per_cycle,1
bpu_b1,bench_tbl_dis_15_blocks_per_cycle,1
bpu_b1,bench_tbl_dis_1f_blocks_per_cycle,1
bpu_b1,bench_tbl_dis_clear_table1_queued,19
bpu_b1,bench_tbl_dis_clear_table2_queued,0
bpu_b1,bench_tbl_dis_clear_table3_queued,0
bpu_b1,bench_tbl_dis_clear_table4_queued,0
bpu_b1,bench_tbl_dis_clear_table5_queued,0
bpu_b1,bench_tbl_dis_displaced,5312
bpu_b1,bench_tbl_dis_queue_full_cycles,0
bpu_b1,bench_tbl_dis_reset_update_trials,36
bpu_b1,bench_tbl_dis_table1_phase0_operations,50
bpu_b1,bench_tbl_dis_table1_phase0_provided,152
bpu_b1,bench_tbl_dis_table1_phase1_operations,0
bpu_b1,bench_tbl_dis_table1_phase1_provided,0
bpu_b1,bench_tbl_dis_table1_phase2_operations,38
bpu_b1,bench_tbl_dis_table1_phase2_provided,129
bpu_b1,bench_tbl_dis_table2_phase0_operations,24
bpu_b1,bench_tbl_dis_table2_phase0_provided,62
bpu_b1,bench_tbl_dis_table2_phase1_operations,0
bpu_b1,bench_tbl_dis_table2_phase1_provided,0
bpu_b1,bench_tbl_dis_table2_phase2_operations,27
bpu_b1,bench_tbl_dis_table2_phase2_provided,63
bpu_b1,bench_tbl_dis_table3_phase0_operations,20
bpu_b1,bench_tbl_dis_table3_phase0_provided,39
bpu_b1,bench_tbl_dis_table3_phase1_operations,0
bpu_b1,bench_tbl_dis_table3_phase1_provided,0
bpu_b1,bench_tbl_dis_table3_phase2_operations,20
bpu_b1,bench_tbl_dis_table3_phase2_provided,54
bpu_b1,bench_tbl_dis_table4_phase0_operations,85
bpu_b1,bench_tbl_dis_table4_phase0_provided,136
bpu_b1,bench_tbl_dis_table4_phase1_operations,0
bpu_b1,bench_tbl_dis_table4_phase1_provided,0
bpu_b1,bench_tbl_dis_table4_phase2_operations,47
bpu_b1,bench_tbl_dis_table4_phase2_provided,130
bpu_b1,bench_tbl_dis_table5_phase0_operations,228
bpu_b1,bench_tbl_dis_table5_phase0_provided,435
bpu_b1,bench_tbl_dis_table5_phase1_operations,0
bpu_b1,bench_tbl_dis_table5_phase1_provided,0
bpu_b1,bench_tbl_dis_table5_phase2_operations,248
bpu_b1,bench_tbl_dis_table5_phase2_provided,462
bpu_b1,bench_tbl_dis_write_update_trials,80
bpu_b1,bench_way_spread_provider0_blocks,0
bpu_b1,bench_way_spread_provider1_blocks,0
bpu_b1,bench_way_spread_provider2_blocks,0
bpu_b1,bench_way_spread_provider3_blocks,0
bpu_b1,bench_way_spread_provider4_blocks,0
bpu_b1,bench_way_spread_provider5_blocks,128
bpu_b1,cell_area_um2,2129.1
bpu_b1,core_area_um2,70948.9
bpu_b1,die_area_um2,72504.9
bpu_b1,eco_changed_pct,0.709868
bpu_b1,excepted_endpoints,20
bpu_b1,exceptions,8
bpu_b1,hold_slack_ns,0.010905
bpu_b1,max_delays_ns,1.04167
bpu_b1,period_ns,1.04167
bpu_b1,power_mw,199.308
bpu_b1,setup_slack_ns,0.046736
bpu_b1,synth_cells,10818
bpu_b1,timed_endpoints,13164
bpu_b1,wire_length_um,203895
bpu_c0,bench_blocks_per_cycle,1
bpu_c0,bench_count_delay_edges_0_redirects,2
bpu_c0,bench_count_delay_edges_1_redirects,3
bpu_c0,bench_count_delay_edges_2_redirects,4
bpu_c0,bench_displaced_alloc_displaced,15
bpu_c0,bench_displaced_alloc_held_provider,3
bpu_c0,bench_displaced_alloc_other_provider,4
bpu_c0,bench_displaced_alloc_provider,2
bpu_c0,bench_displaced_lookups,280
bpu_c0,bench_dropped_updates,0
bpu_c0,bench_fill_decrement_rule2_cycles,1
bpu_c0,bench_full_queue_blocks,227
bpu_c0,bench_full_queue_cycles,166
bpu_c0,bench_full_queue_cycles_at_depth,327
bpu_c0,bench_full_queue_largest,40
bpu_c0,bench_latency_cycles,6
bpu_c0,bench_loop128_blocks_per_cycle,1
bpu_c0,bench_loop128_displaced,0
bpu_c0,bench_loop128_queue_full_cycles,0
bpu_c0,bench_loop1_blocks_per_cycle,1
bpu_c0,bench_loop1_displaced,209
bpu_c0,bench_loop1_queue_full_cycles,0
bpu_c0,bench_loop2_blocks_per_cycle,1
bpu_c0,bench_loop2_displaced,0
bpu_c0,bench_loop2_one_pair_blocks_per_cycle,1
bpu_c0,bench_loop2_one_pair_displaced,155
bpu_c0,bench_loop2_one_pair_queue_full_cycles,0
bpu_c0,bench_loop2_queue_full_cycles,0
bpu_c0,bench_loop36_counts_blocks_per_cycle,1
bpu_c0,bench_loop36_counts_displaced,313
bpu_c0,bench_loop36_counts_queue_full_cycles,0
bpu_c0,bench_loop48_one_pair_blocks_per_cycle,1
bpu_c0,bench_loop48_one_pair_displaced,1215
bpu_c0,bench_loop48_one_pair_queue_full_cycles,0
bpu_c0,bench_loop512_blocks_per_cycle,1
bpu_c0,bench_loop512_displaced,231
bpu_c0,bench_loop512_queue_full_cycles,0
bpu_c0,bench_loop64_blocks_per_cycle,1
bpu_c0,bench_loop64_displaced,0
bpu_c0,bench_loop64_queue_full_cycles,0
bpu_c0,bench_loop7_blocks_per_cycle,1
bpu_c0,bench_loop7_displaced,0
bpu_c0,bench_loop7_queue_full_cycles,0
bpu_c0,bench_parity_chain_lookup_errors,3
bpu_c0,bench_parity_chain_rule2_cycles,1
bpu_c0,bench_parity_chain_update_errors,1
bpu_c0,bench_queue_full_cycles,0
bpu_c0,bench_reuse_dropped_updates,877
bpu_c0,bench_same_entry_largest_queue,26
bpu_c0,bench_same_entry_near_full_cycles,729
bpu_c0,bench_same_entry_queue_full_cycles,0
bpu_c0,bench_slot1_tagged_slot6_base,125
bpu_c0,bench_table0_lookup_parity_errors,2
bpu_c0,bench_table0_update_parity_errors,2
bpu_c0,bench_table1_allocations_way0_pair0,33
bpu_c0,bench_table1_allocations_way0_pair1,32
bpu_c0,bench_table1_allocations_way1_pair0,31
bpu_c0,bench_table1_allocations_way1_pair1,32
bpu_c0,bench_table2_allocations_way0_pair0,33
bpu_c0,bench_table2_allocations_way0_pair1,32
bpu_c0,bench_table2_allocations_way1_pair0,31
bpu_c0,bench_table2_allocations_way1_pair1,32
bpu_c0,bench_table3_allocations_way0_pair0,33
bpu_c0,bench_table3_allocations_way0_pair1,32
bpu_c0,bench_table3_allocations_way1_pair0,31
bpu_c0,bench_table3_allocations_way1_pair1,32
bpu_c0,bench_table4_allocations_way0_pair0,33
bpu_c0,bench_table4_allocations_way0_pair1,32
bpu_c0,bench_table4_allocations_way1_pair0,31
bpu_c0,bench_table4_allocations_way1_pair1,32
bpu_c0,bench_table5_allocations_way0_pair0,33
bpu_c0,bench_table5_allocations_way0_pair1,32
bpu_c0,bench_table5_allocations_way1_pair0,31
bpu_c0,bench_table5_allocations_way1_pair1,32
bpu_c0,bench_table5_clear0_dirty_registers,7
bpu_c0,bench_table5_clear0_queued,24
bpu_c0,bench_table5_clear3_dirty_registers,5
bpu_c0,bench_table5_clear3_queued,0
bpu_c0,bench_table5_clear6_dirty_registers,7
bpu_c0,bench_table5_clear6_queued,2
bpu_c0,bench_table5_cycles_at_depth,19
bpu_c0,bench_table5_largest_queue,40
bpu_c0,bench_table5_queue_full_cycles,62
bpu_c0,bench_table5_refilled_entries,8
bpu_c0,bench_tagged_queue_full_cycles,0
bpu_c0,bench_tbl_dis_0a_blocks_per_cycle,1
bpu_c0,bench_tbl_dis_15_blocks_per_cycle,1
bpu_c0,bench_tbl_dis_1f_blocks_per_cycle,1
bpu_c0,bench_tbl_dis_clear_table1_queued,19
bpu_c0,bench_tbl_dis_clear_table2_queued,0
bpu_c0,bench_tbl_dis_clear_table3_queued,0
bpu_c0,bench_tbl_dis_clear_table4_queued,0
bpu_c0,bench_tbl_dis_clear_table5_queued,0
bpu_c0,bench_tbl_dis_displaced,5312
bpu_c0,bench_tbl_dis_queue_full_cycles,0
bpu_c0,bench_tbl_dis_reset_update_trials,36
bpu_c0,bench_tbl_dis_table1_phase0_operations,50
bpu_c0,bench_tbl_dis_table1_phase0_provided,152
bpu_c0,bench_tbl_dis_table1_phase1_operations,0
bpu_c0,bench_tbl_dis_table1_phase1_provided,0
bpu_c0,bench_tbl_dis_table1_phase2_operations,38
bpu_c0,bench_tbl_dis_table1_phase2_provided,129
bpu_c0,bench_tbl_dis_table2_phase0_operations,24
bpu_c0,bench_tbl_dis_table2_phase0_provided,62
bpu_c0,bench_tbl_dis_table2_phase1_operations,0
bpu_c0,bench_tbl_dis_table2_phase1_provided,0
bpu_c0,bench_tbl_dis_table2_phase2_operations,27
bpu_c0,bench_tbl_dis_table2_phase2_provided,63
bpu_c0,bench_tbl_dis_table3_phase0_operations,20
bpu_c0,bench_tbl_dis_table3_phase0_provided,39
bpu_c0,bench_tbl_dis_table3_phase1_operations,0
bpu_c0,bench_tbl_dis_table3_phase1_provided,0
bpu_c0,bench_tbl_dis_table3_phase2_operations,20
bpu_c0,bench_tbl_dis_table3_phase2_provided,54
bpu_c0,bench_tbl_dis_table4_phase0_operations,85
bpu_c0,bench_tbl_dis_table4_phase0_provided,136
bpu_c0,bench_tbl_dis_table4_phase1_operations,0
bpu_c0,bench_tbl_dis_table4_phase1_provided,0
bpu_c0,bench_tbl_dis_table4_phase2_operations,47
bpu_c0,bench_tbl_dis_table4_phase2_provided,130
bpu_c0,bench_tbl_dis_table5_phase0_operations,228
bpu_c0,bench_tbl_dis_table5_phase0_provided,435
bpu_c0,bench_tbl_dis_table5_phase1_operations,0
bpu_c0,bench_tbl_dis_table5_phase1_provided,0
bpu_c0,bench_tbl_dis_table5_phase2_operations,248
bpu_c0,bench_tbl_dis_table5_phase2_provided,462
bpu_c0,bench_tbl_dis_write_update_trials,80
bpu_c0,bench_way_spread_provider0_blocks,0
bpu_c0,bench_way_spread_provider1_blocks,0
bpu_c0,bench_way_spread_provider2_blocks,0
bpu_c0,bench_way_spread_provider3_blocks,0
bpu_c0,bench_way_spread_provider4_blocks,0
bpu_c0,bench_way_spread_provider5_blocks,128
bpu_c0,cell_area_um2,2176.34
bpu_c0,core_area_um2,70948.9
bpu_c0,die_area_um2,72504.9
bpu_c0,excepted_endpoints,20
bpu_c0,exceptions,8
bpu_c0,hold_slack_ns,0.009622
bpu_c0,max_delays_ns,1.04167
bpu_c0,period_ns,1.04167
bpu_c0,power_mw,196.513
bpu_c0,setup_slack_ns,0.046712
bpu_c0,synth_cells,10818
bpu_c0,timed_endpoints,13164
bpu_c0,wire_length_um,204274
bpu_table,bench_blocks_per_cycle,1
bpu_table,bench_count_delay_edges_0_redirects,2
bpu_table,bench_count_delay_edges_1_redirects,3
bpu_table,bench_count_delay_edges_2_redirects,4
bpu_table,bench_displaced_alloc_displaced,15
bpu_table,bench_displaced_alloc_held_provider,3
bpu_table,bench_displaced_alloc_other_provider,4
bpu_table,bench_displaced_alloc_provider,2
bpu_table,bench_displaced_lookups,280
bpu_table,bench_dropped_updates,0
bpu_table,bench_full_queue_blocks,227
bpu_table,bench_full_queue_cycles,166
bpu_table,bench_full_queue_cycles_at_depth,327
bpu_table,bench_full_queue_largest,40
bpu_table,bench_latency_cycles,6
bpu_table,bench_loop128_blocks_per_cycle,1
bpu_table,bench_loop128_displaced,0
bpu_table,bench_loop128_queue_full_cycles,0
bpu_table,bench_loop1_blocks_per_cycle,1
bpu_table,bench_loop1_displaced,209
bpu_table,bench_loop1_queue_full_cycles,0
bpu_table,bench_loop2_blocks_per_cycle,1
bpu_table,bench_loop2_displaced,0
bpu_table,bench_loop2_one_pair_blocks_per_cycle,1
bpu_table,bench_loop2_one_pair_displaced,155
bpu_table,bench_loop2_one_pair_queue_full_cycles,0
bpu_table,bench_loop2_queue_full_cycles,0
bpu_table,bench_loop36_counts_blocks_per_cycle,1
bpu_table,bench_loop36_counts_displaced,313
bpu_table,bench_loop36_counts_queue_full_cycles,0
bpu_table,bench_loop48_one_pair_blocks_per_cycle,1
bpu_table,bench_loop48_one_pair_displaced,1215
bpu_table,bench_loop48_one_pair_queue_full_cycles,0
bpu_table,bench_loop512_blocks_per_cycle,1
bpu_table,bench_loop512_displaced,231
bpu_table,bench_loop512_queue_full_cycles,0
bpu_table,bench_loop64_blocks_per_cycle,1
bpu_table,bench_loop64_displaced,0
bpu_table,bench_loop64_queue_full_cycles,0
bpu_table,bench_loop7_blocks_per_cycle,1
bpu_table,bench_loop7_displaced,0
bpu_table,bench_loop7_queue_full_cycles,0
bpu_table,bench_parity_chain_lookup_errors,3
bpu_table,bench_parity_chain_rule2_cycles,1
bpu_table,bench_parity_chain_update_errors,1
bpu_table,bench_queue_full_cycles,0
bpu_table,bench_reuse_dropped_updates,877
bpu_table,bench_same_entry_largest_queue,26
bpu_table,bench_same_entry_near_full_cycles,729
bpu_table,bench_same_entry_queue_full_cycles,0
bpu_table,bench_slot1_tagged_slot6_base,125
bpu_table,bench_table0_lookup_parity_errors,2
bpu_table,bench_table0_update_parity_errors,2
bpu_table,bench_table1_allocations_way0_pair0,33
bpu_table,bench_table1_allocations_way0_pair1,32
bpu_table,bench_table1_allocations_way1_pair0,31
bpu_table,bench_table1_allocations_way1_pair1,32
bpu_table,bench_table2_allocations_way0_pair0,33
bpu_table,bench_table2_allocations_way0_pair1,32
bpu_table,bench_table2_allocations_way1_pair0,31
bpu_table,bench_table2_allocations_way1_pair1,32
bpu_table,bench_table3_allocations_way0_pair0,33
bpu_table,bench_table3_allocations_way0_pair1,32
bpu_table,bench_table3_allocations_way1_pair0,31
bpu_table,bench_table3_allocations_way1_pair1,32
bpu_table,bench_table4_allocations_way0_pair0,33
bpu_table,bench_table4_allocations_way0_pair1,32
bpu_table,bench_table4_allocations_way1_pair0,31
bpu_table,bench_table4_allocations_way1_pair1,32
bpu_table,bench_table5_allocations_way0_pair0,33
bpu_table,bench_table5_allocations_way0_pair1,32
bpu_table,bench_table5_allocations_way1_pair0,31
bpu_table,bench_table5_allocations_way1_pair1,32
bpu_table,bench_table5_clear0_dirty_registers,7
bpu_table,bench_table5_clear0_queued,24
bpu_table,bench_table5_clear3_dirty_registers,5
bpu_table,bench_table5_clear3_queued,0
bpu_table,bench_table5_clear6_dirty_registers,7
bpu_table,bench_table5_clear6_queued,2
bpu_table,bench_table5_cycles_at_depth,19
bpu_table,bench_table5_largest_queue,40
bpu_table,bench_table5_queue_full_cycles,62
bpu_table,bench_table5_refilled_entries,8
bpu_table,bench_tagged_queue_full_cycles,0
bpu_table,bench_way_spread_provider0_blocks,0
bpu_table,bench_way_spread_provider1_blocks,0
bpu_table,bench_way_spread_provider2_blocks,0
bpu_table,bench_way_spread_provider3_blocks,0
bpu_table,bench_way_spread_provider4_blocks,0
bpu_table,bench_way_spread_provider5_blocks,128
bpu_table,cell_area_um2,2430.68
bpu_table,core_area_um2,4131.86
bpu_table,die_area_um2,7648.08
bpu_table,excepted_endpoints,0
bpu_table,exceptions,2
bpu_table,hold_slack_ns,0.018024
bpu_table,period_ns,1.04167
bpu_table,power_mw,24.59
bpu_table,setup_slack_ns,0.048476
bpu_table,synth_cells,15536
bpu_table,timed_endpoints,11110
bpu_table,wire_length_um,102618
bpu_table_1080,bench_blocks_per_cycle,1
bpu_table_1080,bench_count_delay_edges_0_redirects,2
bpu_table_1080,bench_count_delay_edges_1_redirects,3
bpu_table_1080,bench_count_delay_edges_2_redirects,4
bpu_table_1080,bench_displaced_alloc_displaced,15
bpu_table_1080,bench_displaced_alloc_held_provider,3
bpu_table_1080,bench_displaced_alloc_other_provider,4
bpu_table_1080,bench_displaced_alloc_provider,2
bpu_table_1080,bench_displaced_lookups,280
bpu_table_1080,bench_dropped_updates,0
bpu_table_1080,bench_fill_decrement_rule2_cycles,1
bpu_table_1080,bench_full_queue_blocks,227
bpu_table_1080,bench_full_queue_cycles,166
bpu_table_1080,bench_full_queue_cycles_at_depth,327
bpu_table_1080,bench_full_queue_largest,40
bpu_table_1080,bench_latency_cycles,6
bpu_table_1080,bench_loop128_blocks_per_cycle,1
bpu_table_1080,bench_loop128_displaced,0
bpu_table_1080,bench_loop128_queue_full_cycles,0
bpu_table_1080,bench_loop1_blocks_per_cycle,1
bpu_table_1080,bench_loop1_displaced,209
bpu_table_1080,bench_loop1_queue_full_cycles,0
bpu_table_1080,bench_loop2_blocks_per_cycle,1
bpu_table_1080,bench_loop2_displaced,0
bpu_table_1080,bench_loop2_one_pair_blocks_per_cycle,1
bpu_table_1080,bench_loop2_one_pair_displaced,155
bpu_table_1080,bench_loop2_one_pair_queue_full_cycles,0
bpu_table_1080,bench_loop2_queue_full_cycles,0
bpu_table_1080,bench_loop36_counts_blocks_per_cycle,1
bpu_table_1080,bench_loop36_counts_displaced,313
bpu_table_1080,bench_loop36_counts_queue_full_cycles,0
bpu_table_1080,bench_loop48_one_pair_blocks_per_cycle,1
bpu_table_1080,bench_loop48_one_pair_displaced,1215
bpu_table_1080,bench_loop48_one_pair_queue_full_cycles,0
bpu_table_1080,bench_loop512_blocks_per_cycle,1
bpu_table_1080,bench_loop512_displaced,231
bpu_table_1080,bench_loop512_queue_full_cycles,0
bpu_table_1080,bench_loop64_blocks_per_cycle,1
bpu_table_1080,bench_loop64_displaced,0
bpu_table_1080,bench_loop64_queue_full_cycles,0
bpu_table_1080,bench_loop7_blocks_per_cycle,1
bpu_table_1080,bench_loop7_displaced,0
bpu_table_1080,bench_loop7_queue_full_cycles,0
bpu_table_1080,bench_parity_chain_lookup_errors,3
bpu_table_1080,bench_parity_chain_rule2_cycles,1
bpu_table_1080,bench_parity_chain_update_errors,1
bpu_table_1080,bench_queue_full_cycles,0
bpu_table_1080,bench_reuse_dropped_updates,877
bpu_table_1080,bench_same_entry_largest_queue,26
bpu_table_1080,bench_same_entry_near_full_cycles,729
bpu_table_1080,bench_same_entry_queue_full_cycles,0
bpu_table_1080,bench_slot1_tagged_slot6_base,125
bpu_table_1080,bench_table0_lookup_parity_errors,2
bpu_table_1080,bench_table0_update_parity_errors,2
bpu_table_1080,bench_table1_allocations_way0_pair0,33
bpu_table_1080,bench_table1_allocations_way0_pair1,32
bpu_table_1080,bench_table1_allocations_way1_pair0,31
bpu_table_1080,bench_table1_allocations_way1_pair1,32
bpu_table_1080,bench_table2_allocations_way0_pair0,33
bpu_table_1080,bench_table2_allocations_way0_pair1,32
bpu_table_1080,bench_table2_allocations_way1_pair0,31
bpu_table_1080,bench_table2_allocations_way1_pair1,32
bpu_table_1080,bench_table3_allocations_way0_pair0,33
bpu_table_1080,bench_table3_allocations_way0_pair1,32
bpu_table_1080,bench_table3_allocations_way1_pair0,31
bpu_table_1080,bench_table3_allocations_way1_pair1,32
bpu_table_1080,bench_table4_allocations_way0_pair0,33
bpu_table_1080,bench_table4_allocations_way0_pair1,32
bpu_table_1080,bench_table4_allocations_way1_pair0,31
bpu_table_1080,bench_table4_allocations_way1_pair1,32
bpu_table_1080,bench_table5_allocations_way0_pair0,33
bpu_table_1080,bench_table5_allocations_way0_pair1,32
bpu_table_1080,bench_table5_allocations_way1_pair0,31
bpu_table_1080,bench_table5_allocations_way1_pair1,32
bpu_table_1080,bench_table5_clear0_dirty_registers,7
bpu_table_1080,bench_table5_clear0_queued,24
bpu_table_1080,bench_table5_clear3_dirty_registers,5
bpu_table_1080,bench_table5_clear3_queued,0
bpu_table_1080,bench_table5_clear6_dirty_registers,7
bpu_table_1080,bench_table5_clear6_queued,2
bpu_table_1080,bench_table5_cycles_at_depth,19
bpu_table_1080,bench_table5_largest_queue,40
bpu_table_1080,bench_table5_queue_full_cycles,62
bpu_table_1080,bench_table5_refilled_entries,8
bpu_table_1080,bench_tagged_queue_full_cycles,0
bpu_table_1080,bench_tbl_dis_0a_blocks_per_cycle,1
bpu_table_1080,bench_tbl_dis_15_blocks_per_cycle,1
bpu_table_1080,bench_tbl_dis_1f_blocks_per_cycle,1
bpu_table_1080,bench_tbl_dis_clear_table1_queued,19
bpu_table_1080,bench_tbl_dis_clear_table2_queued,0
bpu_table_1080,bench_tbl_dis_clear_table3_queued,0
bpu_table_1080,bench_tbl_dis_clear_table4_queued,0
bpu_table_1080,bench_tbl_dis_clear_table5_queued,0
bpu_table_1080,bench_tbl_dis_displaced,5312
bpu_table_1080,bench_tbl_dis_queue_full_cycles,0
bpu_table_1080,bench_tbl_dis_reset_update_trials,36
bpu_table_1080,bench_tbl_dis_table1_phase0_operations,50
bpu_table_1080,bench_tbl_dis_table1_phase0_provided,152
bpu_table_1080,bench_tbl_dis_table1_phase1_operations,0
bpu_table_1080,bench_tbl_dis_table1_phase1_provided,0
bpu_table_1080,bench_tbl_dis_table1_phase2_operations,38
bpu_table_1080,bench_tbl_dis_table1_phase2_provided,129
bpu_table_1080,bench_tbl_dis_table2_phase0_operations,24
bpu_table_1080,bench_tbl_dis_table2_phase0_provided,62
bpu_table_1080,bench_tbl_dis_table2_phase1_operations,0
bpu_table_1080,bench_tbl_dis_table2_phase1_provided,0
bpu_table_1080,bench_tbl_dis_table2_phase2_operations,27
bpu_table_1080,bench_tbl_dis_table2_phase2_provided,63
bpu_table_1080,bench_tbl_dis_table3_phase0_operations,20
bpu_table_1080,bench_tbl_dis_table3_phase0_provided,39
bpu_table_1080,bench_tbl_dis_table3_phase1_operations,0
bpu_table_1080,bench_tbl_dis_table3_phase1_provided,0
bpu_table_1080,bench_tbl_dis_table3_phase2_operations,20
bpu_table_1080,bench_tbl_dis_table3_phase2_provided,54
bpu_table_1080,bench_tbl_dis_table4_phase0_operations,85
bpu_table_1080,bench_tbl_dis_table4_phase0_provided,136
bpu_table_1080,bench_tbl_dis_table4_phase1_operations,0
bpu_table_1080,bench_tbl_dis_table4_phase1_provided,0
bpu_table_1080,bench_tbl_dis_table4_phase2_operations,47
bpu_table_1080,bench_tbl_dis_table4_phase2_provided,130
bpu_table_1080,bench_tbl_dis_table5_phase0_operations,228
bpu_table_1080,bench_tbl_dis_table5_phase0_provided,435
bpu_table_1080,bench_tbl_dis_table5_phase1_operations,0
bpu_table_1080,bench_tbl_dis_table5_phase1_provided,0
bpu_table_1080,bench_tbl_dis_table5_phase2_operations,248
bpu_table_1080,bench_tbl_dis_table5_phase2_provided,462
bpu_table_1080,bench_tbl_dis_write_update_trials,80
bpu_table_1080,bench_way_spread_provider0_blocks,0
bpu_table_1080,bench_way_spread_provider1_blocks,0
bpu_table_1080,bench_way_spread_provider2_blocks,0
bpu_table_1080,bench_way_spread_provider3_blocks,0
bpu_table_1080,bench_way_spread_provider4_blocks,0
bpu_table_1080,bench_way_spread_provider5_blocks,128
bpu_table_1080,cell_area_um2,2432.45
bpu_table_1080,core_area_um2,4131.86
bpu_table_1080,die_area_um2,7648.08
bpu_table_1080,excepted_endpoints,0
bpu_table_1080,exceptions,2
bpu_table_1080,hold_slack_ns,0.018413
bpu_table_1080,period_ns,0.925926
bpu_table_1080,power_mw,27.4909
bpu_table_1080,setup_slack_ns,0.038148
bpu_table_1080,synth_cells,15487
bpu_table_1080,timed_endpoints,11110
bpu_table_1080,wire_length_um,108991
bpu_table_c0,bench_blocks_per_cycle,1
bpu_table_c0,bench_count_delay_edges_0_redirects,2
bpu_table_c0,bench_count_delay_edges_1_redirects,3
bpu_table_c0,bench_count_delay_edges_2_redirects,4
bpu_table_c0,bench_displaced_alloc_displaced,15
bpu_table_c0,bench_displaced_alloc_held_provider,3
bpu_table_c0,bench_displaced_alloc_other_provider,4
bpu_table_c0,bench_displaced_alloc_provider,2
bpu_table_c0,bench_displaced_lookups,280
bpu_table_c0,bench_dropped_updates,0
bpu_table_c0,bench_full_queue_blocks,227
bpu_table_c0,bench_full_queue_cycles,166
bpu_table_c0,bench_full_queue_cycles_at_depth,327
bpu_table_c0,bench_full_queue_largest,40
bpu_table_c0,bench_latency_cycles,6
bpu_table_c0,bench_loop128_blocks_per_cycle,1
bpu_table_c0,bench_loop128_displaced,0
bpu_table_c0,bench_loop128_queue_full_cycles,0
bpu_table_c0,bench_loop1_blocks_per_cycle,1
bpu_table_c0,bench_loop1_displaced,209
bpu_table_c0,bench_loop1_queue_full_cycles,0
bpu_table_c0,bench_loop2_blocks_per_cycle,1
bpu_table_c0,bench_loop2_displaced,0
bpu_table_c0,bench_loop2_one_pair_blocks_per_cycle,1
bpu_table_c0,bench_loop2_one_pair_displaced,155
bpu_table_c0,bench_loop2_one_pair_queue_full_cycles,0
bpu_table_c0,bench_loop2_queue_full_cycles,0
bpu_table_c0,bench_loop36_counts_blocks_per_cycle,1
bpu_table_c0,bench_loop36_counts_displaced,313
bpu_table_c0,bench_loop36_counts_queue_full_cycles,0
bpu_table_c0,bench_loop48_one_pair_blocks_per_cycle,1
bpu_table_c0,bench_loop48_one_pair_displaced,1215
bpu_table_c0,bench_loop48_one_pair_queue_full_cycles,0
bpu_table_c0,bench_loop512_blocks_per_cycle,1
bpu_table_c0,bench_loop512_displaced,231
bpu_table_c0,bench_loop512_queue_full_cycles,0
bpu_table_c0,bench_loop64_blocks_per_cycle,1
bpu_table_c0,bench_loop64_displaced,0
bpu_table_c0,bench_loop64_queue_full_cycles,0
bpu_table_c0,bench_loop7_blocks_per_cycle,1
bpu_table_c0,bench_loop7_displaced,0
bpu_table_c0,bench_loop7_queue_full_cycles,0
bpu_table_c0,bench_parity_chain_lookup_errors,3
bpu_table_c0,bench_parity_chain_rule2_cycles,1
bpu_table_c0,bench_parity_chain_update_errors,1
bpu_table_c0,bench_queue_full_cycles,0
bpu_table_c0,bench_reuse_dropped_updates,877
bpu_table_c0,bench_same_entry_largest_queue,26
bpu_table_c0,bench_same_entry_near_full_cycles,729
bpu_table_c0,bench_same_entry_queue_full_cycles,0
bpu_table_c0,bench_slot1_tagged_slot6_base,125
bpu_table_c0,bench_table0_lookup_parity_errors,2
bpu_table_c0,bench_table0_update_parity_errors,2
bpu_table_c0,bench_table1_allocations_way0_pair0,33
bpu_table_c0,bench_table1_allocations_way0_pair1,32
bpu_table_c0,bench_table1_allocations_way1_pair0,31
bpu_table_c0,bench_table1_allocations_way1_pair1,32
bpu_table_c0,bench_table2_allocations_way0_pair0,33
bpu_table_c0,bench_table2_allocations_way0_pair1,32
bpu_table_c0,bench_table2_allocations_way1_pair0,31
bpu_table_c0,bench_table2_allocations_way1_pair1,32
bpu_table_c0,bench_table3_allocations_way0_pair0,33
bpu_table_c0,bench_table3_allocations_way0_pair1,32
bpu_table_c0,bench_table3_allocations_way1_pair0,31
bpu_table_c0,bench_table3_allocations_way1_pair1,32
bpu_table_c0,bench_table4_allocations_way0_pair0,33
bpu_table_c0,bench_table4_allocations_way0_pair1,32
bpu_table_c0,bench_table4_allocations_way1_pair0,31
bpu_table_c0,bench_table4_allocations_way1_pair1,32
bpu_table_c0,bench_table5_allocations_way0_pair0,33
bpu_table_c0,bench_table5_allocations_way0_pair1,32
bpu_table_c0,bench_table5_allocations_way1_pair0,31
bpu_table_c0,bench_table5_allocations_way1_pair1,32
bpu_table_c0,bench_table5_clear0_dirty_registers,7
bpu_table_c0,bench_table5_clear0_queued,24
bpu_table_c0,bench_table5_clear3_dirty_registers,5
bpu_table_c0,bench_table5_clear3_queued,0
bpu_table_c0,bench_table5_clear6_dirty_registers,7
bpu_table_c0,bench_table5_clear6_queued,2
bpu_table_c0,bench_table5_cycles_at_depth,19
bpu_table_c0,bench_table5_largest_queue,40
bpu_table_c0,bench_table5_queue_full_cycles,62
bpu_table_c0,bench_table5_refilled_entries,8
bpu_table_c0,bench_tagged_queue_full_cycles,0
bpu_table_c0,bench_way_spread_provider0_blocks,0
bpu_table_c0,bench_way_spread_provider1_blocks,0
bpu_table_c0,bench_way_spread_provider2_blocks,0
bpu_table_c0,bench_way_spread_provider3_blocks,0
bpu_table_c0,bench_way_spread_provider4_blocks,0
bpu_table_c0,bench_way_spread_provider5_blocks,128
bpu_table_c0,cell_area_um2,2480.54
bpu_table_c0,core_area_um2,4131.86
bpu_table_c0,die_area_um2,7648.08
bpu_table_c0,excepted_endpoints,0
bpu_table_c0,exceptions,2
bpu_table_c0,hold_slack_ns,0.018024
bpu_table_c0,period_ns,1.04167
bpu_table_c0,power_mw,24.1156
bpu_table_c0,setup_slack_ns,0.048335
bpu_table_c0,synth_cells,15536
bpu_table_c0,timed_endpoints,11110
bpu_table_c0,wire_length_um,102893
