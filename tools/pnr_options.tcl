# laypnr annotates extracted parasitics for timing only when asked
set extract_options {-for_timing}

# laypnr builds a latency set on register clock pins into the tree as skew
# only when asked
set cts_options {-latency_as_skew}

# laypnr names OpenSTA's all_fanout and all_fanin get_fanout and get_fanin
if {[info commands all_fanout] eq ""} {
  proc all_fanout {args} {
    return [get_fanout {*}[lsearch -all -inline -not -exact $args -flat]]
  }
}
if {[info commands all_fanin] eq ""} {
  proc all_fanin {args} {
    return [get_fanin {*}[lsearch -all -inline -not -exact $args -flat]]
  }
}
