# Global-route adjustments

# Find the canyons with their mouths, and the lanes beside the bank columns,
# which are all kept free of cells
source flow/canyons.tcl
lassign [canyon_boxes] west_canyon east_canyon
set canyon_low [expr {[lindex $west_canyon 1] - $mouth_depth}]
set canyon_high [expr {[lindex $west_canyon 3] + $mouth_depth}]
set open_boxes [list \
  [list [expr {[lindex $west_canyon 0] - $mouth_margin}] $canyon_low [expr {[lindex $west_canyon 2] + $mouth_margin}] $canyon_high] \
  [list [expr {[lindex $east_canyon 0] - $mouth_margin}] $canyon_low [expr {[lindex $east_canyon 2] + $mouth_margin}] $canyon_high] \
  {*}[lane_boxes]]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Shrink each free area to the whole gcells inside it
set open_gcells [lmap box $open_boxes {
  lassign $box low_x low_y high_x high_y
  list [expr {ceil($low_x / $gcell_size - 1e-6) * $gcell_size}] [expr {ceil($low_y / $gcell_size - 1e-6) * $gcell_size}] \
    [expr {floor($high_x / $gcell_size + 1e-6) * $gcell_size}] [expr {floor($high_y / $gcell_size + 1e-6) * $gcell_size}]
}]

# Tile the rest of the die with rectangles that meet on gcell edges.
# The router cuts every gcell that a region touches, so a gcell on the seam
# of two regions that overlap by even a little is cut twice. Each rectangle
# therefore ends one database unit short of the gcell edge that it shares.
set xs [lsort -real -unique [concat 0.0 $die_ux {*}[lmap box $open_gcells {lindex $box 0}] {*}[lmap box $open_gcells {lindex $box 2}]]]
set ys [lsort -real -unique [concat 0.0 $die_uy {*}[lmap box $open_gcells {lindex $box 1}] {*}[lmap box $open_gcells {lindex $box 3}]]]
set outside {}
set short [expr {1.0 / $dbu}]
foreach low_y [lrange $ys 0 end-1] high_y [lrange $ys 1 end] {
  set run_start {}
  foreach low_x [lrange $xs 0 end-1] high_x [lrange $xs 1 end] {
    set free 0
    foreach box $open_gcells {
      lassign $box box_low_x box_low_y box_high_x box_high_y
      if {$box_low_x <= $low_x && $high_x <= $box_high_x && $box_low_y <= $low_y && $high_y <= $box_high_y} {
        set free 1
      }
    }
    if {!$free && $run_start eq {}} {
      set run_start $low_x
    }
    if {$free && $run_start ne {}} {
      lappend outside [list $run_start $low_y [expr {$low_x - $short}] [expr {$high_y - $short}]]
      set run_start {}
    }
  }
  if {$run_start ne {}} {
    lappend outside [list $run_start $low_y $die_ux [expr {$high_y == $die_uy ? $high_y : $high_y - $short}]]
  }
}

# Open Metal2 in the canyons, their mouths and the lanes to the light
# adjustment of the upper layers. They hold no cells, so nothing there needs
# Metal2 for pin access, and their vertical tracks join the north of the
# block and the lower bank channels to the rest. The router rounds each
# gcell's tracks down after every cut, so the cut outside is taken 0.02 short
# to land on the core's own track count.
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
puts [format "adjustments: Metal2 open in %d areas, cut in %d regions" [llength $open_gcells] [llength $outside]]

# Keep the partial gcell column beside each bank column off the vertical
# layers above the lower bank pair's upper pin row, and off Metal4 from the
# gcell below that row. That column holds the macro's edge and keeps about
# four tracks, which the upper bank's last pins need on Metal2, and the
# channel's nets that turn north had crowded in beside them. They now turn
# north one gcell further out, in the lane.
set edge_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {u_[xy]mem.*} [$inst getName]]} {
    lappend edge_rows [expr {[[$inst getBBox] yMin] / double($dbu)}]
  }
}
set pin_rows [lsort -real -unique $edge_rows]
lassign [lane_boxes] west_lane east_lane
foreach lane [list $west_lane $east_lane] side {west east} {
  lassign $lane low_x low_y high_x high_y
  set upper_bank [lindex [lmap row $pin_rows {expr {$row > $low_y ? $row : [continue]}}] 0]
  set column_low [expr {$side eq "west" ? $low_x : $high_x - $gcell_size}]
  set column_high [expr {$side eq "west" ? $low_x + $gcell_size : $high_x}]
  set pin_row [expr {floor($upper_bank / $gcell_size) * $gcell_size}]
  foreach layer {Metal2 Metal4} reserved_low [list [expr {$pin_row + $gcell_size}] [expr {$pin_row - $gcell_size}]] {
    set_global_routing_region_adjustment [list $column_low $reserved_low [expr {$column_high - $short}] [expr {$high_y - $short}]] \
      -layer $layer -adjustment 0.99
    puts [format "adjustments: %s bank column's edge column %.2f to %.2f um kept off %s from %.2f to %.2f um" \
      $side $column_low $column_high $layer $reserved_low $high_y]
  }
}

