# Floorplan and scan targets

source flow/config.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/placed.def"}]
set legal [expr {[info exists ::env(CHECK_LEGAL)] ? $::env(CHECK_LEGAL) : 1}]
set passed 0
set failed 0

# Report one target
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check $name: PASS ($detail)"
  } else {
    incr failed
    puts "check $name: FAIL ($detail)"
  }
}

# Read the placed design with its constraints
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
puts "check: reading $def_file"
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Flag every constraint that names nothing
utl::teeStringBegin
read_sdc $flow_sdc
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log]
result constraints [expr {$sdc_warnings == 0}] "$sdc_warnings warnings reading $flow_sdc"

# List what one class of check_setup finds
proc setup_items {flag} {
  utl::teeStringBegin
  check_setup -verbose $flag
  set text [utl::teeStringEnd]
  lmap {line name} [regexp -all -inline -line {^  (\S+)$} $text] {set name}
}

# Tell whether every path from or to a pin or port has a finite required time
proc bounded {direction name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0} {
    return 0
  }
  set ends [find_timing_paths $direction $object -path_delay max]
  foreach end $ends {
    if {abs([$end slack]) > 1.0} {
      return 0
    }
  }
  expr {[llength $ends] > 0}
}

# Flag unconstrained endpoints and inputs, unclocked registers and loops.
# An input or endpoint that only a set_max_delay bounds, such as a reset
# port, counts as constrained.
set open_items {}
foreach name [setup_items -unconstrained_endpoints] {
  if {![bounded -to $name]} {
    lappend open_items "endpoint $name"
  }
}
foreach name [setup_items -no_input_delay] {
  if {![bounded -from $name]} {
    lappend open_items "input $name"
  }
}
foreach flag {-no_clock -multiple_clock -loops -generated_clocks} {
  foreach name [setup_items $flag] {
    lappend open_items "[string range $flag 1 end] $name"
  }
}
result endpoints [expr {[llength $open_items] == 0}] \
  [expr {[llength $open_items] ? [join [lrange $open_items 0 9] {; }] : "every endpoint and input is constrained"}]

# Check every supply pin and the grid of both nets
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDD")} {
      incr open_pins
    }
    if {$type eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VSS")} {
      incr open_pins
    }
  }
}

# Judge cells on the rails only once they are legal
set grid_options [expr {$legal ? {} : {-floorplanning}}]
set grid_ok 1
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} connected] || !$connected} {
    set grid_ok 0
  }
}
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && [[$bterm getNet] getName] in {VDD VSS}} {
    incr supply_pins
  }
}
result supplies [expr {$open_pins == 0 && $grid_ok && $supply_pins == 2}] \
  "$open_pins supply pins off VDD and VSS, grid connected $grid_ok, $supply_pins supply ports"

