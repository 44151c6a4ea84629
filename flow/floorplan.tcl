# Floorplan stage

source flow/setup.tcl

puts "floorplan: reading $netlist"
read_verilog $netlist
link_design $design
load_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell area as it will be after the scan swap
set cell_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  if {[dict exists $scan_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_map [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: %d macros, %.0f um2 of cells with scan flops" $macro_count $cell_area]

# Measure the two SRAM masters
set sram32 [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set sram64 [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width [expr {double([$sram32 getWidth]) / $dbu}]
set bank_height [expr {double([$sram32 getHeight]) / $dbu}]
set imem_width [expr {double([$sram64 getWidth]) / $dbu}]
set imem_height [expr {double([$sram64 getHeight]) / $dbu}]

# Derive the outline from the row area that the utilization target needs
set blocked_area [expr {$keepout_size * $keepout_size \
  + 8 * ($bank_width + 2 * $macro_halo) * ($bank_height + 2 * $macro_halo) \
  + 2 * ($imem_width + 2 * $macro_halo) * ($imem_height + 2 * $macro_halo)}]
set core_needed [expr {$cell_area / $utilization_target + $blocked_area}]
set width_by_area [expr {sqrt($core_needed * $aspect_ratio) + 2 * $side_margin}]

# Hold the macro columns with a canyon on each side of the IMEM stack, and the
# X stack, as the least outline
set width_by_macros [expr {2 * $side_margin + 2 * $bank_width + $imem_width + 2 * $canyon_width}]
set stack_height [expr {$keepout_size + 4 * $bank_height + 2 * $channel_width + 4 * $macro_halo}]
set width_by_stack [expr {($stack_height + 2 * $core_margin) * $aspect_ratio}]
set die_width [expr {max($width_by_area, $width_by_macros, $width_by_stack)}]

# Snap the core to whole sites and rows
set core_width [expr {ceil(($die_width - 2 * $side_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $side_margin}]
set core_height [expr {round(($die_width / $aspect_ratio - 2 * $core_margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: outline %.2f x %.2f um (by area %.0f, by macros %.0f, by stack %.0f)" \
  $die_width $die_height $width_by_area $width_by_macros $width_by_stack]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $core_margin [expr {$die_width - $side_margin}] [expr {$die_height - $core_margin}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/macros.tcl

# Block the PLL corner for cells, with a halo as around the macros.
# Global placement lets cells overlap a blockage's edge a little, and rows
# now run along the north edge of the keep-out.
puts "floorplan: keep-out of $keepout_size um in the southwest corner"
set keepout_blocked [expr {$keepout_size + $macro_halo}]
create_blockage -region [list 0 0 $keepout_blocked $keepout_blocked]

# Block the PLL corner for wires, on every layer from Metal1 to TopMetal1
set tech [$db getTech]
set blocking 0
foreach layer [$tech getLayers] {
  if {[$layer getName] eq "Metal1"} {
    set blocking 1
  }
  if {$blocking && [$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer 0 0 [expr {round($keepout_size * $dbu)}] [expr {round($keepout_size * $dbu)}]
  }
  if {[$layer getName] eq "TopMetal1"} {
    set blocking 0
  }
}

# Cut rows under macros and halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Take the rows out of a rectangle, keeping their pieces on either side
proc remove_rows {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] low_x low_y high_x high_y
  set removed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $low_y || [$row_box yMin] >= $high_y
        || [$row_box xMax] <= $low_x || [$row_box xMin] >= $high_x} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set orient [$row getOrient]
    set row_low [$row_box xMin]
    set row_high [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($low_x - $row_low) / $site_dbu}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_low $y $orient HORIZONTAL $west_sites $site_dbu
    }
    set east_start [expr {$row_low + (($high_x - $row_low + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set east_sites [expr {($row_high - $east_start) / $site_dbu}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_dbu
    }
    incr removed
  }
  return $removed
}

# Clear the keep-out, which cut_rows leaves whole
set removed [remove_rows [list 0 0 $keepout_size $keepout_size]]
puts "floorplan: cut $removed rows at the keep-out"

# Take the rows out of the canyons, which carry only wires. Without rows
# they have no rails, and so no strap via stacks to close vertical tracks.
foreach canyon $canyons {
  set removed [remove_rows $canyon]
  puts "floorplan: cut $removed rows in the canyon at [format %.2f [lindex $canyon 0]] um"
}

# Take the rows out of the canyons' mouths too, so that no cell and no strap
# via stack takes their tracks
foreach mouth $mouths {
  set removed [remove_rows $mouth]
  puts "floorplan: cut $removed rows in the mouth at [format "%.2f %.2f" {*}[lrange $mouth 0 1]] um"
}

# Take the rows out of the lanes beside the bank columns, where the lower
# bank pairs' channels open and their nets turn north to the canyons. On the
# X side the rails of those rows gave the TopMetal1 strap next to the column
# a via stack on every row, across the tracks that the turning nets need. On
# the Y side the nearest strap stands in the halo, which has no rows.
foreach lane [lane_boxes] {
  set removed [remove_rows $lane]
  puts [format "floorplan: cut %d rows in the lane from %.2f %.2f to %.2f %.2f um" $removed {*}$lane]
}

source flow/scan_swap.tcl
source flow/pdn.tcl
source flow/pins.tcl

write_db $flow_dir/2_floorplan.odb
puts "floorplan: wrote $flow_dir/2_floorplan.odb"
