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

# the south leg east of the corner held for its own banks during global placement
# Left free, the placer spread head-cache cells over the south leg, and 36% more nets than in
# release 1.3 crossed bank 4's slot memory on M6, where routing did not close. A region is
# closed to every cell outside its group, so it ends short of the east edge, whose ports'
# buffers need rows, and it goes once the cells have their places.
set dbu [$block getDbUnitsPerMicron]
set leg [odb::dbRegion_create $block south_leg]
odb::dbBox_create $leg [expr {round(196.0 * $dbu)}] [$core yMin] [expr {round(350.0 * $dbu)}] [expr {round(90.18 * $dbu)}]
set leg_group [odb::dbGroup_create $leg south_leg]
foreach instance [$block getInsts] {
  if {[regexp {^u_bank\\?\[[4-7]\\?\]\.|^u_tail_side\.u_allocator\.g_bank\\?\[[4-7]\\?\]\.} [$instance getName]] &&
      ![[$instance getMaster] isBlock]} {
    $leg_group addInst $instance
  }
}

# logic that feeds only the group or the leg's memories
# Synthesis names registers alone, so the banks' logic is found by its loads. Without it the
# logic piled up at the region's edge.
set in_leg [dict create]
foreach instance [$leg_group getInsts] {
  dict set in_leg [$instance getName] 1
}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock] && [[$instance getBBox] xMin] >= round(196.0 * $dbu) &&
      [[$instance getBBox] yMax] <= round(90.18 * $dbu)} {
    dict set in_leg [$instance getName] 1
  }
}
for {set round 0} {$round < 12} {incr round} {
  set added 0
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $in_leg $name] || [[$instance getMaster] isBlock]} continue
    if {[[$instance getMaster] isSequential]} continue
    set loads 0
    set inside 1
    foreach pin [$instance getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      foreach load [[$pin getNet] getITerms] {
        if {[$load getInst] eq $instance} continue
        incr loads
        if {![dict exists $in_leg [[$load getInst] getName]]} {
          set inside 0
          break
        }
      }
      if {[llength [[$pin getNet] getBTerms]] > 0} {
        set inside 0
      }
    }
    if {$inside && $loads > 0} {
      dict set in_leg $name 1
      $leg_group addInst $instance
      incr added
    }
  }
  if {$added == 0} break
}
puts "south leg group: [llength [$leg_group getInsts]] cells"

global_placement -timing_driven -density 0.50
odb::dbGroup_destroy $leg_group
odb::dbRegion_destroy $leg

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
