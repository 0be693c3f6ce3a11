source flow/setup.tcl
source flow/scan_timing.tcl

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $build/route.spef

set block [ord::get_db_block]

proc is_buffer {instance} {
  regexp {^(BUF|HB)} [[$instance getMaster] getName]
}

proc is_register {instance} {
  regexp {^(DFF|SDF|DHL|DLL)} [[$instance getMaster] getName]
}

# clock branch of a register: the clock gate nearest above its clock pin, or the root
proc clock_branch {instance} {
  global branches
  set pin [$instance findITerm CLK]
  if {$pin eq "NULL"} {
    return none
  }
  set net [$pin getNet]
  set trail {}
  while {1} {
    set key [$net getName]
    if {[info exists branches($key)]} {
      set found $branches($key)
      break
    }
    lappend trail $key
    set driver NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "NULL"} {
      set found root
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set found [$driver getName]
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      set found [$driver getName]
      break
    }
    set net [[lindex [$driver getITerms] 0] getNet]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  foreach key $trail {
    set branches($key) $found
  }
  return $found
}

# the first cell behind a chain of buffers, from an input pin
proc driver_through_buffers {pin} {
  while {1} {
    set net [$pin getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return port
    }
    set instance [$driver getInst]
    if {![is_buffer $instance]} {
      return $driver
    }
    foreach input [$instance getITerms] {
      if {[$input isInputSignal]} {
        set pin $input
      }
    }
  }
}

# the pins that a chain of buffers feeds in the end
proc loads_through_buffers {instance} {
  set loads {}
  set queue [list $instance]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[is_buffer [$load getInst]]} {
          lappend queue [$load getInst]
        } else {
          lappend loads $load
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend loads port
      }
    }
  }
  return $loads
}

# clock arrival at every register of core_clk, first corner
array set arrival {}
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  dict for {pin latency} $pins {
    set arrival([string map {\\ ""} [get_name [$pin instance]]]) $latency
  }
  break
}

proc latency {instance} {
  global arrival
  set name [string map {\\ ""} [$instance getName]]
  return [expr {[info exists arrival($name)] ? $arrival($name) : ""}]
}

# each hold buffer by the pin that its chain ends on
array set count {}
array set area {}
set total 0
set total_area 0.0
set shift_pairs {}
foreach instance [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$instance getName]]} continue
  set master [$instance getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  incr total
  set total_area [expr {$total_area + $cell_area}]

  # one load decides the kind; a chain to several takes the first
  set loads [loads_through_buffers $instance]
  set load [lindex $loads 0]
  if {$load eq "port"} {
    set kind "func, output port"
  } else {
    set sink [$load getInst]
    set pin_name [[$load getMTerm] getName]
    if {[[$sink getMaster] isBlock]} {
      set kind "func, memory input"
    } elseif {[string match ICG* [[$sink getMaster] getName]]} {
      set kind "func, clock-gate enable"
    } elseif {[is_register $sink] && $pin_name eq "SI"} {
      set source [driver_through_buffers [$sink findITerm SI]]
      if {$source eq "port"} {
        set kind "shift, from a scan input"
      } elseif {![is_register [$source getInst]]} {
        set kind "shift, from a port buffer or lockup"
      } else {
        set from [clock_branch [$source getInst]]
        set to [clock_branch $sink]
        if {$from eq $to} {
          set kind "shift, same clock branch"
        } elseif {$from eq "root" || $to eq "root"} {
          set kind "shift, gated and ungated"
        } else {
          set kind "shift, two gated branches"
        }
        lappend shift_pairs [list [$source getInst] $sink]
      }
    } elseif {[is_register $sink]} {
      set source [driver_through_buffers $load]
      if {$source ne "port" && [is_register [$source getInst]]} {
        set kind "func, register to register direct"
      } else {
        set kind "func, register data through logic"
      }
    } else {
      set kind "func, logic input"
    }
  }
  if {![info exists count($kind)]} {
    set count($kind) 0
    set area($kind) 0.0
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
}

# clock arrival of the chain pairs that needed hold buffers
set later 0
set spread {}
foreach pair $shift_pairs {
  lassign $pair source sink
  set launch [latency $source]
  set capture [latency $sink]
  if {$launch eq "" || $capture eq ""} continue
  lappend spread [expr {$capture - $launch}]
  if {$capture > $launch} {
    incr later
  }
}

set report [open $build/route_hold_buffers.txt w]
puts $report [format "%-40s %7s %10s" "path kind" buffers "area um2"]
foreach kind [lsort [array names count]] {
  puts $report [format "%-40s %7d %10.1f" $kind $count($kind) $area($kind)]
}
puts $report [format "%-40s %7d %10.1f" total $total $total_area]
if {[llength $spread] > 0} {
  set sorted [lsort -real $spread]
  set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts $report [format "scan pairs with hold buffers: %d, capture clock later than launch in %d, median %.1f ps, largest %.1f ps" \
    [llength $spread] $later $middle [lindex $sorted end]]
}
close $report
puts [exec cat $build/route_hold_buffers.txt]
