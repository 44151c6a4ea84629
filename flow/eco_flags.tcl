# Sticky saturation flags of the four slots

# Evaluate a Liberty function with pins set to 0 or 1
proc cell_value {master pin values} {
  set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
  set expression [string map {* " && " + " || "} $function]
  dict for {name value} $values {
    regsub -all "\\m$name\\M" $expression $value expression
  }
  expr $expression
}

# Find the data select of a holding register whose D logic keeps Q or
# clears it. Return the select net and the value of it that keeps Q.
proc hold_select {hold} {
  set q_net [[$hold findITerm Q] getNet]
  set driver [net_driver [[$hold findITerm D] getNet]]
  if {$driver eq "NULL"} {
    error "eco: [$hold getName] D has no driver"
  }
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  set constants [dict create]
  set q_pin ""
  set select_pin ""
  foreach iterm [$gate getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq $q_net} {
      set q_pin [$mterm getName]
    } elseif {[is_tie_net $net]} {
      dict set constants [$mterm getName] [expr {[[[net_driver $net] getInst] getMaster] getName] eq $::spare_tie_high}]
    } elseif {$select_pin eq ""} {
      set select_pin [$mterm getName]
      set select $net
    } else {
      error "eco: [$gate getName] ($master) before [$hold getName] has more inputs than Q and a select"
    }
  }
  if {$q_pin eq "" || $select_pin eq ""} {
    error "eco: [$gate getName] ($master) before [$hold getName] does not take Q and a select"
  }
  set output [[$driver getMTerm] getName]
  set table {}
  foreach q {0 1} {
    foreach s {0 1} {
      lappend table [cell_value $master $output [dict merge $constants [dict create $q_pin $q $select_pin $s]]]
    }
  }
  switch -- [join $table {}] {
    0001 {return [list $select 1]}
    0010 {return [list $select 0]}
  }
  error "eco: [$gate getName] ($master) before [$hold getName] neither keeps Q nor clears it (table $table)"
}

# Collect the nets of the buffer and inverter tree around a net, each with
# its polarity against that net
proc net_copies {net} {
  set parity 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set parity [expr {$parity ^ ($kind eq "inv")}]
  }
  set copies {}
  set queue [list [list $net $parity]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net net_parity
    lappend copies $entry
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {$net_parity ^ ($kind eq "inv")}]]
        }
      }
    }
  }
  return $copies
}

# Take the copy nearest a place that still has room under the library's
# fanout limit of 8, of the given polarities
proc nearest_copy {copies place parities what} {
  set best {}
  set best_distance 1e12
  foreach copy $copies {
    lassign $copy net parity
    if {$parity ni $parities || [llength [net_loads $net]] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      set gap [distance $place [inst_centre [$iterm getInst]]]
      if {$gap < $best_distance} {
        set best $copy
        set best_distance $gap
      }
    }
  }
  if {$best eq {}} {
    error "eco: every copy of $what is at the fanout limit"
  }
  return $best
}

# Find the ring's control and status ends and the sticky bits' reset
set control_valid [[[find_register u_ring.ctrl_valid_q] findITerm Q] getNet]
set sticky_flop [find_register u_fetch.collide_q]
set reset_copies [net_copies [[$sticky_flop findITerm RESET_B] getNet]]
puts "eco: the sticky bits' reset reaches [llength $reset_copies] nets from [[lindex $reset_copies 0 0] getName]"

# Count the spares near the ring's control and status bits
set ring_places [list [driver_place $control_valid]]
for {set slot 0} {$slot < 4} {incr slot} {
  lappend ring_places [inst_centre [find_register "u_ring.ctrl_spare_q\[$slot\]"]]
  lappend ring_places [inst_centre [find_register "u_ring.status_hold_spare_q\[$slot\]"]]
}
supply_near ring $ring_places

foreach {slot prefix} {0 g_mac[0].u_slot 1 g_mac[1].u_slot 2 u_slot2 3 u_slot3} {
  set saturation [find_net $prefix.sat_event]
  set saturation_place [driver_place $saturation]
  set control_spare [[[find_register "u_ring.ctrl_spare_q\[$slot\]"] findITerm Q] getNet]
  set hold [find_register "u_ring.status_hold_spare_q\[$slot\]"]
  lassign [hold_select $hold] select keep
  set eco_group "flag$slot"
  supply_near $eco_group [list $saturation_place]

  # Take a core clock flop next to the slot's saturation, and its logic
  set flop [take_spare $spare_flop [list $saturation_place] "sat_flag_q\[$slot\], flag of $prefix.sat_event" core_clk]
  set flag [[$flop findITerm Q] getNet]
  set flop_place [inst_centre $flop]
  set set_gate [take_spare sg13g2_a21oi_1 [list $saturation_place $flop_place] \
    "sat_flag_set_n_$slot, NOT (sat_flag_q\[$slot\] AND sat_clear_n_$slot OR $prefix.sat_event)"]
  set inverter [take_spare sg13g2_inv_1 [list [inst_centre $set_gate] $flop_place] \
    "sat_flag_next_$slot, inverse of sat_flag_set_n_$slot"]
  set eco_group ring
  set clear_gate [take_spare sg13g2_nand2_1 [list [driver_place $control_valid] [driver_place $control_spare]] \
    "sat_clear_n_$slot, NOT (u_ring.ctrl_valid_q AND u_ring.ctrl_spare_q\[$slot\])"]
  set select_gate [take_spare sg13g2_mux2_1 [list [inst_centre $hold]] \
    "status_spare_next_$slot, D of [$hold getName], Q while the status word is held, else sat_flag_q\[$slot\]"]

  # Clear on a control word with the slot's bit set
  set clear_place [inst_centre $clear_gate]
  set clear_n [eco_new_net sat_clear_n_$slot]
  eco_connect $clear_gate A [lindex [nearest_copy [net_copies $control_valid] $clear_place 0 [$control_valid getName]] 0]
  eco_connect $clear_gate B [lindex [nearest_copy [net_copies $control_spare] $clear_place 0 [$control_spare getName]] 0]
  eco_connect $clear_gate Y $clear_n

  # Set on saturation, an event beating a clear in the same cycle
  set set_n [eco_new_net sat_flag_set_n_$slot]
  eco_connect $set_gate A1 $flag
  eco_connect $set_gate A2 $clear_n
  eco_connect $set_gate B1 $saturation
  eco_connect $set_gate Y $set_n
  set next [eco_new_net sat_flag_next_$slot]
  eco_connect $inverter A $set_n
  eco_connect $inverter Y $next

  # Hang the flop on the next state and the core reset, its scan pins as they are
  set reset [lindex [nearest_copy $reset_copies $flop_place 0 "the sticky bits' reset"] 0]
  eco_connect $flop D $next
  eco_connect $flop RESET_B $reset

  # Feed the flag into the status word where the holding register loads,
  # selected by the copy of the load enable nearest the mux
  lassign [nearest_copy [net_copies $select] [inst_centre $select_gate] {0 1} "[$select getName]"] select parity
  set keep [expr {$keep ^ $parity}]
  set spare_next [eco_new_net status_spare_next_$slot]
  eco_connect $select_gate S $select
  eco_connect $select_gate A$keep [[$hold findITerm Q] getNet]
  eco_connect $select_gate A[expr {1 - $keep}] $flag
  eco_connect $select_gate X $spare_next
  eco_connect $hold D $spare_next
  puts "eco: slot $slot flag in [$flop getName] on reset [$reset getName], status through [$select_gate getName]\
    selected by [$select getName] = [expr {1 - $keep}]"
}
