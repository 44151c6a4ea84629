# Reset arrival at the clear pins

source flow/config.tcl
set corner $::env(RESET_CORNER)
set mode [expr {[info exists ::env(RESET_MODE)] ? $::env(RESET_MODE) : "func"}]
set report_file $::env(RESET_REPORT)
set_thread_count [expr {[info exists ::env(RESET_THREADS)] ? $::env(RESET_THREADS) : 2}]
set failures {}

# Read the kit at one corner
# The SRAMs' fast view is characterized at -55 C rather than -40 C.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# Read the final netlist and its wires
puts "reset-arrival: $flow_dir/final.v with $flow_dir/final.spef at $corner in $mode"
read_verilog $flow_dir/final.v
link_design $design
read_spef $flow_dir/final.spef

# Time a functional mode (func or func122) on the built trees
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Reset nets and the registers that R2-1, R2-2 and R10-1 name
# Each row: row of the design review, net, source registers, sink pin, how
# the assertion arrives, and the registers that must be among the sinks. The
# link resets, which also clear the ring end of the control handshake, are
# asserted from the ports through the clear arc of their synchronizer's last
# stage. The core end's control reset and the core reset are asserted by a
# register on their clock. The memory enables have no clear
# pin and are cleared through D by the early reset, two edges ahead of the
# rest of the core.
set groups {
  R2-1 ring_link_reset {u_ring.u_ring_link_reset.reset_q*} RESET_B port {
    u_ring.status_taken_q u_ring.status_strobe_q u_ring.status_seen_q
    u_ring.u_status_req_sync.meta u_ring.u_status_req_sync.stable
    u_ring.control_req_q u_ring.control_pending_q
    u_ring.u_control_ack_sync.meta u_ring.u_control_ack_sync.stable
  }
  R2-1 core_link_reset {u_ring.u_core_link_reset.reset_q*} RESET_B port {
    u_ring.status_req_q
    u_ring.u_status_ack_sync.meta u_ring.u_status_ack_sync.stable
  }
  R10-1 core_control_reset {u_ring.u_core_control_reset.reset_q*} RESET_B clock {
    u_ring.control_seen_q u_ring.ctrl_valid_q u_ring.ctrl_run_q u_ring.ctrl_clear_q
    u_ring.u_control_req_sync.meta u_ring.u_control_req_sync.stable
  }
  R2-2 core_reset {u_core_reset.reset_q*} RESET_B clock {
    u_fetch.f1_valid
  }
  R2-2 core_memory_reset {u_core_reset.g_sync_assert.sample?1?* u_core_reset.g_sync_assert.sample?2?*} D clock {
    u_fetch.fetch_en_q u_imem.pin_en_q[0] u_imem.pin_en_q[1]
    u_xmem.pin_en_q[0] u_xmem.pin_en_q[1] u_xmem.pin_en_q[2] u_xmem.pin_en_q[3]
    u_ymem.pin_en_q[0] u_ymem.pin_en_q[1] u_ymem.pin_en_q[2] u_ymem.pin_en_q[3]
  }
}

# Add the registers that a metal-only change put on a reset net. Each line
# of the file names the net's row and a cell.
if {[info exists ::env(RESET_EXTRA_SINKS)] && $::env(RESET_EXTRA_SINKS) ne ""} {
  set channel [open $::env(RESET_EXTRA_SINKS)]
  set extra_lines [split [read $channel] \n]
  close $channel
  set extra 0
  foreach line $extra_lines {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    if {[llength $line] != 2} {
      error "unparsed line in $::env(RESET_EXTRA_SINKS): $line"
    }
    lassign $line extra_net extra_cell
    set index [lsearch -exact $groups $extra_net]
    if {$index < 0 || $index % 6 != 1} {
      error "$::env(RESET_EXTRA_SINKS) names no reset net $extra_net"
    }
    lset groups [expr {$index + 4}] [concat [lindex $groups [expr {$index + 4}]] [list $extra_cell]]
    incr extra
  }
  if {$extra == 0} {
    error "$::env(RESET_EXTRA_SINKS) names no register"
  }
  puts "reset-arrival: $extra registers added from $::env(RESET_EXTRA_SINKS)"
}

# Name a register as the RTL does, without the synthesis suffix
proc register_name {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  return [lindex [split $cell {$}] 0]
}

# Map every register to its clock
set register_clock {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clock [get_full_name $cell] [get_name $clock]
  }
}

# Read the early and late arrival of each edge from report_arrival
# Returns {tag {rise_early rise_late fall_early fall_late}} with "---" where
# the edge has no arrival.
proc edge_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach line [split [string trim $text] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(?:\((\S+) ([\^v])\))?\s*r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock mark rise_early rise_late fall_early fall_late]} {
      error "unparsed arrival line at [get_full_name $pin]: $line"
    }
    set tag [expr {$clock eq "" ? "port" : "$clock$mark"}]
    dict set found $tag [list $rise_early $rise_late $fall_early $fall_late]
  }
  return $found
}

