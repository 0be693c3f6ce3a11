set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $build/$stage.def

# cells, memories and pins without the supply wiring
# With a list of nets, only those nets are drawn, highlighted over the cells.
if {[info exists ::env(PICTURE_NETS)]} {
  set handle [open $::env(PICTURE_NETS)]
  foreach name [split [string trim [read $handle]] \n] {
    select -type Net -name "^[string map {[ \\[ ] \\] . \\. $ \\$} $name]\$" -highlight 0
  }
  close $handle
  save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
    -display_option {{Instances/Physical/*} false} \
    $build/${stage}_nets.png
} else {
  save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/*} false} \
    $build/$stage.png
}
