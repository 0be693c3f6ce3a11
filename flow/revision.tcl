set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set kit_folder $build/kit_update
set rev $build/rev
set corners {SS TT FF}
set modes {func shift}
file mkdir $rev

# updated kit at every corner, as in the kit-update ECO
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# connections before the change
foreach instance [$block getInsts] {
  set placed_before([$instance getName]) [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
}
proc net_pins {net} {
  lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set connections([$net getName]) [net_pins $net]
  }
}

# signals of the base design
# The database keeps the netlist's escaped brackets in instance names.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc register {name} {
  set instance [[ord::get_db_block] findInst [escaped $name]]
  if {$instance eq "NULL"} {
    error "no cell $name"
  }
  return $instance
}

# a flop's QN holds the complement of its register, and its D the register's next value
proc inverted {name} {
  [[[register $name] findITerm QN] getNet] getName
}

proc next_value {name} {
  [[[register $name] findITerm D] getNet] getName
}

# patch gates
# Each gate names its cell type, its place near the logic it serves, and its pins. A pin's
# signal is a net of the base design or a new net of the revision, made on first use.
set gates {}
array set new_nets {}

proc signal {name} {
  global new_nets block
  if {[string match "net:*" $name]} {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL"} {
      error "no net [string range $name 4 end]"
    }
    return $net
  }
  if {![info exists new_nets($name)]} {
    set new_nets($name) [odb::dbNet_create $block rev2_$name]
  }
  return $new_nets($name)
}

proc gate {type near args} {
  global gates
  lappend gates [list $type $near $args]
}

set csr u_csr_core
set allocator u_tail_side.u_allocator
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set address_n($bit) net:[inverted "$csr.address\[$bit\]\$_DFFE_PP_"]
}
set pending_n net:[inverted "$csr.pending\$_SDFF_PP0_"]
set write_n net:[inverted "$csr.write\$_DFFE_PP_"]
set init_done_n net:[inverted "$allocator.init_done\$_SDFF_PP0_"]
for {set bit 0} {$bit < 12} {incr bit} {
  set free_n($bit) net:[inverted "$allocator.free_blocks\[$bit\]\$_SDFF_PP0_"]
}
set error_flop [register "$csr.response_error\$_DFFE_PP_"]

# address 0x007
gate NOR2x1 csr A $address_n(0) B $address_n(1) Y a01
gate INVx1 csr A $address_n(2) Y a2
gate NAND2x1 csr A a01 B a2 Y low_n
gate NAND2x1 csr A $address_n(3) B $address_n(4) Y z34_n
gate NAND2x1 csr A $address_n(5) B $address_n(6) Y z56_n
gate NAND2x1 csr A $address_n(7) B $address_n(8) Y z78_n
gate NOR2x1 csr A z34_n B z56_n Y z36
gate INVx1 csr A $address_n(9) Y a9
gate NOR2x1 csr A z78_n B a9 Y z79
gate NAND2x1 csr A z36 B z79 Y high_n
gate NOR2x1 csr A low_n B high_n Y address7

# the address is now known, so the response carries no error
gate INVx1 csr A $pending_n Y pending
gate INVx1 csr A net:[next_value "$csr.response_error\$_DFFE_PP_"] Y error_old_n
gate AOI21x1 csr A1 pending A2 address7 B error_old_n Y error_new

# read and write selects
gate NAND2x1 csr A pending B $write_n Y read_n
gate INVx1 csr A address7 Y address7_n
gate NOR2x1 csr A read_n B address7_n Y read_select
gate INVx1 csr A read_select Y read_select_n
gate BUFx2 csr A read_select_n Y read_select_buffered_n
gate NOR2x1 csr A $pending_n B $write_n Y write
gate NAND2x1 csr A write B address7 Y write_select_n

# FREE_LOW into bits 27:16 of the response
for {set bit 0} {$bit < 12} {incr bit} {
  set data_flop "$csr.response_data\[[expr {$bit + 16}]\]\$_DFFE_PP_"
  gate INVx1 csr A net:[next_value $data_flop] Y data_old_n$bit
  gate OAI21x1 csr A1 read_select_buffered_n A2 low_n$bit B data_old_n$bit Y data_new$bit
}

