set stage [file tail $::env(PNR_OUT)]
set grid [[ord::get_db_block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}

# usage and capacity of every gcell by layer, for the heat map, and the
# gcells where usage passes the capacity that the router keeps in the grid
set out [open $::env(PNR_REPORTS)/${stage}_gcells.tsv.gz w]
zlib push gzip $out
puts $out "grid_x $grid_x"
puts $out "grid_y $grid_y"
set summary [open $::env(PNR_REPORTS)/${stage}_congestion_summary.rpt w]
puts $summary [format "%-6s %10s %10s %7s %10s %10s" layer capacity usage used "full gcells" overflow]
set total_overflow 0
foreach layer $layers {
  set name [$layer getName]
  set capacity_sum 0
  set usage_sum 0
  set full 0
  set overflow 0
  for {set x 0} {$x < [llength $grid_x]} {incr x} {
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
      set capacity [expr {int([$grid getCapacity $layer $x $y])}]
      set usage [expr {int([$grid getUsage $layer $x $y])}]
      if {$capacity == 0 && $usage == 0} {
        continue
      }
      puts $out "$name $x $y $capacity $usage"
      incr capacity_sum $capacity
      incr usage_sum $usage
      if {$usage >= $capacity} {
        incr full
      }
      if {$usage > $capacity} {
        incr overflow [expr {$usage - $capacity}]
      }
    }
  }
  set share [expr {$capacity_sum ? 100.0 * $usage_sum / $capacity_sum : 0}]
  puts $summary [format "%-6s %10d %10d %6.1f%% %10d %10d" $name $capacity_sum $usage_sum $share $full $overflow]
  incr total_overflow $overflow
}
close $out
puts $summary "overflow $total_overflow tracks in total"
close $summary
