# Registered status strobe on the ring side

# Keep to the ring's spare clusters
set eco_spares [dict filter $eco_spares script {name spare} {string match spare_ring_* [lindex $spare 3]}]
puts "eco: [dict size $eco_spares] free spares in the ring's clusters"

# Find the compare and the registers around it
set ring_sync [find_register u_ring.u_status_req_sync.stable]
set ring_seen [find_register u_ring.status_seen_q]
set sync_net [[$ring_sync findITerm Q] getNet]
set seen_net [[$ring_seen findITerm Q] getNet]
if {[[$ring_seen findITerm D] getNet] ne $sync_net} {
  error "eco: [$ring_seen getName] D is not on [$sync_net getName]"
}
set compare {}
foreach iterm [net_loads $seen_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_xnor2_1"} {
    continue
  }
  set other [expr {[$iterm getMTerm] eq [[$inst findITerm A] getMTerm] ? "B" : "A"}]
  if {[[$inst findITerm $other] getNet] eq $sync_net} {
    lappend compare [list $inst [[$iterm getMTerm] getName]]
  }
}
if {[llength $compare] != 1} {
  error "eco: [llength $compare] XNOR gates compare [$seen_net getName] with [$sync_net getName], expected 1"
}
lassign [lindex $compare 0] compare seen_pin
set hold [[$compare findITerm Y] getNet]
puts "eco: compare [$compare getName] drives [$hold getName] (1 holds the status word) to [llength [net_loads $hold]] pins"

# Count the link reset's clear pins
set link_reset [[$ring_seen findITerm RESET_B] getNet]
if {[[$ring_sync findITerm RESET_B] getNet] ne $link_reset} {
  error "eco: [$ring_sync getName] and [$ring_seen getName] are not cleared by one net"
}
set clears [llength [net_loads $link_reset]]
set clear_pins [lmap iterm [net_loads $link_reset] {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
puts "eco: the link reset [$link_reset getName] drives $clears pins: [join $clear_pins {, }]"

# Take two ring_clk flops and the strobe's inverters
set eco_group strobe
set compare_place [inst_centre $compare]
set sync_place [inst_centre $ring_sync]
set seen_place [inst_centre $ring_seen]
set hold_places [lmap iterm [net_loads $hold] {inst_centre [$iterm getInst]}]
supply_near $eco_group [list $compare_place $sync_place $seen_place]
set taken [take_spare $spare_flop [list $sync_place $seen_place $compare_place] \
  "u_ring.status_taken_q, takes u_ring.u_status_req_sync.stable" ring_clk]
set taken_place [inst_centre $taken]
set strobe [take_spare $spare_flop [list $compare_place $taken_place] \
  "u_ring.status_strobe_q, load enable of u_ring.ring_status_q" ring_clk]
set strobe_place [inst_centre $strobe]
set strobe_in [take_spare sg13g2_inv_1 [list $compare_place $strobe_place] \
  "u_ring.status_strobe_next, D of the strobe, 1 when the toggle differs from u_ring.status_taken_q"]
set strobe_out [take_spare sg13g2_inv_1 [concat [list $strobe_place] $hold_places] \
  "[$hold getName], 1 holds u_ring.ring_status_q while the strobe is 0"]

# Take the toggle ahead of the acknowledge
set taken_net [[$taken findITerm Q] getNet]
if {$taken_net eq "NULL"} {
  error "eco: [$taken getName] Q drives no net"
}
eco_connect $taken D $sync_net
eco_connect $ring_seen D $taken_net
eco_connect $compare $seen_pin $taken_net

# Register the strobe between the compare and the load enables
set strobe_next_n [eco_new_net u_ring.status_strobe_next_n]
set strobe_next [eco_new_net u_ring.status_strobe_next]
set strobe_net [[$strobe findITerm Q] getNet]
if {$strobe_net eq "NULL"} {
  error "eco: [$strobe getName] Q drives no net"
}
eco_connect $compare Y $strobe_next_n
eco_connect $strobe_in A $strobe_next_n
eco_connect $strobe_in Y $strobe_next
eco_connect $strobe D $strobe_next
eco_connect $strobe_out A $strobe_net
eco_connect $strobe_out Y $hold

# Clear both flops from the link reset, through a pair of inverters where
# two more pins would pass the fanout limit of 8
if {$clears + 2 > 8} {
  set first [take_spare sg13g2_inv_1 [list $taken_place $strobe_place] \
    "u_ring.status_link_reset, inverse of [$link_reset getName]"]
  set second [take_spare sg13g2_inv_1 [list [inst_centre $first] $taken_place $strobe_place] \
    "u_ring.status_link_reset_n, clear of the two new flops"]
  set inverted [eco_new_net u_ring.status_link_reset]
  set new_clear [eco_new_net u_ring.status_link_reset_n]
  eco_connect $first A $link_reset
  eco_connect $first Y $inverted
  eco_connect $second A $inverted
  eco_connect $second Y $new_clear
  puts "eco: the new clears come from [$link_reset getName] through [$first getName] and [$second getName]"
} else {
  set new_clear $link_reset
  puts "eco: the new clears take [$link_reset getName] to [expr {$clears + 2}] pins, within the fanout limit of 8"
}
eco_connect $taken RESET_B $new_clear
eco_connect $strobe RESET_B $new_clear
puts "eco: status_taken_q in [$taken getName], status_strobe_q in [$strobe getName], both cleared by [$new_clear getName]"

# List the new flops on the link reset for the reset-arrival check
set channel [open $flow_dir/eco_reset_sinks.txt w]
puts $channel "# Generated by flow/eco_strobe.tcl: registers added to the ring link reset"
foreach inst [list $taken $strobe] {
  puts $channel "ring_link_reset [$inst getName]"
}
close $channel