# Take a number, or stop on a missing arrival
proc number {value what} {
  if {![string is double -strict $value]} {
    error "no $what"
  }
  return $value
}

# Find the sinks and time the release edge
set rows {}
foreach {review net patterns sink_pin assertion required} $groups {
  set sources [get_cells -quiet $patterns]
  if {[llength $sources] != [llength $patterns]} {
    lappend failures "$net: [llength $sources] source registers for [llength $patterns] patterns ($patterns)"
    continue
  }
  set source_pins [get_pins -of_objects $sources -filter "direction == output"]

  set ends [find_timing_paths -through $source_pins -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set sinks {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {[lindex [split $name /] end] ne $sink_pin} continue
    if {[string match u_core_reset.* $name]} continue
    lappend sinks $pin
  }
  if {![llength $sinks]} {
    lappend failures "$net: no $sink_pin pin is reached from [join [lmap cell $sources {get_full_name $cell}]]"
    continue
  }

  set found [lmap pin $sinks {register_name $pin}]
  foreach name $required {
    if {$name ni $found} {
      lappend failures "$net: $name is not among the [llength $sinks] $sink_pin pins"
    }
  }

  foreach pin $sinks {
    set name [get_full_name $pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $register_clock $cell]} {
      lappend failures "$net: $name has no clock"
      continue
    }
    set domain [dict get $register_clock $cell]
    set row [dict create review $review net $net domain $domain pin $name assertion $assertion]

    # Late release with recovery or setup slack, then early release with
    # removal or hold slack. Each search frees the paths of the one before.
    set timed 1
    foreach {side arrival slack check} {max late max_slack max_check min early min_slack min_check} {
      set path_ends [find_timing_paths -through $source_pins -to $pin -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path_ends] != 1} {
        lappend failures "$net: $name has no $side path from the reset"
        set timed 0
        break
      }
      set path_end [lindex $path_ends 0]
      dict set row $arrival [get_property [lindex [get_property $path_end points] end] arrival]
      dict set row $slack [get_property $path_end slack]
      dict set row $check [$path_end check_role]
    }
    if {!$timed} continue

    # Clock-launched assertion, where a register asserts the reset
    if {$assertion eq "clock"} {
      set arrivals [edge_arrivals $pin]
      set tag "[dict get $register_clock [get_full_name [lindex $sources 0]]]^"
      if {![dict exists $arrivals $tag]} {
        lappend failures "$net: $name has no arrival from $tag"
        continue
      }
      if {$sink_pin eq "RESET_B"} {
        dict set row assert [number [lindex [dict get $arrivals $tag] 3] "falling arrival at $name"]
      } else {
        dict set row assert [dict get $row late]
      }
    }

    # A memory enable has no clear pin, so its clear pin must be tied high
    if {$sink_pin eq "D"} {
      set clear [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == RESET_B"]
      if {[llength $clear] && [sta::pin_sim_logic_value $clear] ne "1"} {
        lappend failures "$net: $name belongs to a register whose clear pin is not tied high"
      }
    }
    lappend rows $row
  }
}

# Time the assertion from the ports
# The clear arcs carry the link resets' assertion from the reset ports, so
# they are turned on only now, after the release edge has been timed.
set sta_preset_clear_arcs_enabled 1
set timed_rows {}
foreach row $rows {
  if {[dict get $row assertion] eq "port"} {
    set pin [get_pins [dict get $row pin]]
    set arrivals [edge_arrivals $pin]
    if {![dict exists $arrivals port]} {
      lappend failures "[dict get $row net]: [dict get $row pin] has no arrival from the reset ports"
      continue
    }
    dict set row assert [number [lindex [dict get $arrivals port] 3] "falling arrival from the ports at [dict get $row pin]"]
  }
  lappend timed_rows $row
}
set rows $timed_rows

# Time the control registers' cleared outputs into their loads
# A control reset clears its registers just after an edge, and the cleared
# values must reach every load before the next edge, or that edge could see
# a word half cleared. Only the clear arcs carry these paths.
set cleared_paths {}
foreach {review net patterns sink_pin assertion required} $groups {
  if {$review ne "R10-1"} continue
  set sources [get_cells -quiet $patterns]
  set cleared [lsort -unique [lmap row $rows {
    if {[dict get $row net] ne $net} continue
    get_full_name [get_cells -of_objects [get_pins [dict get $row pin]]]
  }]]
  set outputs [get_pins -of_objects [get_cells $cleared] -filter "direction == output"]
  set path_ends [find_timing_paths -from $sources -through $outputs -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    lappend failures "$net: no path from the reset register through the [llength $cleared] cleared registers"
    continue
  }

  # Take the worst of the path groups
  set path_end [lindex $path_ends 0]
  foreach candidate $path_ends {
    if {[get_property $candidate slack] < [get_property $path_end slack]} {
      set path_end $candidate
    }
  }
  set slack [get_property $path_end slack]
  set end_pin [get_full_name [get_property $path_end endpoint]]
  lappend cleared_paths [format "%-18s %4d cleared registers, worst load %s, slack %.3f ns" $net [llength $cleared] $end_pin $slack]
  if {$slack < 0} {
    lappend failures [format "%s: the cleared outputs reach %s with negative slack %.3f ns" $net $end_pin $slack]
  }
}
set sta_preset_clear_arcs_enabled 0

