if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# latency of the port registers
# Sign-off holds the registers on port paths close to their clock's mean arrival, so their
# spread is reported apart from the skew of the whole tree.
proc report_port_registers {clock} {
  set registers {}
  set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
  foreach pin [concat \
      [all_fanout -from $inputs -endpoints_only -flat] \
      [all_fanin -to [all_outputs] -startpoints_only -flat]] {
    dict set registers [get_name [$pin instance]] 1
  }
  set latencies {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin latency} $pins {
      if {[dict exists $registers [get_name [$pin instance]]]} {
        lappend latencies $latency
      }
    }
  }
  if {[llength $latencies] == 0} {
    puts "port registers $clock: none"
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts [format "port registers %s: %d, latency %.1f to %.1f, mean %.1f, spread from the mean %.1f" \
    $clock [llength $latencies] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
}
