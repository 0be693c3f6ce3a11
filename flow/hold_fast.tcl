set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

# fast corner alone
# With both corners in one session a view can mix them, so hold at FF is judged here by
# itself, on the global route's parasitics.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(START_DB)
read_spef $build/groute.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/scan_timing.tcl

report_checks -path_delay min -group_path_count 5 > $build/hold_fast.txt
report_clock_skew
report_worst_slack -min
report_tns -min