# free count below FREE_LOW: a borrow chain from bit 0, with the borrow's polarity
# alternating so that each stage is one inverting gate
gate INVx1 allocator A $free_n(0) Y free0
gate NOR2x1 allocator A free0 B low_n0 Y borrow1
for {set bit 1} {$bit < 12} {incr bit} {
  set next [expr {$bit + 1}]
  if {$bit % 2} {
    gate INVx1 allocator A $free_n($bit) Y free$bit
    gate NAND2x1 allocator A free$bit B low_n$bit Y propagate$bit
    gate NOR2x1 allocator A free$bit B low_n$bit Y generate$bit
    gate AOI21x1 allocator A1 propagate$bit A2 borrow$bit B generate$bit Y borrow_n$next
  } else {
    gate INVx1 allocator A low_n$bit Y low$bit
    gate NOR2x1 allocator A $free_n($bit) B low$bit Y propagate_n$bit
    gate NAND2x1 allocator A $free_n($bit) B low$bit Y generate_n$bit
    gate OAI21x1 allocator A1 propagate_n$bit A2 borrow_n$bit B generate_n$bit Y borrow$next
  }
}

# load on a write or a lower count, else hold
gate NAND2x1 allocator A write_select_n B borrow_n12 Y load
gate INVx1 allocator A load Y load_n
gate BUFx2 allocator A load Y load_buffered
gate BUFx2 allocator A load_n Y load_buffered_n
gate BUFx2 allocator A $init_done_n Y initialising
for {set bit 0} {$bit < 12} {incr bit} {
  gate AOI22x1 allocator A1 load_buffered A2 $free_n($bit) B1 load_buffered_n B2 low_n$bit Y low_next$bit
}

# FREE_LOW registers
# The scan mux of each spare flop loads 2,048 while the initialisation runs: SE takes the
# inverted init_done and SI the reset value, so these flops stay outside the scan chains.
gate TIEHIx1 allocator H one
for {set bit 0} {$bit < 12} {incr bit} {
  if {$bit == 11} {
    gate SDFHx1 allocator D low_next$bit SE initialising SI one QN low_n$bit
  } else {
    gate SDFHx1 allocator D low_next$bit SE initialising QN low_n$bit
  }
}

