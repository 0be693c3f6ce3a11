set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set mode $::env(MODE)

# slow corner, on the parasitics of its own session
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(START_DB)
read_spef $views/qm_SS.spef

# the mode's constraints, written out with each port budget resolved to its reference pin
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set sdc_warnings [regexp -all -inline -line {^\[WARNING .*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  error "the constraints gave [llength $sdc_warnings] warnings, the first: [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_sdc $views/qm_$mode.sdc
