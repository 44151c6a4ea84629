# Global route stage

source flow/setup.tcl
read_db $flow_dir/3_place.odb
load_timing

# Route signals on Metal2 to Metal5 with capacity held back for the router
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source flow/adjustments.tcl
puts "groute: routing"
file delete $flow_dir/congestion.rpt
global_route -guide_file $flow_dir/placed.guide \
  -congestion_report_file $flow_dir/congestion.rpt -allow_congestion -verbose

# Measure the overflow that the route leaves
source flow/overflow.tcl
set overflow_report $flow_dir/groute_overflow.rpt
file delete $overflow_report
write_overflow placement $overflow_report

# Report timing on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $flow_dir/4_groute.odb
puts "groute: wrote $flow_dir/4_groute.odb"