# targets of each group: the register read logic, and the allocator's free count
proc centre {prefix} {
  set sum_x 0
  set sum_y 0
  set count 0
  set prefix [escaped $prefix]
  foreach instance [[ord::get_db_block] getInsts] {
    if {![string equal -length [string length $prefix] $prefix [$instance getName]]} continue
    lassign [$instance getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set target(csr) [centre "$csr.response_data\["]
set target(allocator) [centre "$allocator.free_blocks\["]
set target(allocator) [list [expr {([lindex $target(allocator) 0] + [lindex $target(csr) 0]) / 2}] \
  [expr {([lindex $target(allocator) 1] + [lindex $target(csr) 1]) / 2}]]
foreach group {csr allocator} {
  puts [format "target %s at (%.1f, %.1f) um" $group \
    [expr {[lindex $target($group) 0] / double($dbu)}] [expr {[lindex $target($group) 1] / double($dbu)}]]
}

# unused spares by type: outputs that drive nothing
proc unused_spares {} {
  set pool [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    if {![string match spare_c* [$instance getName]]} continue
    if {[string match *_tie_* [$instance getName]]} continue
    set used 0
    foreach pin [$instance getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      dict lappend pool [[$instance getMaster] getName] $instance
    }
  }
  return $pool
}
set pool [unused_spares]
set spares_before [dict map {type list} $pool {llength $list}]

# each gate on the nearest unused spare of its type
set used {}
set index 0
foreach gate $gates {
  lassign $gate type near pins
  set master ${type}_ASAP7_75t_L
  lassign $target($near) x y
  set best {}
  foreach candidate [expr {[dict exists $pool $master] ? [dict get $pool $master] : {}}] {
    if {[dict exists $used $candidate]} continue
    lassign [$candidate getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
  if {$best eq {}} {
    error "no unused spare $master is left for gate $index"
  }
  lassign $best spare distance
  dict set used $spare $index
  set assigned($index) $spare
  incr index
}

# rewiring
# Spares and their tie nets are held from repair in the base, so the hold is lifted for each
# change and put back on the cell after it.
proc rewire {pin net} {
  set instance [$pin getInst]
  set held [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  foreach wire [list [$pin getNet] $net] {
    if {$wire ne "NULL" && [$wire isDoNotTouch]} {
      $wire setDoNotTouch 0
    }
  }
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  $instance setDoNotTouch $held
}

set index 0
foreach gate $gates {
  lassign $gate type near pins
  set spare $assigned($index)
  foreach {pin name} $pins {
    set net [signal $name]
    rewire [$spare findITerm $pin] $net
  }
  incr index
}

# new data and error into the response registers
rewire [$error_flop findITerm D] [signal error_new]
for {set bit 0} {$bit < 12} {incr bit} {
  set data_flop [register "$csr.response_data\[[expr {$bit + 16}]\]\$_DFFE_PP_"]
  rewire [$data_flop findITerm D] [signal data_new$bit]
}

# revision field 0x02: the tie cells of bits 0 and 1 trade nets
set bit0 [register "$csr.u_revision.g_bit\[0\].g_high.u_tie"]
set bit1 [register "$csr.u_revision.g_bit\[1\].g_low.u_tie"]
set net0 [[$bit0 findITerm H] getNet]
set net1 [[$bit1 findITerm L] getNet]
rewire [$bit0 findITerm H] $net1
rewire [$bit1 findITerm L] $net0

# spares used by type, and left by cluster
set pool_after [unused_spares]
foreach {type count} $spares_before {
  set left [expr {[dict exists $pool_after $type] ? [llength [dict get $pool_after $type]] : 0}]
  puts [format "spares used %-24s %3d of %3d" $type [expr {$count - $left}] $count]
}
set left_by_cluster [dict create]
foreach instance [$block getInsts] {
  if {[regexp {^(spare_c\d+)_} [$instance getName] all cluster]} {
    dict set left_by_cluster $cluster 0
  }
}
dict for {type list} $pool_after {
  foreach instance $list {
    regexp {^(spare_c\d+)_} [$instance getName] all cluster
    dict incr left_by_cluster $cluster
  }
}
foreach cluster [lsort [dict keys $left_by_cluster]] {
  set count [dict get $left_by_cluster $cluster]
  lassign [centre ${cluster}_] x y
  puts [format "spares left %s at (%.1f, %.1f) um: %d" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
}

# cells rewired and nets to route again
set rewired {}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {![info exists connections($name)] || $connections($name) ne $pins} {
    dict set touched $name $net
    foreach pin $pins {
      dict set rewired [lindex $pin 0] 1
    }
    if {[info exists connections($name)]} {
      foreach pin $connections($name) {
        dict set rewired [lindex $pin 0] 1
      }
    }
  }
}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![info exists placed_before($name)] || $placed_before($name) ne [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]} {
    error "cell $name was added, changed or moved"
  }
}
puts "cells rewired [dict size $rewired]"
puts "nets rerouted [dict size $touched]"
set handle [open $rev/rerouted_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# the changed nets routed again, around every other wire and the fill
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $rev/congestion.rpt
detailed_route -output_drc $rev/route_drc.rpt -verbose 1
check_wiring

write_db $rev/rev.odb
write_def $rev/rev.def
write_verilog $rev/rev.v

# timing under the updated kit
extract_wires $rev/rev.spef
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef wires
  }
}
read_constraints
report_scenes $rev/timing.txt
foreach side {max min} {
  report_checks -path_delay $side -through [get_nets rev2_*] -group_path_count 3 > $rev/paths_$side.txt
}
