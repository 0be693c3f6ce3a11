set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $build/groute.def

# global routes again, for the congestion map
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -allow_congestion

set hidden {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}
            -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false}}
save_image -resolution 0.25 {*}$hidden -display_option {{Heat Maps/Routing Congestion} true} \
  $build/groute_congestion.png
save_image -resolution 0.25 {*}$hidden -display_option {{Heat Maps/Placement Density} true} \
  $build/groute_density.png
