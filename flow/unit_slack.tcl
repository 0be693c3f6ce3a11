source flow/setup.tcl

# placement parasitics, or those that the global route stage wrote
set stage [expr {[info exists ::env(SLACK_STAGE)] ? $::env(SLACK_STAGE) : "place"}]
if {$stage eq "groute"} {
  # the constraints again once the wires are read, since the port budgets follow the clock arrival
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_spef $build/groute.spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source flow/scan_timing.tcl
} else {
  estimate_parasitics -placement
}

# endpoints of each unit, by instance name
set units {
  "head entry"               {u_head_side.u_head_cache.g_entry*}
  "tail cache"               {u_tail_side.u_tail_cache.*}
  "allocator"                {u_tail_side.u_allocator.*}
  "head cache, shared parts" {u_head_side.u_head_cache.*}
  "CSR counters"             {u_csr_core.u_counter*}
  "descriptor memory inputs" {u_bank*.u_desc_ram.u_macro}
}

set report [open $build/${stage}_unit_slack.txt w]
foreach {unit pattern} $units {
  set cells [get_cells $pattern]
  if {$unit eq "head cache, shared parts"} {
    set shared {}
    foreach cell $cells {
      if {![string match {u_head_side.u_head_cache.g_entry*} [get_full_name $cell]]} {
        lappend shared $cell
      }
    }
    set cells $shared
  }
  set endpoints [get_pins -of_objects $cells -filter "direction == input"]
  set paths [find_timing_paths -to $endpoints -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path ends in the $unit"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report [format "%-26s %8.1f ps  %s" $unit $slack $endpoint]
}
close $report
puts [exec cat $build/${stage}_unit_slack.txt]
