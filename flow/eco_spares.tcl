# Metal-only change on spare cells

source flow/setup.tcl
source flow/corners.tcl
set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/flow/6_final.odb"}]
if {![info exists ::env(ECO_CHANGES)] || [llength $::env(ECO_CHANGES)] == 0} {
  error "eco: ECO_CHANGES names no change script"
}
set eco_changes $::env(ECO_CHANGES)
set eco_reach [expr {[info exists ::env(ECO_REACH)] ? double($::env(ECO_REACH)) : 120.0}]
set eco_near 60.0
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]

read_db $eco_start
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
load_timing
define_corner_scenes
set_propagated_clock [all_clocks]
puts "eco: read $eco_start, spares taken within $eco_reach um, changes from $eco_changes"

# Note every cell and its place, to prove at the end that none changed
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}
set eco_before [placement_snapshot]

# Index nets and instances by name without escapes, registers without the
# suffix that synthesis gives their flops
set eco_nets [dict create]
foreach net [$block getNets] {
  dict set eco_nets [string map {\\ {}} [$net getName]] $net
}
set eco_registers [dict create]
foreach inst [$block getInsts] {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} key
  dict lappend eco_registers $key $inst
}

proc find_net {name} {
  if {![dict exists $::eco_nets $name]} {
    error "eco: no net $name"
  }
  dict get $::eco_nets $name
}

proc find_register {name} {
  if {![dict exists $::eco_registers $name]} {
    error "eco: no register $name"
  }
  set insts [dict get $::eco_registers $name]
  if {[llength $insts] != 1} {
    error "eco: [llength $insts] cells hold $name"
  }
  lindex $insts 0
}

# Measure places in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_place {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "eco: net [$net getName] has no driver"
  }
  inst_centre [$driver getInst]
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list $::spare_tie_low $::spare_tie_high]}
}

# Follow a clock pin back through buffers and inverters to its port. A clock
# gate or an odd count of inverters on the way gives no port.
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master -> kind]} {
      return ""
    }
    if {[string match *inv $kind]} {
      set inverted [expr {!$inverted}]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Tell whether a load only carries scan data, directly or through buffers
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set loads [net_loads [$output getNet]]
  if {[llength $loads] == 0 || [llength [[$output getNet] getBTerms]] > 0} {
    return 0
  }
  foreach load $loads {
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# List the free spares. A gate is free while every signal input sits on a
# tie net and its output drives nothing, a flop while D and RESET_B are tied.
set eco_spares [dict create]
set spare_masters [concat $spare_gates [list $spare_flop $spare_diode]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match spare_* $name] || $master ni $spare_masters} {
    continue
  }
  set free 1
  set clock ""
  if {$master eq $spare_flop} {
    foreach pin {D RESET_B} {
      set free [expr {$free && [is_tie_net [[$inst findITerm $pin] getNet]]}]
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
  } else {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        set free [expr {$free && [is_tie_net [$iterm getNet]]}]
      } elseif {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set free 0
      }
    }
  }
  if {!$free} {
    continue
  }
  regsub {_(tie_low|tie_high|[a-z0-9]+_[0-9]+)$} $name {} cluster
  dict set eco_spares $name [list $inst $master [inst_centre $inst] $cluster $clock]
}
set eco_supply [dict create]
dict for {name spare} $eco_spares {
  dict incr eco_supply [lindex $spare 1]
}
puts "eco: free spares $eco_supply"
set eco_free $eco_spares

# Count the free spares of A0 near a group of pins, by cluster family and
# type, at the two reaches of the supply table
set eco_kinds {sg13g2_mux2_1 mux2 sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_inv_1 inv
  sg13g2_a21oi_1 a21oi sg13g2_antennanp diode}
set eco_supply_rows {}
proc supply_near {group points} {
  global eco_free eco_near eco_reach eco_kinds eco_supply_rows spare_flop
  foreach reach [list $eco_near $eco_reach] {
    set counts [dict create]
    dict for {name spare} $eco_free {
      lassign $spare inst master place cluster clock
      set gap [tcl::mathfunc::min {*}[lmap point $points {distance $place $point}]]
      if {$gap > $reach} {
        continue
      }
      regsub {^spare_([a-z0-9]+)_.*$} $cluster {\1} family
      set kind [expr {$master eq $spare_flop ? "flop_[string map {_clk {}} $clock]" : [dict get $eco_kinds $master]}]
      dict incr counts "$family $kind"
    }
    lappend eco_supply_rows [list $group $reach $counts]
  }
}

