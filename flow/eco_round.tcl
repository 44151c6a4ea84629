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

# Join two signals of one polarity in one inverting gate. Polarity "any" is
# 1 when an input is set, "none" is 1 when no input is. A NOR level takes
# "any" and gives "none", a NAND level the reverse.
proc join_pair {first second prefix index} {
  lassign $first first_net polarity first_place first_label
  lassign $second second_net - second_place second_label
  set label [concat $first_label $second_label]
  if {$polarity eq "any"} {
    set masters {sg13g2_nor2_1 sg13g2_a21oi_1}
  } else {
    set masters {sg13g2_nand2_1}
  }
  set net_name "$prefix.round_or_$index"
  set inst [take_spare $masters [list $first_place $second_place] "$net_name, OR of [label_text $label]"]
  set out [eco_new_net $net_name]
  switch -- [[$inst getMaster] getName] {
    sg13g2_a21oi_1 {
      set pins [list A1 $first_net A2 $first_net B1 $second_net Y $out]
    }
    default {
      set pins [list A $first_net B $second_net Y $out]
    }
  }
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
  list $out [expr {$polarity eq "any" ? "none" : "any"}] [inst_centre $inst] $label
}

# Join the given number of pairs from a list of signals, the nearest pair
# first, and return the joined signals and those left over
proc join_level {signals pairs prefix index_name} {
  upvar $index_name index
  set level {}
  set rest $signals
  while {[llength $level] < $pairs} {
    set pick {}
    set best 1e12
    for {set i 0} {$i < [llength $rest]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $rest]} {incr j} {
        set gap [distance [lindex $rest $i 2] [lindex $rest $j 2]]
        if {$gap < $best} {
          set best $gap
          set pick [list $i $j]
        }
      }
    }
    if {$pick eq {}} {
      error "eco: $prefix has no pair left to join"
    }
    lassign $pick i j
    lappend level [join_pair [lindex $rest $i] [lindex $rest $j] $prefix [incr index]]
    set rest [lreplace [lreplace $rest $j $j] $i $i]
  }
  list $level $rest
}

# Whether a carry-in load starts the increment's ripple: a two-input AND or
# NAND whose other input is round_lsb
proc ripple_start {iterm lsb} {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_n?and2_} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && ![$other isClocked] && $other ne $iterm && [$other getNet] ne "NULL"} {
      if {[[$other getNet] getName] eq [$lsb getName]} {
        return 1
      }
    }
  }
  return 0
}

# Build the OR of the inputs as a tree of depth 5 that ends active-low
# Levels 1, 3 and 5 are NOR gates and levels 2 and 4 NAND gates, so every
# input enters at a NOR level and the tree needs no inverter. Of n inputs,
# 4k enter at level 1 and 8 - k at level 3, where n = 8 + 3k. Every input
# is a register output of E3 and arrives at the same time, so the depth
# alone sets the tree's delay.
proc or_tree {signals prefix} {
  set count [llength $signals]
  set late [expr {$count - 8}]
  if {$late < 0 || $late % 3 != 0 || $late / 3 > 8} {
    error "eco: $prefix has $count round inputs, which no depth-5 tree of two-input gates takes"
  }
  set early_pairs [expr {2 * ($late / 3)}]
  set index 0
  lassign [join_level $signals $early_pairs $prefix index] level1 raw
  lassign [join_level $level1 [expr {$early_pairs / 2}] $prefix index] level2 rest
  lassign [join_level [concat $level2 $raw] 4 $prefix index] level3 rest
  lassign [join_level $level3 2 $prefix index] level4 rest
  lassign [join_level $level4 1 $prefix index] level5 rest
  puts "eco: $prefix OR tree of $count inputs, $early_pairs pairs at level 1 and [llength $raw] inputs at level 3"
  list [lindex $level5 0] $index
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
  lassign [or_tree $signals $prefix] none index

  # Join the tree with round_carry_in beside the adder
  # round_carry = round_carry_in AND NOT none, which a NOR gives from the
  # inverse of round_carry_in. The inverter sits on the register output,
  # which has time to spare, and not on the late side.
  set none_net [lindex $none 0]
  set carry [eco_new_net $prefix.round_carry]
  set gate [take_spare {sg13g2_nor2_1 sg13g2_a21oi_1} [concat [list [lindex $none 2] [driver_place $carry_in]] $load_places] \
    "$prefix.round_carry, round_carry_in AND NOT [$none_net getName]"]
  set carry_in_n [eco_new_net $prefix.round_carry_in_n]
  set inverter [take_spare sg13g2_inv_1 [list [driver_place $carry_in] [inst_centre $gate]] \
    "$prefix.round_carry_in_n, inverse of [$carry_in getName]"]
  eco_connect $inverter A $carry_in
  eco_connect $inverter Y $carry_in_n
  if {[[$gate getMaster] getName] eq "sg13g2_a21oi_1"} {
    set pins [list A1 $carry_in_n A2 $carry_in_n B1 $none_net Y $carry]
  } else {
    set pins [list A $carry_in_n B $none_net Y $carry]
  }
  foreach {pin net} $pins {
    eco_connect $gate $pin $net
  }

  # Move the sum's carry-in pin to the new carry, and leave the ripple on
  # round_carry_in. An AND or NAND of round_lsb with the carry starts the
  # increment's ripple, and round_lsb AND round_carry equals round_lsb AND
  # round_carry_in, since round_carry = round_carry_in AND (round_lsb OR
  # sticky). Only the sum of bit 0 needs the tree's result, so the tree stays
  # off the 34-bit ripple.
  set moved 0
  set kept {}
  foreach iterm $adder_loads {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[ripple_start $iterm $lsb]} {
      lappend kept "[$inst getName]/$pin"
      continue
    }
    eco_connect $inst $pin $carry
    incr moved
  }
  if {$moved == 0 || [llength $kept] == 0} {
    error "eco: $prefix has $moved sum pins and [llength $kept] ripple pins on round_carry_in, not one of each kind at least"
  }
  puts "eco: slot $slot rounds half to even through [expr {[llength $eco_taken] - $taken_before}] gates,\
    $moved sum pins moved, ripple pins kept on round_carry_in: [join $kept {, }]"
}
