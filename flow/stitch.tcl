source flow/setup.tcl
source flow/scan_timing.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# clock port behind a net, through clock gates and buffers
proc clock_port {net} {
  global clock_ports
  if {[dict exists $clock_ports $net]} {
    return [dict get $clock_ports $net]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach name {CLK A} {
        set input [$driver findITerm $name]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
          break
        }
      }
    }
  }
  dict set clock_ports $net $port
  return $port
}

# scan flops by clock
set clock_ports {}
set core_flops {}
set register_flops {}
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} continue
  set port [clock_port [[$instance findITerm CLK] getNet]]
  switch $port {
    core_clk {lappend core_flops $instance}
    reg_clk {lappend register_flops $instance}
    default {error "scan flop [$instance getName] is clocked from '$port'"}
  }
}
puts "stitch: [llength $core_flops] core_clk and [llength $register_flops] reg_clk scan flops"

# order by location
# Columns 3 um wide, walked up and down in turn, give a chain that never doubles back. The
# flops behind one clock gate are kept together at the place of their centre, because a chain
# that crosses from one gated branch to another needs hold buffers in shift for the skew.
proc location {instance} {
  set box [$instance getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine_key {x y} {
  global dbu
  set column [expr {$x / (3 * $dbu)}]
  list $column [expr {$column % 2 ? -$y : $y}]
}

proc clock_gate {instance} {
  foreach iterm [[[$instance findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc serpentine {instances} {
  set groups {}
  foreach instance $instances {
    set gate [clock_gate $instance]
    dict lappend groups [expr {$gate eq "" ? [$instance getName] : $gate}] $instance
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    set inner {}
    foreach instance $members {
      lassign [location $instance] x y
      incr sum_x $x
      incr sum_y $y
      lappend inner [list {*}[serpentine_key $x $y] $instance]
    }
    set count [llength $members]
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $inner]] {lindex $entry 2}]
    lappend keyed [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $ordered]
  }
  concat {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_order [serpentine $core_flops]
set register_order [serpentine $register_flops]

# a synchroniser's first stage never ends the register chain
set first_stages {}
set other_stages {}
foreach instance $register_order {
  if {[string match {*_sync.first*} [$instance getName]]} {
    lappend first_stages $instance
  } else {
    lappend other_stages $instance
  }
}
set register_order [concat $first_stages $other_stages]

# chain lengths
# All chains are equal to within one flop. The reg_clk flops end the chain whose stretch of
# the core order lies nearest to them, which gets that many fewer core flops.
set chains 8
set total [expr {[llength $core_order] + [llength $register_order]}]
set register_center {0 0}
if {[llength $register_order] > 0} {
  set sum_x 0
  set sum_y 0
  foreach instance $register_order {
    lassign [location $instance] x y
    incr sum_x $x
    incr sum_y $y
  }
  set register_center [list [expr {$sum_x / [llength $register_order]}] [expr {$sum_y / [llength $register_order]}]]
}
set nearest 0
set best_distance inf
set index 0
foreach instance $core_order {
  set d [distance [location $instance] $register_center]
  if {$d < $best_distance} {
    set best_distance $d
    set nearest $index
  }
  incr index
}
set register_chain [expr {min($chains - 1, $nearest * $chains / [llength $core_order])}]

set start 0
set core_parts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  if {$chain == $register_chain} {
    set length [expr {$length - [llength $register_order]}]
  }
  lappend core_parts [lrange $core_order $start [expr {$start + $length - 1}]]
  incr start $length
}

# each chain runs the way that keeps its port wires short
set oriented {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set part [lindex $core_parts $chain]
  set head [location [lindex $part 0]]
  set tail [location [lindex $part end]]
  set entry [port_location "scan_in\[$chain\]"]
  set exit [expr {$chain == $register_chain ? $register_center : [port_location "scan_out\[$chain\]"]}]
  if {[distance $entry $tail] + [distance $head $exit] < [distance $entry $head] + [distance $tail $exit]} {
    set part [lreverse $part]
  }

  # a synchroniser's first stage never ends a chain
  if {$chain != $register_chain && [string match {*_sync.first*} [[lindex $part end] getName]]} {
    set part [lreplace $part end-1 end [lindex $part end] [lindex $part end-1]]
  }
  lappend oriented $part
}

# lockup latch
# The reg_clk flops follow a latch that is open while core_clk is low, so a shift from the
# core_clk flops into them keeps half a cycle of hold whatever the skew between the trees.
set lockup ""
if {[llength $register_order] > 0} {
  set last_core [lindex $oriented $register_chain end]
  set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup]
  lassign [location $last_core] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  [$lockup findITerm CLK] connect [[$last_core findITerm CLK] getNet]
  [$lockup findITerm D] connect [[$last_core findITerm QN] getNet]
  set lockup_net [odb::dbNet_create $block scan_lockup_q]
  [$lockup findITerm Q] connect $lockup_net
}

# stitch
set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set members [lindex $oriented $chain]
  if {$chain == $register_chain && $lockup ne ""} {
    set members [concat $members [list $lockup] $register_order]
  }
  foreach instance $members {
    if {$instance eq $lockup} {
      set previous $lockup_net
      continue
    }
    set shift_in [$instance findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$instance findITerm QN] getNet]
  }

  # the port buffer, tied low until now, takes the chain's end
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set driver_input [$driver findITerm A]
  set tie_net [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $previous

  # the tie cell goes once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set length [expr {[llength [lindex $oriented $chain]] + ($chain == $register_chain ? [llength $register_order] : 0)}]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length"
  foreach instance $members {
    puts $report "  [$instance getName]"
  }
}
close $report
puts "stitch: chains of [join [lmap part $oriented {llength $part}] { }] core flops, reg_clk flops on chain $register_chain"

# supplies of the new cells
global_connect

# scan_en tree and long scan wires
estimate_parasitics -placement
repair_design
set enable_net [[$block findBTerm scan_en] getNet]
puts "stitch: scan_en drives [llength [$enable_net getITerms]] pins"

detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $build/stitch_timing.txt
report_checks -path_delay min -group_path_count 5 > $build/stitch_hold.txt
report_wns
report_tns
report_worst_slack -min

write_db $build/stitch.odb
write_verilog $build/stitch.v
write_def $build/stitch.def
