set views $::env(VIEWS_DIR)

read_db $::env(START_DB)

# abstract, netlists and layout
# Every used layer is blocked over the whole die here; the notch and the pin slots are cut out
# of the obstructions afterwards.
write_abstract_lef -bloat_occupied_layers $views/qm_abstract.lef
write_verilog $views/qm.v
write_verilog -include_pwr_gnd $views/qm_power.v

# The layout goes into a folder of its own, since the stream reads every LEF beside a DEF.
file mkdir $views/layout
write_def $views/layout/qm.def

# pin order
# Edges run anticlockwise round the L from its south-west corner, and each pin is ranked by
# its distance along its edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set edges [list \
  south [list 0 0 $width 0] \
  east [list $width 0 $width $notch_y] \
  {notch south} [list $width $notch_y $notch_x $notch_y] \
  {notch west} [list $notch_x $notch_y $notch_x $height] \
  north [list $notch_x $height 0 $height] \
  west [list 0 $height 0 0]]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
      set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
      set nearest {}
      set rank 0
      foreach {edge line} $edges {
        incr rank
        lassign $line x1 y1 x2 y2
        set length [expr {hypot($x2 - $x1, $y2 - $y1)}]
        set along [expr {(($x - $x1) * ($x2 - $x1) + ($y - $y1) * ($y2 - $y1)) / $length}]
        set along [expr {min(max($along, 0.0), $length)}]
        set distance [expr {hypot($x1 + $along * ($x2 - $x1) / $length - $x, $y1 + $along * ($y2 - $y1) / $length - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $rank $edge $along]
        }
      }
      lassign $nearest distance rank edge along
      lappend rows [list [$bterm getName] $rank $along $edge [[$box getTechLayer] getName] $x $y]
    }
  }
}
set rows [lsort -integer -index 1 [lsort -real -index 2 $rows]]

set handle [open $views/qm_pins.csv w]
puts $handle "port,edge,order,layer,x_um,y_um"
set order [dict create]
foreach row $rows {
  lassign $row name rank along edge layer x y
  dict incr order $edge
  puts $handle [format "%s,%s,%d,%s,%.3f,%.3f" $name $edge [dict get $order $edge] $layer $x $y]
}
close $handle
