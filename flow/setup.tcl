set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

# corners, the slow one alone unless a stage asks for both
# Hold repair runs with the fast corner loaded too, since the slow corner alone hides the
# fast memory inputs. The memories have a typical view only, read at every corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}

# design
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $build/synth.v
  link_design qm
}

# constraints
# The timer only warns where a name in them matches nothing, so every warning while they are
# read stops the stage.
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set sdc_warnings [regexp -all -inline -line {^\[WARNING .*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  error "the constraints gave [llength $sdc_warnings] warnings, the first: [lindex $sdc_warnings 0]"
}

source $platform/setRC.tcl

# M8 and M9 carry no resistance in the platform, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# cells
# Flops and clock gates stay LVT. The banned list is derived from the kit at build time.
set handle [open $build/banned_cells.txt]
set banned [split [string trim [read $handle]] \n]
close $handle
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL}
set_dont_use [lsearch -all -inline -regexp $banned {_(L|SL)$}]
