# Canyons beside the IMEM stack

# Return the two canyons in microns, west first. Each runs from the X or Y
# column to the IMEM stack, along the height of the stack.
proc canyon_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stack_west 1e12
  set stack_east 0
  set stack_low 1e12
  set stack_high 0
  set west_column 0
  set east_column 1e12
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[string match u_imem.* [$inst getName]]} {
      set stack_west [expr {min($stack_west, [$box xMin])}]
      set stack_east [expr {max($stack_east, [$box xMax])}]
      set stack_low [expr {min($stack_low, [$box yMin])}]
      set stack_high [expr {max($stack_high, [$box yMax])}]
    } elseif {[string match u_xmem.* [$inst getName]]} {
      set west_column [expr {max($west_column, [$box xMax])}]
    } elseif {[string match u_ymem.* [$inst getName]]} {
      set east_column [expr {min($east_column, [$box xMin])}]
    }
  }
  lmap {low high} [list $west_column $stack_west $stack_east $east_column] {
    lmap value [list $low $stack_low $high $stack_high] {expr {double($value) / $dbu}}
  }
}

# Return the lanes beside the X and Y columns in microns, west first, from
# the top of each column's lowest bank up to the canyons. A lane takes the
# gcell that holds the column's inner edge and reaches to the first gcell
# edge past the TopMetal1 strap that stands nearest the column.
proc lane_boxes {} {
  global strap_top_pitch strap_top_width gcell_size lane_extra_gcells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x_edge 0
  set y_edge 1e12
  set lowest_top 1e12
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[string match u_xmem.* [$inst getName]]} {
      set x_edge [expr {max($x_edge, [$box xMax])}]
      set lowest_top [expr {min($lowest_top, [$box yMax])}]
    } elseif {[string match u_ymem.* [$inst getName]]} {
      set y_edge [expr {min($y_edge, [$box xMin])}]
    }
  }
  set x_edge [expr {double($x_edge) / $dbu}]
  set y_edge [expr {double($y_edge) / $dbu}]
  set spacing [expr {$strap_top_pitch / 2}]
  set offset [expr {$strap_top_pitch / 4}]
  set x_strap [expr {$offset + ceil(($x_edge - $offset) / $spacing) * $spacing}]
  set y_strap [expr {$offset + floor(($y_edge - $offset) / $spacing) * $spacing}]
  set low [expr {double($lowest_top) / $dbu}]
  set high [lindex [canyon_boxes] 0 1]
  list \
    [list [expr {floor($x_edge / $gcell_size) * $gcell_size}] $low \
      [expr {(ceil(($x_strap + $strap_top_width / 2) / $gcell_size) + $lane_extra_gcells) * $gcell_size}] $high] \
    [list [expr {(floor(($y_strap - $strap_top_width / 2) / $gcell_size) - $lane_extra_gcells) * $gcell_size}] $low \
      [expr {ceil($y_edge / $gcell_size) * $gcell_size}] $high]
}
