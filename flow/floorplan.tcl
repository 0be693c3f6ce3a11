source flow/setup.tcl

# revision bits
# Each bit of the ID register's revision field keeps its own tie cell, which repair would
# otherwise share with the other bits of its value.
foreach instance [[ord::get_db_block] getInsts] {
  if {[string match u_csr_core.u_revision.* [$instance getName]]} {
    $instance setDoNotTouch 1
  }
}

# outline
# A 2:1 rectangle whose north-east quarter is left to the egress scheduler. The outline is
# fixed: 360.72 x 180.36 um, the bounding box at which the first synthesis's cells and the
# memories filled 52% of the L (three quarters of the box). The height is a whole number of
# four-row groups, so the notch's corner falls on a row boundary and a site. No later change
# of the logic moves it; the utilisation that results is reported here and by the
# floorplan check.
set width 360.72
set height 180.36
set cell_area 0.0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "outline: [format %.2f $width] x [format %.2f $height] um, [format %.1f $cell_area] um2 of cells and memories, [format %.1f [expr {100.0 * $cell_area / (0.75 * $width * $height)}]]% of the L"
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# signals on M2 to M7 (M1 is left to cell pins), supplies on M8 and M9
set_routing_layers -signal M2-M7 -clock M4-M7

# notch
# The die stays a rectangle and the notch is taken out of it: no rows, a hard placement
# blockage, and routing obstructions on every layer. Pins on a polygon die's inner edges are
# marked by the router's checker, which sign-off allows no marker of. The row just below the
# notch goes too, since its upper rail would lie half in the obstruction and get no vias.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  if {$row_y + [$site getHeight] < round($notch_y * $dbu)} continue
  set sites [expr {(round($notch_x * $dbu) - $row_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}
create_blockage -region [list $notch_x $notch_y $width $height]
foreach level {1 2 3 4 5 6 7 8 9} {
  odb::dbObstruction_create $block [$tech findLayer M$level] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

# memories
proc place_memory {instance x y orientation} {
  place_macro -macro_name [$instance getName] -location [list $x $y] -orientation $orientation
  $instance setPlacementStatus FIRM
}

proc size_of {instance} {
  set master [$instance getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc find_memories {master pattern} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] ne $master} continue
    if {![regexp $pattern [$instance getName] -> index]} {
      error "memory [$instance getName] carries no index"
    }
    dict set found $index $instance
  }
  return $found
}

set slots [find_memories fakeram_256x128 {bank\\?\[(\d+)\\?\]}]
set descriptors [find_memories fakeram7_256x32 {bank\\?\[(\d+)\\?\]}]
set states [find_memories fakeregfile_128x64 {state\\?\[(\d+)\\?\]}]
if {[dict size $slots] != 8 || [dict size $descriptors] != 8 || [dict size $states] != 4} {
  error "expected 8 slot, 8 descriptor and 4 state memories"
}

# Every memory has its pins on its west edge, so MY turns them east. A bank pair is a slot
# memory facing east, a logic channel, the pair's two descriptor memories stacked one above
# the other and each facing its own bank's channel, a second channel and a slot memory
# facing west.
lassign [size_of [dict get $slots 0]] slot_width slot_height
lassign [size_of [dict get $descriptors 0]] descriptor_width descriptor_height
set channel 10.0
set pair_gap 4.0

# Stacked descriptor memories stand apart, because a wire on the upper one's lowest pin is
# within wide-metal spacing of the lower one's top supply stripe.
set stack_gap 1.0

# queue state, a column near the west edge facing the tail cache
lassign [size_of [dict get $states 0]] state_width state_height
set state_x 8.0
set state_gap [expr {($height - 2 * $margin - 4 * $state_height) / 5}]
foreach index {0 1 2 3} {
  set y [expr {$margin + $state_gap + $index * ($state_height + $state_gap)}]
  place_memory [dict get $states $index] $state_x $y MY
}

# banks 0-3 flush with the north edge
# The placer snaps a memory's origin up to the 48 nm pin grid, so the group starts one grid
# step lower to keep its top edge inside the core.
set x [expr {$state_x + $state_width + 12.0}]
set top [expr {$height - $margin - 0.048}]
foreach east_bank {0 2} {
  set west_bank [expr {$east_bank + 1}]
  set column [expr {$x + $slot_width + $channel}]
  place_memory [dict get $slots $east_bank] $x [expr {$top - $slot_height}] MY
  place_memory [dict get $descriptors $east_bank] $column [expr {$top - $descriptor_height}] R0
  place_memory [dict get $descriptors $west_bank] $column [expr {$top - 2 * $descriptor_height - $stack_gap}] MY
  place_memory [dict get $slots $west_bank] [expr {$column + $descriptor_width + $channel}] [expr {$top - $slot_height}] R0
  set x [expr {$column + $descriptor_width + $channel + $slot_width + $pair_gap}]
}

# banks 4-7 against the east end of the south leg
# Only M6 crosses a slot memory standing the leg's full height, so every slot memory here
# faces west and its bank's descriptor memory faces it across the channel, at the foot of
# the leg. A slot memory then carries only the traffic of the banks east of it, and mirrored
# pairs would have put all four banks' traffic over the first one. The channel left at the
# east edge holds the response stage.
set bank_width [expr {$descriptor_width + $channel + $slot_width}]
set x [expr {$width - $margin - $channel - 4 * $bank_width - 3 * $pair_gap}]
foreach bank {4 5 6 7} {
  place_memory [dict get $descriptors $bank] $x $margin MY
  place_memory [dict get $slots $bank] [expr {$x + $descriptor_width + $channel}] $margin R0
  set x [expr {$x + $bank_width + $pair_gap}]
}

# keep-outs
# The global placer reads neither halos nor missing rows, so each halo is also a hard
# placement blockage.
set halo 2.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  odb::dbBox_create $instance $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$instance getBBox]
  create_blockage -region [list \
    [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $halo)}] \
    [expr {max(0, [ord::dbu_to_microns [$box yMin]] - $halo)}] \
    [expr {min($width, [ord::dbu_to_microns [$box xMax]] + $halo)}] \
    [expr {min($height, [ord::dbu_to_microns [$box yMax]] + $halo)}]]
}

