name,figure,value
qm,bench_closes_enqueue_cells_per_cycle,1.996
qm,bench_closes_together,64
qm,bench_contended_drain_stall_cycles,0
qm,bench_cycles,85708
qm,bench_dequeue_cells_per_cycle,2
qm,bench_dequeue_hit_latency_edges,6
qm,bench_drain_dequeue_cells_per_cycle,2
qm,bench_early_close_capacity_figure,12642
qm,bench_early_close_cells,12650
qm,bench_enqueue_cells_per_cycle,2
qm,bench_enqueue_hit_latency_edges,3
qm,bench_full_blocks_released,40
qm,bench_full_blocks_without_cells_outside_bank,227
qm,bench_full_capacity_figure,13014
qm,bench_full_cells,13022
qm,bench_full_empty_open_blocks,37
qm,bench_full_free_bank,2
qm,bench_onestate_enqueue_cells_per_cycle,0.793
qm,bench_open_wait_after_miss_cycles,16
qm,bench_open_wait_cycles,6
qm,bench_open_wait_fill_cycles,3
qm,bench_open_wait_served_takes,17
qm,bench_prefetch_trials,9
qm,bench_refill_capacity_figure,12998
qm,bench_refill_cells,13022
qm,bench_release_burst_accept_edges,4
qm,bench_release_burst_bank,5
qm,bench_release_burst_capacity_figure,13028
qm,bench_release_burst_cells,13052
qm,bench_release_burst_ready_low_cycles,0
qm,bench_shallow_dequeue_cells_per_cycle,1.932
qm,bench_shallow_enqueue_cells_per_cycle,1.932
qm,bench_skew_taking_edges,17
qm,bench_spread_dequeue_cells_per_cycle,0.684
qm,bench_spread_enqueue_cells_per_cycle,1.446
qm,cell_area_um2,12518.3
qm,core_area_um2,63895.4
qm,die_area_um2,65059.5
qm,excepted_endpoints,112
qm,exceptions,9
qm,hold_slack_ns,0.008422
qm,max_delays_ns,11
qm,period_ns,1
qm,power_mw,51.078
qm,setup_slack_ns,0.002083
qm,synth_cells,76038
qm,timed_endpoints,74503
qm,wire_length_um,1.18399e+06
qm_eco,bench_closes_enqueue_cells_per_cycle,1.996
qm_eco,bench_closes_together,64
qm_eco,bench_contended_drain_stall_cycles,0
qm_eco,bench_cycles,85708
qm_eco,bench_dequeue_cells_per_cycle,2
qm_eco,bench_dequeue_hit_latency_edges,6
qm_eco,bench_drain_dequeue_cells_per_cycle,2
qm_eco,bench_early_close_capacity_figure,12642
qm_eco,bench_early_close_cells,12650
qm_eco,bench_enqueue_cells_per_cycle,2
qm_eco,bench_enqueue_hit_latency_edges,3
qm_eco,bench_full_blocks_released,40
qm_eco,bench_full_blocks_without_cells_outside_bank,227
qm_eco,bench_full_capacity_figure,13014
qm_eco,bench_full_cells,13022
qm_eco,bench_full_empty_open_blocks,37
qm_eco,bench_full_free_bank,2
qm_eco,bench_onestate_enqueue_cells_per_cycle,0.793
qm_eco,bench_open_wait_after_miss_cycles,16
qm_eco,bench_open_wait_cycles,6
qm_eco,bench_open_wait_fill_cycles,3
qm_eco,bench_open_wait_served_takes,17
qm_eco,bench_prefetch_trials,9
qm_eco,bench_refill_capacity_figure,12998
qm_eco,bench_refill_cells,13022
qm_eco,bench_release_burst_accept_edges,4
qm_eco,bench_release_burst_bank,5
qm_eco,bench_release_burst_capacity_figure,13028
qm_eco,bench_release_burst_cells,13052
qm_eco,bench_release_burst_ready_low_cycles,0
qm_eco,bench_shallow_dequeue_cells_per_cycle,1.932
qm_eco,bench_shallow_enqueue_cells_per_cycle,1.932
qm_eco,bench_skew_taking_edges,17
qm_eco,bench_spread_dequeue_cells_per_cycle,0.684
qm_eco,bench_spread_enqueue_cells_per_cycle,1.446
qm_eco,cell_area_um2,12519.2
qm_eco,core_area_um2,63895.4
qm_eco,die_area_um2,65059.5
qm_eco,excepted_endpoints,112
qm_eco,exceptions,9
qm_eco,hold_slack_ns,0.008507
qm_eco,max_delays_ns,11
qm_eco,period_ns,1
qm_eco,power_mw,51.393
qm_eco,setup_slack_ns,0.009829
qm_eco,synth_cells,76038
qm_eco,timed_endpoints,74503
qm_eco,wire_length_um,1.18402e+06
