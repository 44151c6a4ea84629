# Paths of revision A2's status strobe

source flow/config.tcl
set_thread_count $thread_count
set corner $::env(PATHS_CORNER)
set check [dict get {slow max fast min} [lindex [split $corner _] 0]]
set paths_report $::env(PATHS_REPORT)

# Read the kit's views at one corner
# The SRAMs' fast view is characterized at -55 C rather than -40 C.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_[string map {m40C m55C} $corner].lib
}
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1

# Read the parasitics on both sides of the SDC
# The SDC asks for clock arrivals, and the timer keeps the wire models that
# it had then, so the SPEF is read again after it.
read_spef $flow_dir/final.spef
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef
puts "strobe-paths: $flow_dir at $corner, [dict get {max setup min hold} $check], with $::env(PATHS_SDC)"

# Take the new flops from the ECO's list
set channel [open $flow_dir/eco_reset_sinks.txt]
set flops {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend flops [lindex $line 1]
  }
}
close $channel
if {[llength $flops] != 2} {
  error "strobe-paths: [llength $flops] new flops in $flow_dir/eco_reset_sinks.txt, expected 2"
}

# Report one group of paths, and fail where it finds none
proc report_group {title args} {
  set ends [find_timing_paths {*}$args -path_delay $::check -group_path_count 1]
  if {[llength $ends] != 1} {
    error "strobe-paths: no path for $title"
  }
  set slack [get_property [lindex $ends 0] slack]
  set path [lindex [get_property [lindex $ends 0] points] end]
  puts [format "strobe-paths: %-44s %8.3f ns at %s" $title $slack [get_full_name [get_property $path pin]]]
  set channel [open $::paths_report a]
  puts $channel "\n== $title"
  close $channel
  report_checks {*}$args -path_delay $::check -format full -fields {fanout cap slew} -digits 3 >> $::paths_report
}

file delete $paths_report

# Into and out of each new flop
foreach flop $flops {
  report_group "to $flop/D" -to [get_pins $flop/D]
  report_group "from $flop" -from [get_cells $flop]
}

# From the strobe to the status word, which only one of the flops reaches
set status_ends [get_pins u_ring.ring_status_q*/D]
set strobes [lmap flop $flops {
  if {[llength [find_timing_paths -from [get_cells $flop] -to $status_ends -path_delay $check]] == 0} continue
  set flop
}]
if {[llength $strobes] != 1} {
  error "strobe-paths: [llength $strobes] new flops reach u_ring.ring_status_q, expected 1"
}
report_group "from [lindex $strobes 0] to u_ring.ring_status_q" -from [get_cells [lindex $strobes 0]] -to $status_ends

# Release of the link reset at the new flops
set sta_preset_clear_arcs_enabled 0
foreach flop $flops {
  report_group "link reset to $flop/RESET_B" -to [get_pins $flop/RESET_B]
}
puts "strobe-paths: wrote $paths_report"
