# Tie-off split

set tie_outputs [dict create $spare_tie_high L_HI $spare_tie_low L_LO]
set tie_value_masters [dict create 1 $spare_tie_high 0 $spare_tie_low]

# Collect the constant pins behind each tie cell, through any buffers and
# inverters, and take the old ties and buffers out. Ties that drive a port
# stay, because scan stitching moves those ports onto their chains.
set constant_pins {1 {} 0 {}}
set removed_ties 0
set removed_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_outputs $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set tie_net [[$inst findITerm [dict get $tie_outputs $master]] getNet]
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] > 0} {
    continue
  }
  set nets {}
  if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
    lappend nets [list $tie_net [expr {$master eq $spare_tie_high}]]
  }
  odb::dbInst_destroy $inst
  incr removed_ties
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net value
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $load_master -> kind] && ![$load isDoNotTouch]
          && [llength [[[$load getFirstOutput] getNet] getBTerms]] == 0} {
        lappend nets [list [[$load getFirstOutput] getNet] [expr {$kind eq "inv" ? !$value : $value}]]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$load getLocation] x y
      }
      dict lappend constant_pins $value [list $x $y $iterm]
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$driver getMaster] getName] ni [dict keys $tie_outputs]} {
        odb::dbInst_destroy $driver
        incr removed_buffers
      }
    }
    odb::dbNet_destroy $net
  }
}

# Split pins along the longer side until each group has at most the fanout
# and spans no more than the reach
proc tie_groups {items fanout reach} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $fanout && $width + $height <= $reach} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  if {[llength $items] > $fanout} {
    set half [expr {$fanout * int(ceil([llength $items] / (2.0 * $fanout)))}]
  }
  concat [tie_groups [lrange $items 0 [expr {$half - 1}]] $fanout $reach] \
    [tie_groups [lrange $items $half end] $fanout $reach]
}

# Give each group a tie cell of its own at the middle of its pins. The ties
# and their nets are kept from every repair, which would otherwise buffer
# them again.
set tie_reach [expr {round($tie_group_reach * $dbu)}]
set tie_count 0
set tie_area 0.0
foreach value {1 0} {
  set pins [dict get $constant_pins $value]
  if {![llength $pins]} {
    continue
  }
  set master [$db findMaster [dict get $tie_value_masters $value]]
  set pin [dict get $tie_outputs [$master getName]]
  set kind [expr {$value ? "high" : "low"}]
  set index 0
  foreach group [tie_groups $pins $tie_group_size $tie_reach] {
    set tie [odb::dbInst_create $block $master tie_${kind}_$index]
    set net [odb::dbNet_create $block tied_${kind}_$index]
    [$tie findITerm $pin] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    set tie_area [expr {$tie_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr index
    incr tie_count
  }
  puts "ties: [llength $pins] pins tied $kind by $index tie cells"
}
global_connect
puts [format "ties: replaced %d tie cells and %d buffers by %d tie cells of %.0f um2" \
  $removed_ties $removed_buffers $tie_count $tie_area]
