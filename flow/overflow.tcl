# Global-route overflow
#
# The router keeps, for each gcell and routing layer, the tracks that the
# gcell offers and the tracks that its wires, its blockages and the capacity
# held back by the adjustments take. Where the second count exceeds the first,
# the route has overflow. write_overflow sums that excess over every gcell of
# the signal layers and appends it to a report, one line a layer, a total and
# one line for each gcell over its capacity, under the name of the route.
# checks/overflow_check.py judges the reports.

proc write_overflow {route report} {
  global min_signal_layer max_signal_layer
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || $grid eq ""} {
    error "overflow: no gcell grid after the route $route"
  }
  set dbu [$block getDbUnitsPerMicron]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] == 0 || [llength $ys] == 0} {
    error "overflow: empty gcell grid after the route $route"
  }
  set low [[$tech findLayer $min_signal_layer] getRoutingLevel]
  set high [[$tech findLayer $max_signal_layer] getRoutingLevel]
  set lines {}
  set total 0
  set total_gcells 0
  set over_gcells {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
      continue
    }
    set tracks 0
    set gcells 0
    set capacity_sum 0.0
    for {set i 0} {$i < [llength $xs]} {incr i} {
      for {set j 0} {$j < [llength $ys]} {incr j} {
        set capacity [$grid getCapacity $layer $i $j]
        set usage [$grid getUsage $layer $i $j]
        set capacity_sum [expr {$capacity_sum + $capacity}]
        if {$usage > $capacity} {
          set excess [expr {round($usage - $capacity)}]
          incr tracks $excess
          incr gcells
          lappend over_gcells [format "gcell %s %s %.2f %.2f %g %g" $route [$layer getName] \
            [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] $capacity $usage]
        }
      }
    }
    if {$capacity_sum <= 0} {
      error "overflow: layer [$layer getName] has no capacity after the route $route"
    }
    lappend lines [format "layer %s %s %d %d" $route [$layer getName] $tracks $gcells]
    incr total $tracks
    incr total_gcells $gcells
  }
  if {[llength $lines] != $high - $low + 1} {
    error "overflow: found [llength $lines] signal layers, expected [expr {$high - $low + 1}]"
  }
  set channel [open $report a]
  puts $channel [format "route %s %d x %d gcells" $route [llength $xs] [llength $ys]]
  foreach line $lines {
    puts $channel $line
  }
  foreach line $over_gcells {
    puts $channel $line
  }
  puts $channel [format "total %s %d %d" $route $total $total_gcells]
  close $channel
  puts [format "overflow: %s, %d tracks on %d gcells" $route $total $total_gcells]
  return $total
}