# via-free strip at the state memories' pins
# Their pins stand three tracks apart, next to the ends of the memory's wide M4 supply
# stripes, so a via on such a pin breaks the wide-metal spacing. Blocking M3 and M5 just
# past the pin edge leaves each pin a straight M4 exit.
set strip_dbu [expr {round(0.3 * $dbu)}]
set inside_dbu [expr {round(0.1 * $dbu)}]
dict for {index instance} $states {
  set box [$instance getBBox]
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMax] - $inside_dbu}] [$box yMin] [expr {[$box xMax] + $strip_dbu}] [$box yMax]
  }
}

# pins on the notch's inner edges, next to its corner
# They stand 0.2 um off the notch, because a pin within spacing of its obstruction is a
# routing violation, and each lies on a track of its layer, since the router's checker marks
# a pin that is not. The step of ten tracks keeps the rest on the grid.
proc nearest_track {layer_name value} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set target [expr {round($value * [$block getDbUnitsPerMicron])}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / [$block getDbUnitsPerMicron]}]
}

proc place_edge_pins {names layer x y step_x step_y} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y]
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set pin_step 0.48
set dequeue_pins [port_names {deq0_* deq1_*}]
set event_pins [port_names {evt0_* evt1_*}]
place_edge_pins $dequeue_pins M4 [expr {$notch_x - 0.2}] [nearest_track M4 [expr {$notch_y + 2.0}]] 0 $pin_step
place_edge_pins $event_pins M5 [nearest_track M5 [expr {$notch_x + 2.0}]] [expr {$notch_y - 0.2}] $pin_step 0

# the clock enters below the corner
place_pin -pin_name core_clk -layer M5 -location [list [nearest_track M5 $notch_x] 0] -force_to_die_boundary

# other pins where the hand-off pin view has them
# The view is the contract with the top level, so a change of the logic must move no pin.
set placed [concat $dequeue_pins $event_pins core_clk]
set pin_view [open views/qm_pins.csv]
gets $pin_view
while {[gets $pin_view line] >= 0} {
  lassign [split $line ,] name edge order layer x y
  if {$name in $placed} continue
  place_pin -pin_name $name -layer $layer -location [list $x $y]
  lappend placed $name
}
close $pin_view
set unplaced {}
foreach port [get_ports *] {
  if {[get_name $port] ni $placed && [get_name $port] ni {VDD VSS}} {
    lappend unplaced [get_name $port]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no place in views/qm_pins.csv, such as [lindex $unplaced 0]"
}

# scan flops
source flow/scan_swap.tcl

# taps
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

write_db $build/floorplan.odb
