# Worst paths through revision A1's changed logic

source flow/config.tcl
set_thread_count $thread_count

# Read the views that sign-off times with
# Sign-off times every corner with the process kit's own Liberty, standard
# cells and SRAMs, the files that the flow's stages read too.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
set paths_sdc $::env(PATHS_SDC)
set paths_report $::env(PATHS_REPORT)
set paths_spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$flow_dir/final.spef"}]

# Read the parasitics on both sides of the SDC
# The SDC asks for clock arrivals, and the timer keeps the wire models that
# it had then, so the SPEF is read again after it.
read_spef $paths_spef
read_sdc $paths_sdc
set_propagated_clock [all_clocks]
read_spef $paths_spef
puts "eco-paths: $flow_dir at the slow corner with $paths_sdc"

# Report one group of paths, and fail where it finds none
proc report_group {title check args} {
  set ends [find_timing_paths {*}$args -path_delay $check -group_path_count 1]
  if {[llength $ends] == 0} {
    error "eco-paths: no path for $title"
  }
  set channel [open $::paths_report a]
  puts $channel "\n== $title, [dict get {max setup min hold} $check]"
  close $channel
  report_checks {*}$args -path_delay $check -format full -fields {fanout cap slew} -digits 3 >> $::paths_report
}

file delete $paths_report

# Rounded result of each MAC slot, the worst path to any bit of e4_rounded
# The round carry reaches bit 0 alone, and the increment's ripple carries
# the rest, so the paths are taken at the register inputs and not through
# one net.
foreach slot {0 1} {
  set ends [get_pins -quiet "g_mac\\\[$slot\\\].u_slot.e4_rounded*/D"]
  if {[llength $ends] == 0} {
    error "eco-paths: no e4_rounded register in slot $slot"
  }
  report_group "rounded result, slot $slot ([llength $ends] registers)" max -to $ends
}

# The spare tree's own path in each slot, through round_carry to bit 0
foreach slot {0 1} {
  set carry [get_nets "g_mac\\\[$slot\\\].u_slot.round_carry"]
  report_group "round carry into bit 0, slot $slot" max -through $carry
}

# Saturation flags, from each event to its flag flop
set flags [get_cells -filter "ref_name == sg13g2_sdfrbpq_1" spare_sat*]
if {[llength $flags] == 0} {
  error "eco-paths: no flag flop"
}
foreach flag $flags {
  report_group "flag [get_full_name $flag]" max -to [get_pins [get_full_name $flag]/D]
}

# Flags into the ring's status word
report_group "flags into the status word" max -to [get_pins u_ring.status_hold_spare_q*/D]
puts "eco-paths: wrote $paths_report"