# Hold the macros to their columns: inside the core, R0 or MX, no overlaps
set core [$block getCoreArea]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MX}} {
    lappend macro_faults "[$inst getName] is [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend macro_faults "[$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}

# Check that IMEMs face south and that bank pairs face each other
foreach {pattern expected} {u_imem.* {R0 R0} u_xmem.* {MX R0 MX R0} u_ymem.* {MX R0 MX R0}} {
  set column [lsort -integer -index 0 [lmap entry $macros {
    if {![string match $pattern [$entry getName]]} continue
    list [[$entry getBBox] yMin] [$entry getOrient]
  }]]
  set orients [lmap entry $column {lindex $entry 1}]
  if {$orients ne $expected} {
    lappend macro_faults "$pattern from south to north is {$orients}, not {$expected}"
  }
}
result macros [expr {[llength $macros] == 10 && [llength $macro_faults] == 0}] \
  "[llength $macros] macros[expr {[llength $macro_faults] ? ": [join $macro_faults {; }]" : ", all R0 or MX"}]"

# Check the legal placement of the cells
if {$legal} {
  set placement_ok [expr {![catch {check_placement} message]}]
  result legality $placement_ok [expr {$placement_ok ? "check_placement is clean" : $message}]
}

# Measure the area of a union of rectangles, over the grid of their edges
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box low_x low_y high_x high_y
        if {$low_x <= $x0 && $x1 <= $high_x && $low_y <= $y0 && $y1 <= $high_y} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Measure utilization of the rows before spare cells. Where the canyons beside
# the IMEM stack had their rows taken out for wires, they count as the rows
# that the halos left there, to keep them from raising the figure.
source flow/canyons.tcl
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend halo_boxes [list \
      [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}
set canyons [canyon_boxes]
set canyon_area 0.0
foreach canyon $canyons {
  lassign $canyon low_x low_y high_x high_y
  set inside {}
  foreach box $halo_boxes {
    lassign $box box_low_x box_low_y box_high_x box_high_y
    set clipped [list [expr {max($low_x, $box_low_x)}] [expr {max($low_y, $box_low_y)}] \
      [expr {min($high_x, $box_high_x)}] [expr {min($high_y, $box_high_y)}]]
    if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
      lappend inside $clipped
    }
  }
  set canyon_area [expr {$canyon_area + ($high_x - $low_x) * ($high_y - $low_y) - [union_area $inside]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  foreach canyon $canyons {
    lassign $canyon low_x low_y high_x high_y
    set overlap_x [expr {min($high_x, [$box xMax] / double($dbu)) - max($low_x, [$box xMin] / double($dbu))}]
    set overlap_y [expr {min($high_y, [$box yMax] / double($dbu)) - max($low_y, [$box yMin] / double($dbu))}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set canyon_area [expr {$canyon_area - $overlap_x * $overlap_y}]
    }
  }
}
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ($row_area + $canyon_area)}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 of rows and %.0f um2 of canyons, target %.0f%% within %.0f points; %.1f%% of the rows alone" \
    [expr {100 * $utilization}] $row_area $canyon_area \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}] [expr {100 * $cell_area / $row_area}]]

# Check the spare share and the largest distance from a row to a cluster
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.*)_tie_low$} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    lappend clusters [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set reach 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {round(20 * $dbu)}]} {
    set nearest 1e9
    foreach cluster $clusters {
      lassign $cluster cluster_x cluster_y
      set nearest [expr {min($nearest, hypot($cluster_x - double($x) / $dbu, $cluster_y - double([$box yMin]) / $dbu))}]
    }
    set reach [expr {max($reach, $nearest)}]
  }
}
set share [expr {$spare_area / $cell_area}]
result spares [expr {abs($share - $spare_share) <= $spare_share_tolerance && $reach <= $spare_pitch}] \
  [format "%d cells in %d clusters, %.2f%% of cell area, every row within %.0f um of a cluster" \
    $spare_cells [llength $clusters] [expr {100 * $share}] $reach]

# Keep cells, wires and pins out of the PLL corner
set keepout [odb::Rect]
$keepout init 0 0 [expr {round($keepout_size * $dbu)}] [expr {round($keepout_size * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$keepout xMax] && [$box yMin] < [$keepout yMax]} {
    lappend intruders [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMin] < [$keepout xMax] && [$wire yMin] < [$keepout yMax]} {
        lappend intruders "[$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] < [$keepout xMax] && [$box yMin] < [$keepout yMax]} {
        lappend intruders "port [$bterm getName]"
      }
    }
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
      && [$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
    set placement_blocked 1
  }
}
set unblocked [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer in $blocked_layers} continue
  set layer
}]
result keepout [expr {[llength $intruders] == 0 && $placement_blocked && [llength $unblocked] == 0}] \
  "[llength $intruders] objects inside [lrange [lsort -unique $intruders] 0 4], placement blockage $placement_blocked, unblocked layers {$unblocked}"

