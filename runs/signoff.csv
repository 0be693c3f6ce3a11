name,figure,value
qm,bench_closes_enqueue_cells_per_cycle,1.996
qm,bench_closes_together,64
qm,bench_contended_drain_stall_cycles,0
qm,bench_cycles,84838
qm,bench_dequeue_cells_per_cycle,2
qm,bench_dequeue_hit_latency_edges,6
qm,bench_drain_dequeue_cells_per_cycle,2
qm,bench_early_close_capacity_figure,12642
qm,bench_early_close_cells,12650
qm,bench_enqueue_cells_per_cycle,2
qm,bench_enqueue_hit_latency_edges,3
qm,bench_full_blocks_released,40
qm,bench_full_blocks_without_cells_outside_bank,226
qm,bench_full_capacity_figure,13012
qm,bench_full_cells,13020
qm,bench_full_empty_open_blocks,37
qm,bench_full_free_bank,2
qm,bench_onestate_enqueue_cells_per_cycle,0.79
qm,bench_open_wait_after_miss_cycles,16
qm,bench_open_wait_cycles,6
qm,bench_open_wait_fill_cycles,3
qm,bench_open_wait_served_takes,17
qm,bench_prefetch_trials,9
qm,bench_refill_capacity_figure,12994
qm,bench_refill_cells,13018
qm,bench_release_burst_accept_edges,4
qm,bench_release_burst_bank,5
qm,bench_release_burst_capacity_figure,13026
qm,bench_release_burst_cells,13050
qm,bench_release_burst_ready_low_cycles,0
qm,bench_shallow_dequeue_cells_per_cycle,2
qm,bench_shallow_enqueue_cells_per_cycle,2
qm,bench_skew_taking_edges,17
qm,bench_spread_dequeue_cells_per_cycle,0.551
qm,bench_spread_enqueue_cells_per_cycle,1.031
qm,cell_area_um2,12530.3
qm,core_area_um2,63895.4
qm,die_area_um2,65059.5
qm,excepted_endpoints,112
qm,exceptions,9
qm,hold_slack_ns,0.009403
qm,max_delays_ns,11
qm,period_ns,1
qm,power_mw,50.7882
qm,setup_slack_ns,0.013149
qm,synth_cells,75973
qm,timed_endpoints,75581
qm,wire_length_um,1.15897e+06
qm_eco,bench_closes_enqueue_cells_per_cycle,1.996
qm_eco,bench_closes_together,64
qm_eco,bench_contended_drain_stall_cycles,0
qm_eco,bench_cycles,84838
qm_eco,bench_dequeue_cells_per_cycle,2
qm_eco,bench_dequeue_hit_latency_edges,6
qm_eco,bench_drain_dequeue_cells_per_cycle,2
qm_eco,bench_early_close_capacity_figure,12642
qm_eco,bench_early_close_cells,12650
qm_eco,bench_enqueue_cells_per_cycle,2
qm_eco,bench_enqueue_hit_latency_edges,3
qm_eco,bench_full_blocks_released,40
qm_eco,bench_full_blocks_without_cells_outside_bank,226
qm_eco,bench_full_capacity_figure,13012
qm_eco,bench_full_cells,13020
qm_eco,bench_full_empty_open_blocks,37
qm_eco,bench_full_free_bank,2
qm_eco,bench_onestate_enqueue_cells_per_cycle,0.79
qm_eco,bench_open_wait_after_miss_cycles,16
qm_eco,bench_open_wait_cycles,6
qm_eco,bench_open_wait_fill_cycles,3
qm_eco,bench_open_wait_served_takes,17
qm_eco,bench_prefetch_trials,9
qm_eco,bench_refill_capacity_figure,12994
qm_eco,bench_refill_cells,13018
qm_eco,bench_release_burst_accept_edges,4
qm_eco,bench_release_burst_bank,5
qm_eco,bench_release_burst_capacity_figure,13026
qm_eco,bench_release_burst_cells,13050
qm_eco,bench_release_burst_ready_low_cycles,0
qm_eco,bench_shallow_dequeue_cells_per_cycle,2
qm_eco,bench_shallow_enqueue_cells_per_cycle,2
qm_eco,bench_skew_taking_edges,17
qm_eco,bench_spread_dequeue_cells_per_cycle,0.551
qm_eco,bench_spread_enqueue_cells_per_cycle,1.031
qm_eco,cell_area_um2,12530.2
qm_eco,core_area_um2,63895.4
qm_eco,die_area_um2,65059.5
qm_eco,excepted_endpoints,112
qm_eco,exceptions,9
qm_eco,hold_slack_ns,0.009534
qm_eco,max_delays_ns,11
qm_eco,period_ns,1
qm_eco,power_mw,51.0825
qm_eco,setup_slack_ns,0.015169
qm_eco,synth_cells,75973
qm_eco,timed_endpoints,75581
qm_eco,wire_length_um,1.15897e+06
