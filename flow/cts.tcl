source flow/setup.tcl
source flow/scan_timing.tcl
source flow/clock_report.tcl

# tree
# The memories' clock pins stay on the tree. Taken off and hung on the nearest leaf after,
# they came up to 120 ps late across long leaf wires and took three times the hold buffers.
# The platform's clock wire is nearly three times as resistive as M5, where the tree is routed.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {*}$tree_options

# register clock brought up to the core clock's latency
# In shift mode both clocks come from one tester edge. The register tree was about 210 ps
# shorter than the core tree, so the crossings into core_clk and the scan output behind the
# reg_clk flops missed hold there. Buffers at its root add the difference.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_net [get_name [get_nets -of_objects [get_ports reg_clk]]]
set delay_cells {}
while {[mean_clock_arrival reg_clk] < [mean_clock_arrival core_clk] - 20.0 && [llength $delay_cells] < 30} {
  lappend delay_cells [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $root_net -buffer_name reg_clk_delay]
  estimate_parasitics -placement
}
set_dont_touch $delay_cells
puts [format "register clock: %d delay cells, mean latency %.1f against %.1f on core_clk" \
  [llength $delay_cells] [mean_clock_arrival reg_clk] [mean_clock_arrival core_clk]]

# constraints again, now against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/scan_timing.tcl

# timing
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_clock_skew
report_port_registers core_clk
report_port_registers reg_clk
report_gated_registers
report_checks -path_delay max -group_path_count 5 > $build/cts_timing.txt
report_checks -path_delay min -group_path_count 5 > $build/cts_hold.txt
report_wns
report_tns
report_worst_slack -min
report_tns -min

write_db $build/cts.odb
write_verilog $build/cts.v
write_def $build/cts.def
