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

# registers behind clock gates
# Each gate's output is followed through the tree's buffers and inverters to the registers.
proc report_gated_registers {} {
  set registers 0
  set gated 0
  set gates 0
  foreach instance [[ord::get_db_block] getInsts] {
    set name [[$instance getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      incr registers
    }
    if {![string match ICG* $name]} continue
    incr gates
    set nets [list [[$instance findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set load [$pin getInst]
        set load_name [[$load getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $load_name]} {
          lappend nets [[$load findITerm Y] getNet]
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $load_name]} {
          incr gated
        }
      }
    }
  }
  puts [format "gated registers: %d of %d (%.1f%%), behind %d clock gates" \
    $gated $registers [expr {100.0 * $gated / max(1, $registers)}] $gates]
}
