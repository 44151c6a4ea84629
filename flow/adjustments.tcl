# Global-route adjustments

# Find the canyons, with the mouths that are kept free of cells
source flow/canyons.tcl
lassign [canyon_boxes] west_canyon east_canyon
set canyon_low [expr {[lindex $west_canyon 1] - $mouth_depth}]
set canyon_high [expr {[lindex $west_canyon 3] + $mouth_depth}]
set west_column [expr {[lindex $west_canyon 0] - $mouth_margin}]
set stack_west [expr {[lindex $west_canyon 2] + $mouth_margin}]
set stack_east [expr {[lindex $east_canyon 0] - $mouth_margin}]
set east_column [expr {[lindex $east_canyon 2] + $mouth_margin}]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Open Metal2 in the canyons and their mouths to the light adjustment of the
# upper layers. They hold no cells, so nothing there needs Metal2 for pin access,
# and their vertical tracks are all that joins the north of the block to the
# rest. The router rounds each gcell's tracks down after every cut, so the
# cut outside is taken 0.02 short to land on the core's own track count.
set outside [list \
  [list 0 0 $die_ux $canyon_low] \
  [list 0 $canyon_high $die_ux $die_uy] \
  [list 0 $canyon_low $west_column $canyon_high] \
  [list $stack_west $canyon_low $stack_east $canyon_high] \
  [list $east_column $canyon_low $die_ux $canyon_high]]
foreach {layer adjustment} $layer_adjustments {
  if {![dict exists $canyon_adjustments $layer]} {
    set_global_routing_layer_adjustment $layer $adjustment
    continue
  }
  set open [dict get $canyon_adjustments $layer]
  set_global_routing_layer_adjustment $layer $open
  set cut [expr {1.0 - (1.0 - $adjustment) / (1.0 - $open) - 0.02}]
  foreach region $outside {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $cut
  }
}
puts [format "adjustments: canyons %.2f to %.2f and %.2f to %.2f um, from %.2f to %.2f um" \
  $west_column $stack_west $stack_east $east_column $canyon_low $canyon_high]
