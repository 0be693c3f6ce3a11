set ::clock_tree_built 1
source flow/setup.tcl
source flow/scan_timing.tcl
source flow/clock_report.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# global routes of the last stage again
global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing

# hold at both corners
# The memory data inputs missed hold at FF by about 10 ps when the tree was built and
# repaired at SS alone. The margin covers the extraction that follows.
global_route -start_incremental
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
check_placement

foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 2
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_wiring

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_wns
report_tns
report_worst_slack -min
report_tns -min
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 2
  report_checks -path_delay max -corner $corner -group_path_count 5 > $build/route_timing_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 > $build/route_hold_$corner.txt
}
report_clock_skew
report_port_registers core_clk
report_port_registers reg_clk
report_gated_registers
write_spef $build/route.spef
