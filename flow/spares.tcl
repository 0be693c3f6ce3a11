source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cluster contents
# The kit has no two-input mux cell, so AOI22 with an inverter on its select stands for one.
set cluster_cells {
  SDFHx1_ASAP7_75t_L 4
  AOI22x1_ASAP7_75t_L 4
  AOI21x1_ASAP7_75t_L 4
  OAI21x1_ASAP7_75t_L 5
  NAND2x1_ASAP7_75t_L 5
  NOR2x1_ASAP7_75t_L 5
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 3
  INVx1_ASAP7_75t_L 8
  TIEHIx1_ASAP7_75t_L 1
  TIELOx1_ASAP7_75t_L 1
}
set tie_cells_per_cluster 4
set seed_reach 45.0
set reach 55.0
set memory_clearance 3.0

# occupied spans of each row, from placed instances and placement blockages
set rows {}
foreach row [$block getRows] {
  lappend rows $row
  set taken($row) {}
}

proc mark_span {x1 y1 x2 y2} {
  global rows taken
  foreach row $rows {
    set row_box [$row getBBox]
    if {$y2 <= [$row_box yMin] || $y1 >= [$row_box yMax]} continue
    if {$x2 <= [$row_box xMin] || $x1 >= [$row_box xMax]} continue
    lappend taken($row) [list $x1 $x2]
  }
}

