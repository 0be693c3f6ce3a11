set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set kit_folder $build/kit_update
set eco $build/eco
set corners {SS TT FF}
set modes {func shift}
file mkdir $eco

# updated kit at every corner
# The corners share one session and differ by scene, so every library is read once here and
# each scene names its own.
set macro_libraries {}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  lappend macro_libraries $platform/lib/NLDM/$macro.lib
}
foreach corner $corners {
  set libraries($corner) [concat [lsort [glob $kit_folder/lib/$corner/*.lib]] $macro_libraries]
  read_liberty $libraries($corner)
}

read_db $::env(START_DB)

source $platform/setRC.tcl
source $kit_folder/layer_rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7

# timing of every mode and corner on extracted wires
# The port budgets follow the mean clock arrival, so the constraints are read once the wires
# are extracted, as sign-off reads them.
proc extract_wires {spef} {
  global kit_folder
  extract_parasitics -ext_model_file $kit_folder/rcx_patterns.rules
  write_spef $spef
  read_spef -name wires $spef
}

proc read_constraints {} {
  global modes
  set ::clock_tree_built 1
  foreach mode $modes {
    read_sdc -mode $mode constraints/qm_$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc report_scenes {file} {
  global corners modes
  set handle [open $file w]
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      foreach {side name} {max setup min hold} {
        tee -variable paths [list report_checks -path_delay $side -scenes $scene -format end -group_path_count 1]
        set slacks [lmap {all slack} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $paths] {set slack}]
        set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
        puts $handle "$scene $name $worst"
        puts "$scene $name $worst"
      }
    }
  }
  tee -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set violations [regexp -all -line {\(VIOLATED\)$} $limits]
  puts $handle "limit violations $violations"
  puts "limit violations $violations"
  close $handle
}

extract_wires $eco/frozen.spef
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef wires
  }
}
read_constraints
report_scenes $eco/timing_before.txt

# cells and nets before the change
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
remove_fillers
set block [ord::get_db_block]
foreach instance [$block getInsts] {
  set before([$instance getName]) [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
}
proc net_pins {net} {
  lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set connections([$net getName]) [net_pins $net]
  }
}

global_route -start_incremental

# banned cells
# Each is replaced by the cells that its row of the replacement table gives. A single cell with
# the same pins is swapped in place. A split stack is built where the old cell stood, and its
# parts take over the old nets, with a new net for each inner connection.
set handle [open $kit_folder/banned_cells.txt]
set banned [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set banned $name 1
}
close $handle
set handle [open $kit_folder/replacements.txt]
foreach line [split [string trim [read $handle]] \n] {
  regexp {^(\S+)\s+(.*)$} $line all name parts
  set replacement($name) [lmap part [split $parts ";"] {string trim $part}]
}
close $handle

set found {}
foreach instance [$block getInsts] {
  if {[dict exists $banned [[$instance getMaster] getName]]} {
    lappend found $instance
  }
}
puts "banned instances [llength $found]"

set db [ord::get_db]
foreach instance $found {
  set name [$instance getName]
  set master [[$instance getMaster] getName]
  if {![info exists replacement($master)]} {
    error "$name: the banned cell $master has no replacement"
  }
  set parts $replacement($master)
  if {[llength $parts] == 1} {
    replace_cell $name [lindex $parts 0 0]
    puts "swapped $name $master for [lindex $parts 0 0]"
    continue
  }
  set nets [dict create]
  foreach pin [$instance getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  lassign [$instance getLocation] x y
  odb::dbInst_destroy $instance
  set index 0
  foreach part $parts {
    set cell [$db findMaster [lindex $part 0]]
    set new [odb::dbInst_create $block $cell ${name}_eco[incr index]]
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    foreach connection [lrange $part 1 end] {
      lassign [split $connection =] pin source
      if {[string index $source 0] eq ":"} {
        if {![dict exists $nets $source]} {
          dict set nets $source [odb::dbNet_create $block ${name}_eco_net[string range $source 1 end]]
        }
      }
      if {[dict exists $nets $source]} {
        [$new findITerm $pin] connect [dict get $nets $source]
      }
    }
  }
  puts "split $name $master into [lmap part $parts {lindex $part 0}]"
}

# repair under the updated kit, by sizing and buffering alone
# Repair takes the cells that the flow takes. The hold margin is the route stage's own, which
# covers the difference between this extraction and sign-off's.
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL}
set_dont_use [dict keys $banned]
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : {}}]
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : {}}]
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_remap -skip_vt_swap -skip_buffer_removal \
  -skip_last_gasp {*}$setup_options
repair_timing -hold -hold_margin 8 {*}$hold_options
global_connect

# changed cells placed around the locked rest
set locked {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$instance getMaster] getName]
      && [$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement

# wires of the nets whose cells or pins changed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![info exists connections($name)] || $connections($name) ne [net_pins $net]} {
    dict set touched $name $net
    continue
  }
  foreach pin [$net getITerms] {
    set instance [$pin getInst]
    set previous $before([$instance getName])
    if {[lindex $previous 0] ne [[$instance getMaster] getName] || [lindex $previous 1] ne [$instance getLocation]
        || [lindex $previous 2] ne [$instance getOrient]} {
      dict set touched $name $net
      break
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted [dict size $touched]"
global_route -end_incremental -congestion_report_file $eco/congestion.rpt

# fill and detailed route
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
detailed_route -output_drc $eco/route_drc.rpt -verbose 1

write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog $eco/eco.v

# timing after the change
extract_wires $eco/eco.spef
read_constraints
report_scenes $eco/timing_after.txt
set banned_left 0
foreach instance [$block getInsts] {
  if {[dict exists $banned [[$instance getMaster] getName]]} {
    incr banned_left
  }
}
puts "banned instances left $banned_left"
