# Round half to even in both MAC slots

# Name the inputs under a signal, such as round_lsb and round_sticky_in[0,4]
proc label_text {label} {
  set bits [lsort -integer [lsearch -all -inline -not $label lsb]]
  set parts {}
  if {"lsb" in $label} {
    lappend parts round_lsb
  }
  if {[llength $bits] > 0} {
    lappend parts "round_sticky_in\[[join $bits ,]\]"
  }
  join $parts " and "
}

# Join two signals of one polarity into their OR. Polarity "any" is 1 when
# an input is set, "none" is 1 when no input is.
proc join_pair {first second prefix index} {
  lassign $first first_net polarity first_place first_label
  lassign $second second_net - second_place second_label
  set label [concat $first_label $second_label]
  if {$polarity eq "any"} {
    set masters {sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1}
  } else {
    set masters {sg13g2_nand2_1 sg13g2_mux2_1}
  }
  set net_name "$prefix.round_or_$index"
  set inst [take_spare $masters [list $first_place $second_place] "$net_name, OR of [label_text $label]"]
  set out [eco_new_net $net_name]
  switch -- [[$inst getMaster] getName]/$polarity {
    sg13g2_nor2_1/any {
      set pins [list A $first_net B $second_net Y $out]
      set polarity none
    }
    sg13g2_a21oi_1/any {
      set pins [list A1 $first_net A2 $first_net B1 $second_net Y $out]
      set polarity none
    }
    sg13g2_mux2_1/any {
      set pins [list S $first_net A1 $first_net A0 $second_net X $out]
    }
    sg13g2_nand2_1/none {
      set pins [list A $first_net B $second_net Y $out]
      set polarity any
    }
    sg13g2_mux2_1/none {
      set pins [list S $first_net A0 $first_net A1 $second_net X $out]
    }
  }
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  list $out $polarity [inst_centre $inst] $label
}

proc invert_signal {signal prefix index} {
  lassign $signal net polarity place label
  set net_name "$prefix.round_or_$index"
  set inst [take_spare sg13g2_inv_1 [list $place] "$net_name, inverse of [$net getName]"]
  set out [eco_new_net $net_name]
  eco_connect $inst A $net
  eco_connect $inst Y $out
  list $out [expr {$polarity eq "any" ? "none" : "any"}] [inst_centre $inst] $label
}

# Join the signals level by level, the nearest pair of like polarity first,
# so that the tree stays shallow and its wires short
proc or_tree {signals prefix} {
  set index 0
  while {[llength $signals] > 1} {
    set level {}
    set rest $signals
    while {1} {
      set pick {}
      set best 1e12
      for {set i 0} {$i < [llength $rest]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $rest]} {incr j} {
          set first [lindex $rest $i]
          set second [lindex $rest $j]
          if {[lindex $first 1] ne [lindex $second 1]} {
            continue
          }
          set gap [distance [lindex $first 2] [lindex $second 2]]
          if {$gap < $best} {
            set best $gap
            set pick [list $i $j]
          }
        }
      }
      if {$pick eq {}} {
        break
      }
      lassign $pick i j
      lappend level [join_pair [lindex $rest $i] [lindex $rest $j] $prefix [incr index]]
      set rest [lreplace [lreplace $rest $j $j] $i $i]
    }
    if {[llength $level] == 0} {
      set rest [list [lindex $rest 0] [invert_signal [lindex $rest 1] $prefix [incr index]]]
    }
    set signals [concat $level $rest]
  }
  list [lindex $signals 0] $index
}

foreach slot {0 1} {
  set prefix "g_mac\[$slot\].u_slot"
  set eco_group "round$slot"
  set taken_before [llength $eco_taken]
  set carry_in [find_net $prefix.round_carry_in]
  set lsb [find_net $prefix.round_lsb]
  find_net $prefix.round_half

  # Sort the carry-in loads into the adder's and the scan chain's
  set adder_loads {}
  foreach iterm [net_loads $carry_in] {
    if {![scan_only $iterm]} {
      lappend adder_loads $iterm
    }
  }
  if {[llength $adder_loads] == 0} {
    error "eco: $prefix.round_carry_in has no load outside the scan chain"
  }
  set load_names [lmap iterm $adder_loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  puts "eco: slot $slot carry-in loads [join $load_names {, }]"

  # Build the OR of the kept bit and the sticky bits
  set signals [list [list $lsb any [driver_place $lsb] lsb]]
  for {set bit 0} {$bit < 22} {incr bit} {
    set net [find_net "$prefix.round_sticky_in\[$bit\]"]
    lappend signals [list $net any [driver_place $net] $bit]
  }
  set load_places [lmap iterm $adder_loads {inst_centre [$iterm getInst]}]
  supply_near $eco_group [concat [lmap signal $signals {lindex $signal 2}] [list [driver_place $carry_in]] $load_places]
  lassign [or_tree $signals $prefix] any index
  if {[lindex $any 1] eq "none"} {
    set any [invert_signal $any $prefix [incr index]]
  }

  # AND the OR with the carry-in next to the adder, in one mux where one is
  # in reach, else in a NAND and an inverter
  set any_net [lindex $any 0]
  set points [concat [list [lindex $any 2] [driver_place $carry_in]] $load_places]
  set carry [eco_new_net $prefix.round_carry]
  set purpose "$prefix.round_carry, round_carry_in AND [$any_net getName]"
  if {[catch {take_spare sg13g2_mux2_1 $points $purpose} inst]} {
    puts "eco: no mux in reach for $prefix.round_carry, taking a NAND and an inverter"
    set inst [take_spare sg13g2_nand2_1 $points $purpose]
  }
  if {[[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
    foreach {pin net} [list S $carry_in A0 $carry_in A1 $any_net X $carry] {
      eco_connect $inst $pin $net
    }
  } else {
    set carry_n [eco_new_net $prefix.round_or_[incr index]]
    foreach {pin net} [list A $carry_in B $any_net Y $carry_n] {
      eco_connect $inst $pin $net
    }
    set inverter [take_spare sg13g2_inv_1 [concat [list [inst_centre $inst]] $load_places] \
      "$prefix.round_carry, inverse of [$carry_n getName]"]
    eco_connect $inverter A $carry_n
    eco_connect $inverter Y $carry
  }

  # Move the adder's carry-in pins to the new carry
  foreach iterm $adder_loads {
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $carry
  }
  puts "eco: slot $slot rounds half to even through [expr {[llength $eco_taken] - $taken_before}] gates,\
    [llength $adder_loads] adder pins moved"
}
