# OpenSTA's fan-in and fan-out walks under laypnr's names
if {[info commands all_fanout] eq ""} {
  proc all_fanout {args} {
    get_fanout {*}$args
  }
  proc all_fanin {args} {
    get_fanin {*}$args
  }
}
