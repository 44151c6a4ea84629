# Scan chain stitching

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            break
          }
        }
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock, keeping each synchronizer's stages together
set scan_masters [concat [dict values $scan_map] $spare_flop]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}
set followers {}
foreach inst $flops {
  foreach pattern $sync_first_stage_patterns {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set q_net [[$inst findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
        dict set followers [$inst getName] [$iterm getInst]
      }
    }
    if {![dict exists $followers [$inst getName]]} {
      error "scan: synchronizer stage [$inst getName] has no second stage"
    }
  }
}
set second_stages [lmap inst [dict values $followers] {$inst getName}]
set units [dict create core_clk {} ring_clk {}]
foreach inst $flops {
  if {[$inst getName] in $second_stages} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  set members [list $inst]
  if {[dict exists $followers [$inst getName]]} {
    lappend members [dict get $followers [$inst getName]]
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $members]
}

# Order one stripe of flops up its west half and down its east half
proc stripe_order {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set up [lsort -real -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 1 [lrange $units $half end]]
  set order {}
  foreach unit [concat $up $down] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# Cut the core clock flops into stripes of equal length from west to east
set core_units [lsort -real -index 0 [dict get $units core_clk]]
set core_chains [expr {$scan_chain_count - 1}]
set total 0
foreach unit $core_units {
  incr total [llength [lindex $unit 2]]
}
set chains {}
set stripe {}
set filled 0
set chain 0
foreach unit $core_units {
  lappend stripe $unit
  incr filled [llength [lindex $unit 2]]
  if {$chain < $core_chains - 1 && $filled >= ($chain + 1) * double($total) / $core_chains} {
    lappend chains [stripe_order $stripe]
    set stripe {}
    incr chain
  }
}
lappend chains [stripe_order $stripe]
lappend chains [stripe_order [dict get $units ring_clk]]

# End each chain on a flop whose output is known after reset
# Chains that ended on register-file or accumulator flops, which no reset
# clears, left scan_out unknown in functional mode. Spare flops count as
# unknown too, because their clock gate is held off and their data never
# reaches them outside shift.
proc known_after_reset {inst} {
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL"} {
    return 0
  }
  foreach iterm [$reset getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set ended {}
foreach order $chains {
  set pick -1
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {[$inst getName] in $second_stages || [dict exists $followers [$inst getName]]} {
      continue
    }
    if {[known_after_reset $inst]} {
      set pick $index
      break
    }
  }
  if {$pick < 0} {
    error "scan: a chain has no flop that is known after reset"
  }
  set last [lindex $order $pick]
  lappend ended [concat [lreplace $order $pick $pick] [list $last]]
}
set chains $ended

# Connect each chain from scan_in through SCD and Q to scan_out
set chain_ids {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_ids $chain
}
lappend chain_ids $ring_chain
foreach order $chains chain $chain_ids {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_q]
      $q connect $net
    }
  }

  # Move scan_out off its tie onto the last flop
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set ties {}
    set others 0
    foreach iterm [$old_net getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    } else {
      # Rename a tie net that synthesis shared with other constant pins, so
      # that no internal net keeps the name of the port.
      $old_net rename "scan_out_${chain}_tie"
    }
  }
  $out_port connect $net
  puts "scan: chain $chain has [llength $order] flops"
}

# Gather every scan enable pin, taking out the buffers and inverter pairs
# that synthesis and placement put on the net. A pin that sees an odd count
# of inverters would change polarity, so it stops the run.
set root [[$block findBTerm scan_en] getNet]
set leaves {}
set old_buffers {}
set nets [list [list $root 0]]
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind] && ![$inst isDoNotTouch]} {
      lappend old_buffers $inst
      set output [expr {$kind eq "buf" ? "X" : "Y"}]
      lappend nets [list [[$inst findITerm $output] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
      continue
    }
    if {$inverted} {
      error "scan: [$inst getName] sees scan_en inverted"
    }
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $iterm]
  }
}
foreach inst $old_buffers {
  set output [$inst getFirstOutput]
  set out_net [$output getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Split loads in halves along the longer side until each group fits one buffer
proc fanout_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {$fanout * int(ceil([llength $items] / (2.0 * $fanout)))}]
  concat [fanout_groups [lrange $items 0 [expr {$half - 1}]] $fanout] \
    [fanout_groups [lrange $items $half end] $fanout]
}

# Build the scan enable tree level by level toward the port, small buffers
# at the leaves and larger ones where the wires grow long
set items $leaves
set level 0
set buffer_count 0
while {[llength $items] > $scan_enable_fanout} {
  set next {}
  set index 0
  set buffer_master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, 1)}]]]
  foreach group [fanout_groups $items $scan_enable_fanout] {
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    # Move a buffer out of the keep-out across its nearer edge
    set blocked [expr {round(($keepout_size + $macro_halo) * $dbu)}]
    if {$x < $blocked && $y < $blocked} {
      if {$blocked - $x < $blocked - $y} {
        set x $blocked
      } else {
        set y $blocked
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffer_count
  }
  set items $next
  incr level
}
foreach item $items {
  set iterm [lindex $item 2]
  $iterm disconnect
  $iterm connect $root
}
global_connect
puts "scan: scan_en reaches [llength $leaves] pins through $buffer_count buffers in $level levels"
