set ::clock_tree_built 1
source flow/setup.tcl
source flow/scan_timing.tcl
source flow/clock_report.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# route
global_route -congestion_iterations 100 -congestion_report_file $build/groute_congestion.rpt -verbose

# constraints again, with the port budgets against routed clock wires
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/scan_timing.tcl

# timing on the routes
estimate_parasitics -global_routing
report_wns
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt
check_placement

estimate_parasitics -global_routing -spef_file $build/groute.spef
report_design_area
report_clock_skew
report_port_registers core_clk
report_port_registers reg_clk
report_checks -path_delay max -group_path_count 5 > $build/groute_timing.txt
report_checks -path_delay min -group_path_count 5 > $build/groute_hold.txt
report_wns
report_tns
report_worst_slack -min
report_tns -min

write_db $build/groute.odb
write_guides $build/groute.guide
write_verilog $build/groute.v
write_def $build/groute.def
