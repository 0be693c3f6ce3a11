name,figure,value
qm,bench_cycles,46584
qm,bench_dequeue_cells_per_cycle,1.959
qm,bench_dequeue_hit_latency_edges,6
qm,bench_early_close_capacity_figure,12642
qm,bench_early_close_cells,12650
qm,bench_enqueue_cells_per_cycle,1.973
qm,bench_enqueue_hit_latency_edges,3
qm,bench_full_blocks_released,41
qm,bench_full_blocks_without_cells_outside_bank,246
qm,bench_full_capacity_figure,13010
qm,bench_full_cells,13018
qm,bench_full_empty_open_blocks,29
qm,bench_full_free_bank,3
qm,bench_onestate_enqueue_cells_per_cycle,0.79
qm,bench_refill_capacity_figure,13050
qm,bench_refill_cells,13050
qm,bench_shallow_dequeue_cells_per_cycle,0.544
qm,bench_shallow_enqueue_cells_per_cycle,0.544
qm,bench_spread_dequeue_cells_per_cycle,0.418
qm,bench_spread_enqueue_cells_per_cycle,1.472
qm,cell_area_um2,11049.4
qm,core_area_um2,63895.4
qm,die_area_um2,65059.5
qm,excepted_endpoints,112
qm,exceptions,10
qm,hold_slack_ns,0.003155
qm,max_delays_ns,11.25
qm,period_ns,1.25
qm,power_mw,47.8805
qm,setup_slack_ns,0.167861
qm,synth_cells,65363
qm,timed_endpoints,52474
qm,wire_length_um,911454