# Spread per reset net and clock domain
set bound_override [expr {[info exists ::env(RESET_SPREAD_BOUND_NS)] ? $::env(RESET_SPREAD_BOUND_NS) : ""}]
set summaries {}
foreach {review net patterns sink_pin assertion required} $groups {
  foreach clock [all_clocks] {
    set domain [get_name $clock]
    set members [lmap row $rows {
      if {[dict get $row net] ne $net || [dict get $row domain] ne $domain} continue
      set row
    }]
    if {![llength $members]} continue
    set bound [expr {$bound_override ne "" ? $bound_override : [get_property $clock period]}]
    set lates [lmap row $members {dict get $row late}]
    set earlies [lmap row $members {dict get $row early}]
    set asserts [lmap row $members {dict get $row assert}]
    set release_spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}]
    set assert_spread [expr {[tcl::mathfunc::max {*}$asserts] - [tcl::mathfunc::min {*}$asserts]}]
    set max_slack [tcl::mathfunc::min {*}[lmap row $members {dict get $row max_slack}]]
    set min_slack [tcl::mathfunc::min {*}[lmap row $members {dict get $row min_slack}]]
    set checks "[dict get [lindex $members 0] max_check]/[dict get [lindex $members 0] min_check]"
    set verdict PASS
    foreach {what spread} [list release $release_spread assertion $assert_spread] {
      if {$spread > $bound} {
        set verdict FAIL
        lappend failures [format "%s %s: %s spread %.3f ns over the bound of %.3f ns" $net $domain $what $spread $bound]
      }
    }
    if {$max_slack < 0 || $min_slack < 0} {
      set verdict FAIL
      lappend failures [format "%s %s: negative %s slack" $net $domain $checks]
    }
    lappend summaries [format "%-5s %-18s %-9s %5d %9.3f %9.3f %9.3f %9.3f %9.3f  %-15s %s" \
      $review $net $domain [llength $members] $release_spread $assert_spread $bound $max_slack $min_slack $checks $verdict]
  }
}

# Write the report
set channel [open $report_file w]
puts $channel "Reset arrival at $corner, mode $mode, [file normalize $flow_dir]/final.v with final.spef"
puts $channel "Arrivals in ns from the launching clock edge (release, assertion by a register) or from the reset port (assertion of a link reset)."
puts $channel "The wires are the nominal extraction at every corner. The bound is one period of the domain's clock unless RESET_SPREAD_BOUND_NS is set."
puts $channel ""
puts $channel [format "%-5s %-18s %-9s %5s %9s %9s %9s %9s %9s  %-15s %s" \
  row net domain pins release assert bound max_slack min_slack checks verdict]
foreach line $summaries {
  puts $channel $line
}
puts $channel ""
puts $channel [format "%-18s %-9s %8s %8s %8s %9s %9s  %s" net domain early late assert max_slack min_slack pin]
foreach row [lsort -command {apply {{a b} {
  string compare "[dict get $a net] [dict get $a pin]" "[dict get $b net] [dict get $b pin]"
}}} $rows] {
  puts $channel [format "%-18s %-9s %8.3f %8.3f %8.3f %9.3f %9.3f  %s" \
    [dict get $row net] [dict get $row domain] [dict get $row early] [dict get $row late] \
    [dict get $row assert] [dict get $row max_slack] [dict get $row min_slack] [dict get $row pin]]
}
puts $channel ""
puts $channel "Paths from each control reset through its cleared registers into their loads:"
foreach line $cleared_paths {
  puts $channel $line
}
puts $channel ""
foreach failure $failures {
  puts $channel "FAIL $failure"
}
set verdict [expr {[llength $failures] || ![llength $summaries] ? "FAIL" : "PASS"}]
puts $channel "RESET-ARRIVAL $verdict $corner $mode"
close $channel

# Report the verdict
puts [format "reset-arrival: %-5s %-18s %-9s %5s %9s %9s %9s %9s %9s  %-15s %s" \
  row net domain pins release assert bound max_slack min_slack checks verdict]
foreach line $summaries {
  puts "reset-arrival: $line"
}
foreach line $cleared_paths {
  puts "reset-arrival: cleared $line"
}
foreach failure $failures {
  puts "reset-arrival: FAIL $failure"
}
puts "RESET-ARRIVAL $verdict $corner $mode ($report_file)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
