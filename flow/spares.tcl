# Spare cell clusters

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Price the budget from the cells placed so far
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set design_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set design_area [expr {$design_area + [master_area [$inst getMaster]]}]
  }
}
set budget [expr {$design_area * $spare_share}]

# Find a free spot in a row near a point, or nothing where macros cover it
proc row_spot {x y radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best {}
  set best_distance $radius
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {double([$box yMin]) / $dbu}]
    set low [expr {double([$box xMin]) / $dbu}]
    set high [expr {double([$box xMax]) / $dbu - 40.0}]
    if {$high < $low} {
      continue
    }
    set spot_x [expr {min(max($x, $low), $high)}]
    set distance [expr {abs($spot_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set site [expr {[[$row getSite] getWidth]}]
      set snapped [expr {[$box xMin] + round(($spot_x * $dbu - [$box xMin]) / $site) * $site}]
      set best [list $snapped [$box yMin] [$row getOrient]]
    }
  }
  return $best
}

# Build one cluster in a row, inputs tied, flops on their clock
set clock_nets [dict create \
  core_clk [[$block findBTerm core_clk] getNet] \
  ring_clk [[$block findBTerm ring_clk] getNet]]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set spare_area 0.0
set spare_cells 0
set spare_flops 0
proc add_cluster {name spot gates flop_clocks} {
  global db block spare_diode spare_flop spare_tie_low spare_tie_high
  global clock_nets scan_enable_net spare_area spare_cells spare_flops
  lassign $spot x y orient
  set low_net [odb::dbNet_create $block ${name}_low]
  set cells [list [list tie_low $spare_tie_low]]
  set index 0
  foreach master [concat $gates $spare_diode] {
    lappend cells [list [string map {sg13g2_ {} _1 {}} $master]_$index $master]
    incr index
  }
  if {[llength $flop_clocks] > 0} {
    set high_net [odb::dbNet_create $block ${name}_high]
    lappend cells [list tie_high $spare_tie_high]
  }
  foreach clock $flop_clocks {
    lappend cells [list flop_$index $spare_flop $clock]
    incr index
  }
  foreach cell $cells {
    lassign $cell suffix master_name clock
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    set spare_area [expr {$spare_area + [master_area $master]}]
    incr spare_cells
    if {$master_name eq $spare_flop} {
      [$inst findITerm D] connect $low_net
      [$inst findITerm RESET_B] connect $high_net
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      [$inst findITerm SCE] connect $scan_enable_net
      incr spare_flops
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $low_net
      }
    }
    foreach pin {L_LO L_HI} net_name [list ${name}_low ${name}_high] {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        $iterm connect [$block findNet $net_name]
      }
    }
    $inst setDoNotTouch 1
  }
  foreach net [list $low_net [$block findNet ${name}_high]] {
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Price one unit of a dense cluster: the gates, a diode and a flop
set unit_area [master_area [$db findMaster $spare_flop]]
foreach master [concat $spare_gates $spare_diode] {
  set unit_area [expr {$unit_area + [master_area [$db findMaster $master]]}]
}
set spot_count 0
set fixed_units 0
foreach {spot_name patterns clock spot_units} $spare_hot_spots {
  if {$spot_units eq "share"} {
    incr spot_count
  } else {
    incr fixed_units $spot_units
  }
}

# Measure how much of each grid tile the rows cover
set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
set rows [expr {int(ceil(($core_uy - $core_ly) / $spare_pitch))}]
set step_x [expr {($core_ux - $core_lx) / $columns}]
set step_y [expr {($core_uy - $core_ly) / $rows}]
set coverage [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [expr {double([$box yMin]) / $dbu}]
  set tile_row [expr {int(($row_y - $core_ly) / $step_y)}]
  set low [expr {double([$box xMin]) / $dbu}]
  set high [expr {double([$box xMax]) / $dbu}]
  for {set column [expr {int(($low - $core_lx) / $step_x)}]} {$column < $columns} {incr column} {
    set tile_low [expr {$core_lx + $column * $step_x}]
    set overlap [expr {min($high, $tile_low + $step_x) - max($low, $tile_low)}]
    if {$overlap <= 0} {
      break
    }
    set tile "$column $tile_row"
    set share [expr {[dict exists $coverage $tile] ? [dict get $coverage $tile] : 0.0}]
    dict set coverage $tile [expr {$share + $overlap * $row_height / ($step_x * $step_y)}]
  }
}

# Keep a cluster in every tile with rows. Where the grid would take more than
# its share of the budget, drop the clusters of the tiles with the fewest rows,
# whose rows the neighbouring clusters still reach.
set grid_budget [expr {$budget - ($spot_count * $spare_min_units + $fixed_units) * $unit_area}]
set gate_area [master_area [$db findMaster $spare_tie_low]]
foreach master [concat $spare_gates $spare_diode] {
  set gate_area [expr {$gate_area + [master_area [$db findMaster $master]]}]
}
set flop_area [expr {[master_area [$db findMaster $spare_flop]] + [master_area [$db findMaster $spare_tie_high]]}]
set tiles [lsort -real -decreasing -stride 2 -index 1 $coverage]
set kept {}
set planned 0.0
foreach {tile share} $tiles {
  lassign $tile column row
  set cost [expr {$gate_area + (($column + $row) % 2 ? 0 : $flop_area)}]
  if {$planned + $cost > $grid_budget && $share < $spare_min_coverage} {
    continue
  }
  set planned [expr {$planned + $cost}]
  lappend kept $tile
}

# Lay the kept clusters, a scan flop in every second tile
set cluster_points {}
foreach tile $kept {
  lassign $tile column row
  set x [expr {$core_lx + ($column + 0.5) * $step_x}]
  set y [expr {$core_ly + ($row + 0.5) * $step_y}]
  set spot [row_spot $x $y [expr {max($step_x, $step_y)}]]
  if {$spot eq {}} {
    continue
  }
  set flops [expr {($column + $row) % 2 ? {} : {core_clk}}]
  add_cluster [format spare_grid_%02d_%02d $column $row] $spot $spare_gates $flops
  lappend cluster_points [list [expr {double([lindex $spot 0]) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}]]
}
set grid_clusters [llength $cluster_points]
set grid_area $spare_area
puts [format "spares: %d grid clusters of %d tiles with rows, at %.1f x %.1f um, %.0f um2" \
  $grid_clusters [dict size $coverage] $step_x $step_y $grid_area]

# Share the rest of the budget among the dense clusters
set units [expr {max($spare_min_units, int(($budget - $grid_area - $fixed_units * $unit_area) / $spot_count / $unit_area))}]

# Put dense clusters around the MAC round stages, each slot's sticky
# saturation flag and the ring logic. A pattern names instances, or with
# net: the driver of a net. Ring clusters alternate ring_clk and core_clk
# flops, so that both ends of a new ring register and its status flag are
# there.
foreach {spot_name patterns clock spot_units} $spare_hot_spots {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  foreach pattern $patterns {
    if {![string match net:* $pattern]} {
      continue
    }
    foreach net [$block getNets] {
      if {![string match [string range $pattern 4 end] [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "spares: no instance matches $patterns for $spot_name"
  }
  set centre_x [expr {$sum_x / $count / $dbu}]
  set centre_y [expr {$sum_y / $count / $dbu}]
  set spot_unit_count [expr {$spot_units eq "share" ? $units : $spot_units}]
  puts [format "spares: %s around %.0f %.0f from %d cells, %d units" $spot_name $centre_x $centre_y $count $spot_unit_count]
  for {set unit 0} {$unit < $spot_unit_count} {incr unit} {
    set offset_x [expr {(($unit % 3) - 1) * 25.0}]
    set offset_y [expr {($unit / 3) * 2 * $row_height * (($unit / 3) % 2 ? -1 : 1)}]
    set spot [row_spot [expr {$centre_x + $offset_x}] [expr {$centre_y + $offset_y}] 60.0]
    if {$spot eq {}} {
      error "spares: no row near $spot_name"
    }
    set unit_clock [expr {$clock eq "ring_clk" && $unit % 2 ? "core_clk" : $clock}]
    add_cluster spare_${spot_name}_$unit $spot $spare_gates $unit_clock
    lappend cluster_points [list [expr {double([lindex $spot 0]) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}]]
  }
}

# Put the spare flops of each clock behind a clock gate that is held off.
# The gate opens on GATE or SCE alike. SCE is tied low, and a metal-only
# change opens the gate by moving SCE onto the tie-high net of a nearby
# cluster. GATE takes scan_en, so that the chains still shift through the
# spare flops. The other way round, with GATE tied, the timer takes the gated
# clock for a constant in every mode and leaves the spare flops untimed in
# shift too.
set gate_index 0
foreach clock {core_clk ring_clk} {
  set flop_clocks {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[dict get $clock_nets $clock] getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $spare_flop} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend flop_clocks $iterm
    }
  }
  if {![llength $flop_clocks]} {
    continue
  }
  set name spare_gate_$gate_index
  set spot [row_spot [expr {$sum_x / [llength $flop_clocks] / $dbu}] [expr {$sum_y / [llength $flop_clocks] / $dbu}] 100.0]
  if {$spot eq {}} {
    error "spares: no row near the middle of the $clock spare flops"
  }
  lassign $spot x y orient
  set low_net [odb::dbNet_create $block ${name}_low]
  set gated_net [odb::dbNet_create $block ${name}_clock]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${name}_tie_low]
  set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate] ${name}_clock_gate]
  foreach inst [list $tie $gate] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    incr spare_cells
  }
  [$tie findITerm L_LO] connect $low_net
  [$gate findITerm SCE] connect $low_net
  [$gate findITerm GATE] connect $scan_enable_net
  [$gate findITerm CLK] connect [dict get $clock_nets $clock]
  [$gate findITerm GCLK] connect $gated_net
  foreach iterm $flop_clocks {
    $iterm disconnect
    $iterm connect $gated_net
  }
  $tie setDoNotTouch 1
  $low_net setDoNotTouch 1
  puts [format "spares: %d %s flops behind %s, held off, at %.0f %.0f" [llength $flop_clocks] $clock \
    [$gate getName] [expr {double([lindex $spot 0]) / $dbu}] [expr {double([lindex $spot 1]) / $dbu}]]
  incr gate_index
}

# Report the share and the farthest any row lies from a cluster
set reach 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [expr {double([$box yMin]) / $dbu}]
  for {set x [expr {double([$box xMin]) / $dbu}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 20.0}]} {
    set nearest 1e9
    foreach point $cluster_points {
      lassign $point point_x point_y
      set nearest [expr {min($nearest, hypot($point_x - $x, $point_y - $row_y))}]
    }
    set reach [expr {max($reach, $nearest)}]
  }
}
puts [format "spares: %d cells, %d flops, %.0f um2, %.2f%% of %.0f um2, every row within %.0f um of a cluster" \
  $spare_cells $spare_flops $spare_area [expr {100.0 * $spare_area / $design_area}] $design_area $reach]
