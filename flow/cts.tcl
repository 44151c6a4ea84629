# Clock tree stage

source flow/setup.tcl
source flow/corners.tcl
read_db $flow_dir/3_place.odb
load_timing
define_corner_scenes
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic. The
# clock ports are left to the trees.
buffer_ports -inputs -outputs
detailed_placement

# Take the SRAM clock pins off the root net
# The macros are clocked early from the register tree once it stands, so they
# must not become sinks of it.
set core_clock_net [[$block findBTerm core_clk] getNet]
set sram_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# Build both trees
# IHP's Liberty limits every pin to a fanout of 8, clock pins too, so the
# leaves drive 8 sinks at most. The skew limit keeps the builder from spending
# skew on paths, which would move the registers on port paths off the mean.
set cluster_size 8
set skew_limit 0.15
estimate_parasitics -placement
set_cts_config -sink_clustering_size $cluster_size
clock_tree_synthesis -max_skew $skew_limit

# Count port budgets from the mean register arrival
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep 0.1 ns more hold in hand into the SRAMs
# Their data and address pins need up to 0.9 ns of hold at the slow corner,
# and that slack shrank by about 0.1 ns from global-route estimates to the
# extracted wires. The repairs see it as more hold uncertainty at the macro
# clock pins, over the 0.05 ns that the constraints set. Sign-off reads the
# constraints alone.
set sram_hold_extra 0.1
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] \
  [get_pins -of_objects [get_cells * -filter is_memory] -filter is_register_clock]

# List the buffer nets of the core_clk tree with their fanout, arrival and driver
# The builder may drive a level with inverters, so the walk follows them too
# and lists only the nets that carry the clock in its own polarity.
set tree_nets {}
set frontier [list [list $core_clock_net 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    set fanout 0
    set arrival {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {$arrival eq "" && !$inverted} {
        set arrival [rise_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      }
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        lappend next [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $arrival ne ""} {
      lassign [[$driver getInst] getLocation] x y
      lappend tree_nets [list $net $fanout $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  set frontier $next
}
puts "cts: [llength $tree_nets] buffer nets in the core_clk tree"

# Find a tree net near a point that arrives closest to a time
# A tapped net may take one more pin only while it stays within the fanout
# limit. The search widens until a net arrives within the tolerance.
proc find_tap {x y time taps} {
  global tree_nets cluster_size
  set best {}
  foreach radius {100 200 400 800} {
    foreach entry $tree_nets {
      lassign $entry net fanout arrival net_x net_y
      set used [expr {[dict exists $taps $net] ? [dict get $taps $net] : 0}]
      if {$fanout + $used >= $cluster_size || abs($net_x - $x) + abs($net_y - $y) > $radius} {
        continue
      }
      set miss [expr {abs($arrival - $time)}]
      if {![llength $best] || $miss < [lindex $best 1]} {
        set best [list $net $miss $net_x $net_y]
      }
    }
    if {[llength $best] && [lindex $best 1] < 0.04} {
      break
    }
  }
  if {![llength $best]} {
    error "cts: no tree net near ($x, $y) can take another pin"
  }
  return $best
}

# Give each SRAM clock pin a branch of two buffers, tapped early from the tree
# One buffer stands at the tap, so that the long wire loads it and not the
# tree, and one stands beside the macro and gives its clock pin a sharp edge.
# The first tap allows a guess for the delay of the branch.
set sram_clock_lead 0.3
set sram_clock_buffer sg13g2_buf_4
set branch_guess 0.3
set register_mean [mean_clock_arrival core_clk slow]
set sram_target [expr {$register_mean - $sram_clock_lead}]
puts [format "cts: registers at %.3f ns on average, SRAM clocks aimed at %.3f ns" $register_mean $sram_target]
set taps {}
set sram_branches {}
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [find_tap $pin_x $pin_y [expr {$sram_target - $branch_guess}] $taps] net miss tap_x tap_y
  dict incr taps $net
  $iterm connect $net
  set name sram_clock_[llength $sram_branches]
  set near [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin_name] \
    -location [list $pin_x $pin_y] -buffer_name $name -net_name $name]
  set far [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [get_full_name $near]/A] \
    -location [list $tap_x $tap_y] -buffer_name ${name}_tap -net_name ${name}_tap]
  lappend sram_branches [list $pin_name [$block findInst [get_full_name $far]] $pin_x $pin_y]
}

# Move each tap buffer to the tap that makes up for its measured branch
foreach round {1 2 3} {
  estimate_parasitics -placement
  set moved 0
  foreach branch $sram_branches {
    lassign $branch pin_name buffer pin_x pin_y
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set delay [expr {[rise_arrival [get_pins $pin_name]] - [rise_arrival [get_pins [$buffer getName]/A]]}]
    dict incr taps $old_net -1
    lassign [find_tap $pin_x $pin_y [expr {$sram_target - $delay}] $taps] net miss tap_x tap_y
    dict incr taps $net
    if {$net ne $old_net} {
      $input disconnect
      $input connect $net
      $buffer setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
      incr moved
    }
  }
  puts "cts: round $round moved $moved of [llength $sram_branches] SRAM clock branches to another tap"
}

# Repair setup, then hold with a margin into the SRAMs, at both corners
# Hold into IHP's SRAMs needs about 0.1 ns in hand here to pass on the
# extracted wires of sign-off.
set hold_margin 0.1
puts "cts: repairing setup"
repair_timing -setup

# Repair design rules on global-route wires, with the route stage's margins
# Left to the route stage, this repair buffered some 350 nets after its
# global route, and the incremental update of their routes left a track or
# two of overflow in the crossbar. Done here, the buffers are in place before
# that route.
set rule_margin 20
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source flow/adjustments.tcl
global_route -allow_congestion
source flow/overflow.tcl
set overflow_report $flow_dir/cts_overflow.rpt
file delete $overflow_report
write_overflow clock_tree $overflow_report
estimate_parasitics -global_routing
puts "cts: repairing design rules"
repair_design -slew_margin $rule_margin -cap_margin $rule_margin
estimate_parasitics -placement
puts "cts: repairing hold"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report timing with propagated clocks
estimate_parasitics -placement
set report $flow_dir/cts_timing.rpt
file delete $report
report_clock_latency -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_corners $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

# Report the lead of every SRAM clock
report_sram_clocks $flow_dir/sram_clocks.rpt

write_db $flow_dir/5_cts.odb
puts "cts: wrote $flow_dir/5_cts.odb"
