set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set corner $::env(CORNERS)
set rules $::env(KIT_RULES)
set kit_folder $build/kit_update

# one corner a session
# With several corners loaded a view can mix them, so setup at SS and hold at FF are each
# timed in a run of their own.
if {[llength $corner] != 1} {
  error "CORNERS must name one corner, not '$corner'"
}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(START_DB)

# rules of the installed or the updated kit
source $platform/setRC.tcl
if {$rules eq "updated"} {
  source $kit_folder/layer_rc.tcl
  set rules_file $kit_folder/rcx_patterns.rules
} elseif {$rules eq "installed"} {
  set rules_file $platform/rcx_patterns.rules
} else {
  error "KIT_RULES must be installed or updated, not '$rules'"
}
set run $kit_folder/${rules}_$corner
file mkdir $run
file delete -force $run/timing.txt

# extraction
extract_parasitics -ext_model_file $rules_file
write_spef $run/qm.spef
read_spef $run/qm.spef

# constraints after the parasitics
# The port budgets follow the mean clock arrival, so the SDC is read once the wires are
# extracted, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# slack of the func mode
report_checks -path_delay max -group_path_count 5 -sort_by_slack > $run/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $run/hold_paths.txt
report_checks -path_delay min_max -format end -group_path_count 10 > $run/endpoints.txt
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -min -digits 1}
} {
  tee -file $run/timing.txt -append $command
}

# banned cells
set handle [open $kit_folder/banned_cells.txt]
set banned [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set banned $name 0
}
close $handle
set total 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [[$instance getMaster] getName]
  if {[dict exists $banned $master]} {
    dict incr banned $master
    incr total
  }
}
set handle [open $run/timing.txt a]
puts $handle "banned instances $total"
dict for {master count} $banned {
  if {$count > 0} {
    puts $handle "banned master $master $count"
  }
}
close $handle
puts "banned instances $total"
