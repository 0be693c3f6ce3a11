set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)

# one corner a session
# With several corners loaded, the fast view takes the slow corner's clock-to-output, which
# hides hold misses at the top.
if {[llength $corner] != 1} {
  error "CORNERS must name one corner, not '$corner'"
}

# the installed kit, or the updated one for the ECO's views
if {[info exists ::env(KIT_FOLDER)] && $::env(KIT_FOLDER) ne ""} {
  set kit $::env(KIT_FOLDER)
  read_liberty [lsort [glob $kit/lib/$corner/*.lib]]
  set rules $kit/rcx_patterns.rules
} else {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  set rules $platform/rcx_patterns.rules
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(START_DB)
source $platform/setRC.tcl
if {[info exists kit]} {
  source $kit/layer_rc.tcl
}

# extraction
extract_parasitics -ext_model_file $rules
write_spef $views/qm_$corner.spef
read_spef $views/qm_$corner.spef

# functional constraints, read once the wires are extracted
# The port budgets follow the mean clock arrival, so the SDC comes after the parasitics. A
# name that matches nothing only warns, so any warning stops the session.
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set sdc_warnings [regexp -all -inline -line {^\[WARNING .*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  error "the constraints gave [llength $sdc_warnings] warnings, the first: [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min_max -format end -group_path_count 2

write_timing_model -library_name qm_$corner -cell_name qm $views/qm_$corner.lib
