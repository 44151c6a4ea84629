# Global placement stage

source flow/setup.tcl
read_db $flow_dir/2_floorplan.odb
load_timing
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Hold the tie nets whole through the timing-driven pass, whose repair would
# buffer them into trees
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {[llength [$net getBTerms]] == 0} {
    $net setDoNotTouch 1
  }
}

puts "gplace: timing-driven pass"
global_placement -timing_driven -density $place_density

# Split the tie nets by the placed locations of their pins
source flow/ties.tcl

source flow/spares.tcl
source flow/scan_stitch.tcl

write_db $flow_dir/3_1_gplace.odb
write_def $flow_dir/3_1_gplace.def
write_verilog $flow_dir/3_1_gplace.v
puts "gplace: wrote $flow_dir/3_1_gplace.odb"
