# Routing stage

source flow/setup.tcl
source flow/corners.tcl
read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
load_timing
define_corner_scenes
set_propagated_clock [all_clocks]

# Keep 0.1 ns more hold in hand into the SRAMs, as in the clock tree stage
set sram_hold_extra 0.1
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] \
  [get_pins -of_objects [get_cells * -filter is_memory] -filter is_register_clock]

# Route globally with the adjustments of the global-route stage
# Overflow stops the stage unless ROUTE_ALLOW_CONGESTION is set, because a
# crowded layout can keep the detailed router busy for hours and end dirty.
# The router accepts a route whose overfull gcells have free tracks beside
# them, so the stage judges the overflow that write_overflow measures after
# each of its global routes.
set congestion_option {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion_option -allow_congestion
}
source flow/overflow.tcl
set overflow_report $flow_dir/route_overflow.rpt
file delete $overflow_report
proc judge_overflow {route} {
  global congestion_option overflow_report
  set tracks [write_overflow $route $overflow_report]
  if {$tracks > 0 && $congestion_option eq {}} {
    error "route: $tracks tracks of overflow after the global route $route"
  }
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source flow/adjustments.tcl
puts "route: global route"
file delete $flow_dir/route_congestion.rpt
global_route -guide_file $flow_dir/route.guide -congestion_report_file $flow_dir/route_congestion.rpt \
  {*}$congestion_option -verbose
judge_overflow route_first

# Repair on global-route wires at both corners
# A fifth of each slew and capacitance limit is kept in hand, because routed
# wires run longer than their global routes and sign-off extracts the slow
# corner with 12% more capacitance than the nominal rules. Design rules are
# repaired again after setup repair, whose rebuilt logic can put a weak gate on
# a long wire around a macro.
set rule_margin 20
set hold_margin 0.1
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
puts "route: repairing design rules and timing"
repair_design -slew_margin $rule_margin -cap_margin $rule_margin
repair_timing -setup
repair_design -slew_margin $rule_margin -cap_margin $rule_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental {*}$congestion_option
judge_overflow route_update
global_connect

# Repair antennas with diodes
# The repair keeps 30% under each ratio, so that the detailed routes, which
# run longer than the global ones, stay within the rules.
set diode_cell sg13g2_antennanp
puts "route: repairing antennas"
repair_antennas $diode_cell -ratio_margin 30
check_placement -verbose
global_connect
check_antennas
judge_overflow route_antennas

# Report timing on global-route wires
estimate_parasitics -global_routing
set report $flow_dir/groute_timing.rpt
file delete $report
report_corners $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
write_db $flow_dir/6_1_groute.odb

# Route in detail on Metal2 to Metal5
# The iterations are bounded here, and the make recipe's deadline stops a run
# that goes on too long. A route that does not close leaves its violations in
# the report.
set route_iterations 64
puts "route: detailed route, $route_iterations iterations at most"
detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
check_antennas -report_file $flow_dir/route_antenna.rpt

write_db $flow_dir/6_route.odb
write_def $flow_dir/routed.def
puts "route: wrote $flow_dir/6_route.odb and $flow_dir/routed.def"
