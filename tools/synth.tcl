lassign $argv build sdc banned_list
set rtl [lrange $argv 3 end]
set cells $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# slow corner, LVT only
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $cells/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $cells/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# memories stay black boxes timed by their own views
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $cells/$macro.lib
}

# DFFHQx4 has no scan twin, and SDF* are left for the scan swap after the floorplan.
# The kit's inverting AND-OR cells come only in fractional drives, so these are allowed here: they take the
# flops' inverted outputs without an inverter. The layout's repair still sizes up into whole drives, and
# the hold buffers are left to the layout, whose scan stitching expects whole buffers at the ports.
set handle [open $banned_list]
set banned [split [string trim [read $handle]] \n]
close $handle
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* HB*}
set_dont_use -quiet $banned

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top qm $rtl
read_sdc -read_dir /opt/signoff $sdc

# enables of eight bits or more become clock gates in place of hold multiplexers
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

synthesize -stages $build/synth_stages
write_netlist $build/synth.v

report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
report_checks -path_count 5 > $build/synth_timing.txt
