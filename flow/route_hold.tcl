set ::clock_tree_built 1
source flow/setup.tcl
source flow/scan_timing.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc hold_buffers {} {
  set count 0
  set area 0.0
  foreach instance [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$instance getName]]} continue
    set master [$instance getMaster]
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $count $area]
}

# worst hold slack at the memory inputs over both corners
# The flow's constraints leave scan_en free, so these paths are those of both modes.
proc memory_hold {} {
  set pins {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    foreach pin [$instance getITerms] {
      set term [$pin getMTerm]
      if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
      if {[string match clk* [$term getName]]} continue
      lappend pins [$instance getName]/[$term getName]
    }
  }
  set worst {}
  set worst_pin {}
  foreach pin [get_pins $pins] {
    set slack [get_property $pin slack_min]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin [llength $pins]]
}

proc extract_and_report {stage} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  lassign [hold_buffers] count area
  lassign [memory_hold] worst pin inputs
  puts [format "%s: %d hold buffers, %.1f um2; worst memory input hold %.1f ps at %s (%d inputs)" \
    $stage $count $area $worst $pin $inputs]
  report_worst_slack -min
  report_worst_slack -max
  return $worst
}

# routed design as it stands
extract_and_report "before repair"

# hold repair on the routed wires
# Routing takes part of the margin that the route stage gave the memory inputs, whose views
# are typical only. Repair here works on extracted wires, and only the nets that it changes
# are routed again.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_hold_congestion.rpt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
detailed_route -output_drc $build/route_hold_drc.rpt -verbose 1
check_wiring

write_db $build/route_hold.odb
write_def $build/route_hold.def
write_verilog $build/route_hold.v

set worst [extract_and_report "after repair"]
if {$worst < 5.0} {
  error "a memory input keeps only $worst ps of hold"
}
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 2
}
write_spef $build/route_hold.spef