proc mark_taken {box} {
  mark_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach instance [$block getInsts] {
  if {[$instance isPlaced]} {
    mark_taken [$instance getBBox]
  }
}
foreach blockage [$block getBlockages] {
  mark_taken [$blockage getBBox]
}
# sites near a memory are left free
# The channels between the memories and the strips above them are where the routes crowd, so a
# cluster keeps its clearance from every memory and lands in the open logic beside it.
set clearance_boxes {}
set clearance [expr {round($memory_clearance * $dbu)}]
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  lappend clearance_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

foreach box $clearance_boxes {
  mark_span {*}$box
}

# nearest free site run of a row to x, for a cell of the given width
proc free_site {row x width} {
  global taken
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set spans [lsort -integer -index 0 $taken($row)]
  set best {}
  set start [$row_box xMin]
  foreach span [concat $spans [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span span_min span_max
    if {$span_min - $start >= $width} {
      set wanted [expr {min(max($x - $width / 2, $start), $span_min - $width)}]
      set site [expr {[$row_box xMin] + (($wanted - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$site + $width > $span_min} {
        set site [expr {[$row_box xMin] + (($wanted - [$row_box xMin]) / $site_width) * $site_width}]
      }
      if {$site >= $start && $site + $width <= $span_min} {
        set distance [expr {abs($site + $width / 2 - $x)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $site $distance]
        }
      }
    }
    set start [expr {max($start, $span_max)}]
  }
  return $best
}

proc place_near {instance x y} {
  global rows taken
  set width [[$instance getMaster] getWidth]
  set best {}
  foreach row $rows {
    set row_box [$row getBBox]
    set dy [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
    if {$best ne {} && $dy >= [lindex $best 0]} continue
    set site [free_site $row $x $width]
    if {$site eq {}} continue
    set cost [expr {$dy + [lindex $site 1]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $row [lindex $site 0]]
    }
  }
  if {$best eq {}} {
    error "no free site for [$instance getName]"
  }
  lassign $best cost row site
  $instance setOrient [$row getOrient]
  $instance setLocation $site [[$row getBBox] yMin]
  $instance setPlacementStatus PLACED
  set box [$instance getBBox]
  lappend taken($row) [list [$box xMin] [$box xMax]]
}

# cluster seeds, each at the standard cell farthest from every earlier cluster
# Seeds are added until every cell lies within the seed reach, so clusters follow the
# logic into the channels between the memories.
set positions {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] ne "CORE" || ![$instance isPlaced]} continue
  lassign [$instance getLocation] x y
  lappend positions [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}
# The register read logic and the allocator's free count each get a seed of their own, held in
# place, so that a revision of the registers finds a stock of spares beside them.
proc centre_of {prefix} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach instance [[ord::get_db_block] getInsts] {
    if {![string equal -length [string length $prefix] $prefix [$instance getName]]} continue
    lassign [$instance getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    error "no cell named $prefix*"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set anchors [list [centre_of {u_csr_core.response_data\[}] [centre_of {u_csr_core.address\[}] \
  [centre_of {u_tail_side.u_allocator.free_blocks\[}]]
set points $anchors
set nearest {}
foreach {x y} $positions {
  set distance 1e12
  foreach anchor $anchors {
    set distance [expr {min($distance, abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]))}]
  }
  lappend nearest $distance
}
while 1 {
  set farthest -1
  set index 0
  foreach distance $nearest {
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_index $index
    }
    incr index
  }
  if {$farthest <= $seed_reach * $dbu} break
  set seed_x [lindex $positions [expr {2 * $farthest_index}]]
  set seed_y [lindex $positions [expr {2 * $farthest_index + 1}]]
  lappend points [list $seed_x $seed_y]
  set index 0
  set updated {}
  foreach {x y} $positions distance $nearest {
    lappend updated [expr {min($distance, abs($x - $seed_x) + abs($y - $seed_y))}]
  }
  set nearest $updated
}

# seeds moved to the median of the cells nearest them, which takes them off the die's edges
# and corners into the logic that they serve, then seeds added again wherever a cell is out
# of reach
proc nearest_seed {x y} {
  global points
  set best {}
  set index 0
  foreach point $points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $index $distance]
    }
    incr index
  }
  return $best
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

for {set round 0} {$round < 4} {incr round} {
  array unset members_x
  array unset members_y
  foreach {x y} $positions {
    set index [lindex [nearest_seed $x $y] 0]
    if {$index < [llength $anchors]} continue
    lappend members_x($index) $x
    lappend members_y($index) $y
  }
  set moved $anchors
  set index [llength $anchors]
  foreach point [lrange $points [llength $anchors] end] {
    if {[info exists members_x($index)]} {
      lappend moved [list [median $members_x($index)] [median $members_y($index)]]
    } else {
      lappend moved $point
    }
    incr index
  }
  set points $moved
}

while 1 {
  set farthest -1
  foreach {x y} $positions {
    set distance [lindex [nearest_seed $x $y] 1]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_point [list $x $y]
    }
  }
  if {$farthest <= $seed_reach * $dbu} break
  lappend points $farthest_point
}

# clusters
# Inputs of every spare are tied low by the cluster's own tie cells. Spare flops clock from
# core_clk, so the tree builder puts them on the tree now and a revision needs no clock wire.
set clock_net [[$block findBTerm core_clk] getNet]

set cluster 0
set spares {}
set spare_flops {}
foreach point $points {
  lassign $point x y
  set prefix [format "spare_c%02d" $cluster]
  set members {}
  foreach {master count} $cluster_cells {
    set type [string tolower [lindex [split $master _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set instance [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${type}_$index]
      place_near $instance $x $y
      lappend members $instance
    }
  }
  set ties {}
  for {set index 0} {$index < $tie_cells_per_cluster} {incr index} {
    set instance [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie_$index]
    place_near $instance $x $y
    lappend ties [odb::dbNet_create $block ${prefix}_low_$index]
    [$instance findITerm L] connect [lindex $ties end]
    lappend spares $instance
  }

  set next 0
  foreach instance $members {
    set master [$instance getMaster]
    foreach pin [$instance getITerms] {
      set term [$pin getMTerm]
      if {[$term getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} continue
      if {[$term getName] eq "CLK"} {
        $pin connect $clock_net
        continue
      }
      $pin connect [lindex $ties [expr {$next % $tie_cells_per_cluster}]]
      incr next
    }
    if {[string match SDFH* [$master getName]]} {
      lappend spare_flops $instance
    } else {
      lappend spares $instance
    }
  }
  incr cluster
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Repair must neither remove nor resize a spare gate. Flops stay free, because the tree
# builder stops at a flop that may not be touched.
foreach instance $spares {
  $instance setDoNotTouch 1
  foreach pin [$instance getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
      [$pin getNet] setDoNotTouch 1
    }
  }
}
check_placement

# reach of the clusters
set centres {}
for {set index 0} {$index < $cluster} {incr index} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach instance [$block getInsts] {
    if {![string match [format "spare_c%02d_*" $index] [$instance getName]]} continue
    lassign [$instance getLocation] cell_x cell_y
    incr sum_x $cell_x
    incr sum_y $cell_y
    incr count
  }
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set farthest 0
set farthest_name {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock] || [string match spare_* [$instance getName]]} continue
  if {[[$instance getMaster] getType] ne "CORE"} continue
  lassign [$instance getLocation] cell_x cell_y
  set nearest {}
  foreach centre $centres {
    set distance [expr {abs($cell_x - [lindex $centre 0]) + abs($cell_y - [lindex $centre 1])}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$instance getName]
  }
}
set spare_count [expr {[llength $spares] + [llength $spare_flops]}]
set spare_area 0.0
foreach instance [$block getInsts] {
  if {[string match spare_* [$instance getName]]} {
    set master [$instance getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spares: %d clusters, %d cells, %.1f um2, farthest cell %.1f um from a cluster (%s)" \
  $cluster $spare_count $spare_area [expr {$farthest / double($dbu)}] $farthest_name]
if {$farthest > $reach * $dbu} {
  error "a cell lies more than $reach um from the nearest spare cluster"
}

# stock beside the register read logic, by type
set read_logic [centre_of {u_csr_core.response_data\[}]
set stock [dict create]
foreach instance [$block getInsts] {
  if {![string match spare_c* [$instance getName]] || [string match *_tie_* [$instance getName]]} continue
  lassign [$instance getLocation] x y
  if {abs($x - [lindex $read_logic 0]) + abs($y - [lindex $read_logic 1]) > $reach * $dbu} continue
  dict incr stock [[$instance getMaster] getName]
}
dict for {type count} $stock {
  puts [format "spares within %.0f um of the register read logic: %-22s %d" $reach $type $count]
}

# revision bits beside the register read logic
foreach instance [$block getInsts] {
  if {![string match u_csr_core.u_revision.* [$instance getName]]} continue
  set net [[lindex [lmap pin [$instance getITerms] {expr {[[$pin getMTerm] getIoType] eq "OUTPUT" ? $pin : [continue]}}] 0] getNet]
  lassign [$instance getLocation] tie_x tie_y
  set worst 0
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $instance} continue
    lassign [[$pin getInst] getLocation] load_x load_y
    set worst [expr {max($worst, abs($load_x - $tie_x) + abs($load_y - $tie_y))}]
  }
  puts [format "revision bit %s: %d loads within %.1f um" [$instance getName] \
    [expr {[$net getITermCount] - 1}] [expr {$worst / double($dbu)}]]
}

write_db $build/spares.odb
write_def $build/spares.def
write_verilog $build/spares.v