# Take the free spare of one of the given types nearest the pins that it
# joins. The gap is the distance from the spare to the box around those pins,
# which is the detour that the spare adds to their wires. Among spares of
# equal gap the one nearest the pins' centre wins.
set eco_taken {}
set eco_touched [dict create]
set eco_gained [dict create]
proc box_gap {place points} {
  lassign $place x y
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set gap_x [expr {max(0.0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
  set gap_y [expr {max(0.0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
  expr {$gap_x + $gap_y}
}

proc take_spare {masters points purpose {clock ""}} {
  global eco_spares eco_taken eco_reach
  set centre [centroid $points]
  set best ""
  set best_score {1e12 1e12}
  dict for {name spare} $eco_spares {
    lassign $spare inst master place cluster spare_clock
    if {$master ni $masters || ($clock ne "" && $spare_clock ne $clock)} {
      continue
    }
    set score [list [box_gap $place $points] [distance $place $centre]]
    if {[lindex $score 0] < [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
      set best $name
      set best_score $score
    }
  }
  set wanted [join [lmap master $masters {string map {sg13g2_ {}} $master}] " or "]
  if {$best eq ""} {
    error "eco: no free $wanted is left for $purpose"
  }
  set gap [lindex $best_score 0]
  if {$gap > $eco_reach} {
    error [format "eco: the nearest free %s for %s is %s, %.1f um from its pins around (%.1f, %.1f), beyond the reach of %.0f um" \
      $wanted $purpose $best $gap {*}$centre $eco_reach]
  }
  lassign [dict get $eco_spares $best] inst master place cluster spare_clock
  dict unset eco_spares $best
  lappend eco_taken [list $best $master {*}$place $gap $cluster $purpose $::eco_group $spare_clock]
  $inst setDoNotTouch 0
  return $inst
}

proc touch {net} {
  dict set ::eco_touched [$net getName] $net
}

# Move a pin onto a net, the dont-touch marks of spares and ties aside
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
  dict set ::eco_gained [$net getName] $net
}

proc eco_new_net {name} {
  if {[dict exists $::eco_nets $name] || [$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::eco_nets $name $net
  touch $net
  return $net
}

# Make the changes
global_route -start_incremental
foreach script $eco_changes {
  source $script
}

# Check that no taken spare keeps an input on a tie, and keep them as wired
foreach entry $eco_taken {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [is_tie_net [$iterm getNet]]} {
      error "eco: [$inst getName] [$mterm getName] is still tied"
    }
  }
  $inst setDoNotTouch 1
}

# Check that no net that gained a pin went over the library's fanout limit
foreach net [dict values $eco_gained] {
  if {[llength [net_loads $net]] > 8} {
    error "eco: [$net getName] drives [llength [net_loads $net]] pins, over the fanout limit of 8"
  }
}

# Route the nets that gained or lost a pin since the last route, after
# clearing their wires. Return the router's violations and the antenna
# violations left.
# A0's global route already carries overflow, which the incremental update
# must accept. Antennas are cured with metal bridges only, because the
# router's other cures add cells. A missing report means the route did not
# finish, which fails like a violation does.
proc route_changes {} {
  global eco_touched flow_dir min_signal_layer max_signal_layer
  set rerouted 0
  dict for {name net} $eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: [dict size $eco_touched] nets changed, $rerouted of them lose their wires"
  set eco_touched [dict create]
  global_route -end_incremental -allow_congestion
  set drc_report $flow_dir/eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bridge_antennas \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
  if {![file exists $drc_report]} {
    error "eco: the router wrote no report $drc_report"
  }
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set antennas [check_antennas -report_file $flow_dir/eco_antenna.rpt]
  puts "eco: $violations routing violations, $antennas antenna violations"
  list $violations $antennas
}

# Put a spare diode beside the load farthest from the driver of each net
proc add_diodes {nets} {
  set ::eco_group antenna
  global_route -start_incremental
  foreach net $nets {
    set source [driver_place $net]
    set far $source
    foreach iterm [net_loads $net] {
      set place [inst_centre [$iterm getInst]]
      if {[distance $place $source] > [distance $far $source]} {
        set far $place
      }
    }
    set diode [take_spare $::spare_diode [list $far] "antenna diode on [$net getName]"]
    eco_connect $diode A $net
    $diode setDoNotTouch 1
  }
}

# Route, and mend the changed nets that break an antenna rule with diodes
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source flow/adjustments.tcl
lassign [route_changes] violations antennas
for {set round 1} {$antennas > 0 && $round <= 2} {incr round} {
  set broken {}
  foreach net [dict values $eco_gained] {
    if {[check_antennas -net [$net getName]] > 0} {
      lappend broken $net
    }
  }
  if {[llength $broken] == 0} {
    error "eco: the antenna violations lie on nets that the change did not wire"
  }
  puts "eco: round $round of antenna repair, diodes on [llength $broken] nets"
  add_diodes $broken
  lassign [route_changes] violations antennas
}

# Report the spares taken
set spare_report $flow_dir/eco_spares.rpt
set channel [open $spare_report w]
puts $channel [format "%-28s %-16s %9s %9s %7s  %s" spare type x_um y_um gap_um function]
foreach entry $eco_taken {
  lassign $entry name master x y gap cluster purpose
  puts $channel [format "%-28s %-16s %9.2f %9.2f %7.1f  %s" $name $master $x $y $gap $purpose]
}
close $channel
puts [exec cat $spare_report]

# Tell where each taken flop's output goes on its scan chain. A flop that
# ends a chain also drives that chain's scan output in functional operation.
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop [$inst getName]]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return [list none ""]
}
foreach entry $eco_taken {
  lassign $entry name master
  if {$master ne $spare_flop} {
    continue
  }
  lassign [scan_successor [[[$block findInst $name] findITerm Q] getNet]] kind target
  switch -- $kind {
    port {puts "eco: $name ends its scan chain, so its output also reaches port $target in functional operation"}
    flop {puts "eco: $name does not end its scan chain, its output shifts into $target"}
    default {error "eco: $name output reaches neither a scan input nor a port"}
  }
}
set near 0
foreach entry $eco_taken {
  if {[lindex $entry 4] <= $eco_near} {
    incr near
  }
}

# Report demand against supply for each group of pins
set supply_report $flow_dir/eco_supply.rpt
set channel [open $supply_report w]
set kinds [concat [dict values $eco_kinds] flop_core flop_ring]
puts $channel [format "%-8s %-8s %-6s %-6s%s" group cluster reach "" [join [lmap kind $kinds {format %10s $kind}] ""]]
foreach group [lsort -unique [lmap entry $eco_taken {lindex $entry 7}]] {
  set demand [dict create]
  foreach entry $eco_taken {
    lassign $entry name master x y gap cluster purpose entry_group clock
    if {$entry_group ne $group} {
      continue
    }
    regsub {^spare_([a-z0-9]+)_.*$} $cluster {\1} family
    set kind [expr {$master eq $spare_flop ? "flop_[string map {_clk {}} $clock]" : [dict get $eco_kinds $master]}]
    dict incr demand "$family $kind"
  }
  set families [lsort -unique [lmap key [dict keys $demand] {lindex $key 0}]]
  foreach row $eco_supply_rows {
    lassign $row row_group reach counts
    if {$row_group eq $group} {
      set families [lsort -unique [concat $families [lmap key [dict keys $counts] {lindex $key 0}]]]
    }
  }
  foreach family $families {
    set cells [lmap kind $kinds {expr {[dict exists $demand "$family $kind"] ? [dict get $demand "$family $kind"] : 0}}]
    puts $channel [format "%-8s %-8s %-6s %-6s%s" $group $family - taken [join [lmap cell $cells {format %10d $cell}] ""]]
    foreach row $eco_supply_rows {
      lassign $row row_group reach counts
      if {$row_group ne $group} {
        continue
      }
      set cells [lmap kind $kinds {expr {[dict exists $counts "$family $kind"] ? [dict get $counts "$family $kind"] : 0}}]
      puts $channel [format "%-8s %-8s %-6.0f %-6s%s" $group $family $reach free [join [lmap cell $cells {format %10d $cell}] ""]]
    }
  }
}
close $channel
puts [exec cat $supply_report]
puts [format "eco: took %d spares, %d within %.0f um and all within %.0f um of the pins that they join" \
  [llength $eco_taken] $near $eco_near $eco_reach]

# Compare every cell with its place before the change
set changed {}
set after [placement_snapshot]
dict for {name place} $after {
  if {![dict exists $eco_before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $eco_before $name] ne $place} {
    lappend changed "$name changed from [dict get $eco_before $name] to $place"
  }
}
dict for {name place} $eco_before {
  if {![dict exists $after $name]} {
    lappend changed "$name removed"
  }
}
foreach line [lrange $changed 0 19] {
  puts "eco: $line"
}
puts "eco: [llength $changed] cells added, removed, moved or changed"
if {[llength $changed] > 0 || $violations > 0 || $antennas > 0} {
  error "eco: the change is not clean"
}

# Write the layout and netlist
set fill_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_cells [$master getName]
    }
  }
}
write_db $flow_dir/6_final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
puts "eco: wrote $flow_dir/6_final.odb, final.def and final.v"

# Extract the routed wires and time both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
set report $flow_dir/final_timing.rpt
file delete $report
report_corners $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach scene {slow fast} {
  foreach check {max min} {
    puts "eco: $scene corner, [dict get {max setup min hold} $check]"
    report_checks -scene $scene -path_delay $check -group_path_count 1 -format slack_only -digits 3
  }
}

# Report the worst path through each spare taken
set eco_timing $flow_dir/eco_timing.rpt
file delete $eco_timing
foreach entry $eco_taken {
  lassign $entry name master
  set inst [$block findInst $name]
  if {$master eq $spare_diode} {
    continue
  }
  if {$master eq $spare_flop} {
    set option [list -to [get_pins $name/D]]
  } else {
    set option [list -through [get_pins $name/[[[$inst getFirstOutput] getMTerm] getName]]]
  }
  foreach {scene check} {slow max fast min} {
    set channel [open $eco_timing a]
    puts $channel "\n$name, $scene corner, [dict get {max setup min hold} $check]"
    close $channel
    report_checks {*}$option -scene $scene -path_delay $check -format end -digits 3 >> $eco_timing
  }
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "eco: wrote $flow_dir/final.spef and $report"
