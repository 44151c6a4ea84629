# Pin placement

# Place every signal pin on the shape that it has in revision A2's abstract,
# so that the chip takes the block with no change at its boundary. The supply
# pins are the grid's own straps and rails.
set plan [open $pin_plan]
set placed_pins 0
foreach line [split [read $plan] "\n"] {
  lassign $line kind name direction use layer low_x low_y high_x high_y
  if {$kind ne "pin" || $use in {POWER GROUND}} {
    continue
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]] \
    -pin_size [list [expr {$high_x - $low_x}] [expr {$high_y - $low_y}]]
  incr placed_pins
}
close $plan

# Stop on a port that the plan leaves out
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: $pin_plan leaves out [llength $unplaced] ports, such as [lindex $unplaced 0]"
}
puts "pins: placed $placed_pins pins from $pin_plan"
