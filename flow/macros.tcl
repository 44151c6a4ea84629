# Macro placement

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs by master and hierarchy
proc find_macros {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set x_banks [find_macros $block RM_IHPSG13_1P_512x32_c2_bm_bist u_xmem.*]
set y_banks [find_macros $block RM_IHPSG13_1P_512x32_c2_bm_bist u_ymem.*]
set imems [find_macros $block RM_IHPSG13_1P_512x64_c2_bm_bist u_imem.*]
if {[llength $x_banks] != 4 || [llength $y_banks] != 4 || [llength $imems] != 2} {
  error "expected 4 X banks, 4 Y banks and 2 IMEMs, found [llength $x_banks], [llength $y_banks] and [llength $imems]"
}

# Snap a coordinate down to the row or site grid of the core
proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Place a macro by its lower left corner and fix it there
proc place_sram {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Stack each bank column down from the north edge of the core as two facing
# pairs. The lower bank of a pair is mirrored so that its pins face up into
# the channel, and the upper one keeps R0 with its pins facing down. Against
# the north edge the columns leave no corner above them, which only the
# canyons would join to the rest of the core.
set bank_rows {}
set y [snap_down [expr {$core_uy - $bank_height}] $core_ly $row_height]
foreach orient {R0 MX R0 MX} gap [list $channel_width [expr {2 * $macro_halo}] $channel_width 0] {
  set bank_rows [linsert $bank_rows 0 [list $y $orient]]
  set y [snap_down [expr {$y - $gap - $bank_height}] $core_ly $row_height]
}
if {[lindex $bank_rows 0 0] < $keepout_size + $macro_halo} {
  error "bank columns reach into the keep-out"
}
set y_column_x [expr {floor(($core_ux - $bank_width - $core_lx) / $site_width) * $site_width + $core_lx}]
foreach x_bank $x_banks y_bank $y_banks row $bank_rows {
  lassign $row y orient
  puts [format "floorplan: %s and %s at y %.2f, %s" $x_bank $y_bank $y $orient]
  place_sram $x_bank $core_lx $y $orient
  place_sram $y_bank $y_column_x $y $orient
}

# Stack the IMEMs in the north centre under the AXI band, pins facing south.
# The stack's west edge stands on the global router's gcell grid, just west
# of the centre. A macro edge inside a gcell leaves a partial gcell column of
# a few tracks, and the adjustment, rounded down, takes a whole one of them;
# the nets that leave the IMEM0 channel's west end turned south there and
# overflowed it while the canyon's full columns had tracks to spare. On the
# east side the stack leaves 0.32 um of its gcell, which holds no track.
set imem_x [expr {floor(($core_lx + $core_ux - $imem_width) / 2 / $gcell_size) * $gcell_size}]
set y [snap_down [expr {$core_uy - $axi_band_height - $imem_height}] $core_ly $row_height]
foreach imem $imems {
  puts [format "floorplan: %s at y %.2f, R0" $imem $y]
  place_sram $imem $imem_x $y R0
  set y [snap_down [expr {$y - $channel_width - $imem_height}] $core_ly $row_height]
}

# Find the canyons and the IMEM0 channel
source flow/canyons.tcl
set canyons [canyon_boxes]
foreach canyon $canyons {
  puts [format "floorplan: canyon from %.2f %.2f to %.2f %.2f um" {*}$canyon]
}
set imem_boxes [lmap imem $imems {[$block findInst $imem] getBBox}]
set stack_west [expr {[[lindex $imem_boxes 0] xMin] / double($dbu)}]
set stack_east [expr {[[lindex $imem_boxes 0] xMax] / double($dbu)}]
set channel_low [expr {[[lindex $imem_boxes 1] yMax] / double($dbu)}]
set channel_high [expr {[[lindex $imem_boxes 0] yMin] / double($dbu)}]

# Keep the ends of the IMEM0 channel for IMEM0's own registers
foreach {low high} [list $stack_west [expr {$stack_west + $channel_end_length}] \
  [expr {$stack_east - $channel_end_length}] $stack_east] {
  create_blockage -region [list $low $channel_low $high $channel_high] -soft
}

# Find the canyons' mouths, where the wires leaving a canyon turn toward
# their pins and need every track
set mouths {}
foreach canyon $canyons {
  lassign $canyon low_x low_y high_x high_y
  lappend mouths [list [expr {$low_x - $mouth_margin}] [expr {$low_y - $mouth_depth}] \
    [expr {$high_x + $mouth_margin}] $low_y]
  lappend mouths [list [expr {$low_x - $mouth_margin}] $high_y \
    [expr {$high_x + $mouth_margin}] [expr {$high_y + $mouth_depth}]]
}
