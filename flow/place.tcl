source flow/setup.tcl

# memories placed inside the core and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set memories {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set name [$instance getName]
  set box [$instance getBBox]
  if {![$instance isPlaced]} {
    error "memory $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "memory $name lies outside the core"
  }
  foreach other $memories {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "memories $name and [$other getName] overlap"
    }
  }
  lappend memories $instance
}

# an unconstrained endpoint or unclocked register stops the flow
check_setup -verbose -unconstrained_endpoints -no_clock > $build/place_setup.txt
if {[file size $build/place_setup.txt] > 0} {
  error "constraint gaps, listed in $build/place_setup.txt"
}

# a buffer on every port, so that no port meets logic directly
buffer_ports -inputs -outputs

global_placement -timing_driven -density 0.50

# legal places, so that keep-outs and taps are judged on real rows
detailed_placement
check_placement

# every supply pin on VDD or VSS, and both grids whole
set open_supplies {}
foreach instance [$block getInsts] {
  foreach pin [$instance getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend open_supplies [$instance getName]/[[$pin getMTerm] getName]
    }
  }
}
if {[llength $open_supplies] > 0} {
  error "[llength $open_supplies] supply pins are not on VDD or VSS, such as [lindex $open_supplies 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_design_area
report_cell_usage > $build/place_cells.txt
report_checks -path_delay max -group_path_count 5 > $build/place_timing.txt
report_checks -path_delay min > $build/place_hold.txt
report_wns
report_tns
report_worst_slack -min

write_db $build/place.odb
write_verilog $build/place.v
write_def $build/place.def
