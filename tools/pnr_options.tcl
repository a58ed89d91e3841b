# laypnr annotates extracted parasitics for timing only when asked
set extract_options {-for_timing}

# laypnr builds a latency set on register clock pins into the tree as skew
# only when asked
set cts_options {-latency_as_skew}

# laypnr's hold repair also pads every end that meets its margin narrowly, over
# the whole block, unless told to repair the ends that miss the margin alone.
# In run r9b that padding was 4,275 of the 10,098 hold buffers.
set hold_options {-hold_missed_only}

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