# Hold each interface to its edge, on Metal2 to Metal5
set sides {
  s_axi_* top
  s_axis_* right
  m_axis_* right
  ring_* bottom
  scan_* bottom
  core_clk bottom
  core_rst_n bottom
}
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    set at [expr {
      [$box yMax] == [$die yMax] ? "top" :
      [$box yMin] == [$die yMin] ? "bottom" :
      [$box xMax] == [$die xMax] ? "right" :
      [$box xMin] == [$die xMin] ? "left" : "inside"}]
    if {$at ne $side} {
      lappend pin_faults "$name on $at"
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      lappend pin_faults "$name on $layer"
    }
    if {$name in {core_clk core_rst_n} && [$box xMin] > round(($keepout_size + 100) * $dbu)} {
      lappend pin_faults "$name is not beside the keep-out"
    }
  }
}
result pins [expr {[llength $pin_faults] == 0}] \
  [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] {; }] : "[llength [$block getBTerms]] ports on their edges" }]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the scan data pins that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        lappend found $iterm
      } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# Tell whether a net reaches a port through buffers and pairs of inverters
proc drives_port {net port} {
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {!$inverted && $port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
        lappend nets [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
      }
    }
  }
  return 0
}

# Walk every chain from scan_in through SCD and Q to scan_out
set chain_faults {}
set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set expected_clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL" && ![drives_port $net "scan_out\[$chain\]"]} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[dict exists $chained [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] a second time"
      break
    }
    if {$last ne ""} {
      foreach pattern $sync_first_stage_patterns {
        if {[string match $pattern [$last getName]] && [[$inst findITerm D] getNet] ne $net} {
          lappend chain_faults "[$last getName] feeds [$inst getName] by scan only"
        }
      }
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $expected_clock} {
      lappend chain_faults "[$inst getName] on chain $chain is clocked by '$clock'"
    }
    dict set chained [$inst getName] $chain
    set last $inst
    set net [[$inst findITerm Q] getNet]
    incr length
  }
  foreach pattern $sync_first_stage_patterns {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
  }
  lappend lengths $length
}

# Count flops left out of the chains and plain flops left unswapped
set missing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_map $master]} {
    lappend chain_faults "[$inst getName] is still $master"
  } elseif {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    incr missing
  }
}
if {$missing} {
  lappend chain_faults "$missing scan flops in no chain"
}
result chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] {; }] : "lengths {$lengths}, chain $ring_chain on ring_clk"}]

# Check that scan_en reaches every enable pin, in its own polarity, through
# buffers and inverters of bounded fanout. The clock gates of the spare flops
# take it on GATE.
set enable_faults {}
set enable_pins 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  set loads [lsearch -all -inline [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : ""}}] ?*]
  if {[llength $loads] > $scan_enable_fanout} {
    lappend enable_faults "[$net getName] drives [llength $loads] pins"
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
      lappend nets [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
    } elseif {!$inverted && ([[$iterm getMTerm] getName] eq "SCE"
        || ([string match spare_* [$inst getName]] && [[$iterm getMTerm] getName] eq "GATE"))} {
      incr enable_pins
    } else {
      lappend enable_faults "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName][expr {$inverted ? " inverted" : ""}]"
    }
  }
}
set enable_total [llength [lsearch -all [lmap inst [$block getInsts] {expr {[$inst findITerm SCE] ne "NULL"}}] 1]]
if {$enable_pins != $enable_total} {
  lappend enable_faults "scan_en reaches $enable_pins of $enable_total enable pins"
}
result scan_enable [expr {[llength $enable_faults] == 0}] \
  [expr {[llength $enable_faults] ? [join [lrange $enable_faults 0 9] {; }] : "$enable_pins enable pins, fanout at most $scan_enable_fanout"}]

# Hold signals to Metal1 to Metal5 and supplies to TopMetal1
set layer_faults {}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach {name layer} [list min_signal_layer $min_signal_layer max_signal_layer $max_signal_layer] {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < 1 || $level > $top_level} {
    lappend layer_faults "$name is $layer"
  }
}
if {$max_signal_layer ne "Metal5" || $top_supply_layer ne "TopMetal1"} {
  lappend layer_faults "layers are $max_signal_layer and $top_supply_layer"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend layer_faults "[$net getName] on TopMetal2"
      }
    }
  }
}
result layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join [lrange [lsort -unique $layer_faults] 0 9] {; }] : "signals on $min_signal_layer to $max_signal_layer, supplies to $top_supply_layer"}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
