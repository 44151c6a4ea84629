# Status load paths at a core reset, revision A2

source flow/config.tcl
set_thread_count [expr {[info exists ::env(RESET_PATHS_THREADS)] ? $::env(RESET_PATHS_THREADS) : 3}]
set corner $::env(RESET_PATHS_CORNER)
set out_dir $::env(RESET_PATHS_DIR)
set raw_spef $::env(RESET_PATHS_SPEF)
file mkdir $out_dir
set report $out_dir/status_reset_paths_$corner.rpt
set figures $out_dir/status_reset_paths_$corner.tsv
file delete $report

# Read the routed layout and the corner's Liberty, as the SDF views do
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $flow_dir/final.def

# Scale the extracted capacitance as sign-off does at this corner
set scale [dict get {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} $corner]
set spef $out_dir/exu_$corner.spef
set in [open $raw_spef r]
set scaled_out [open $spef w]
set scaled 0
while {[gets $in line] >= 0} {
  if {!$scaled && $line eq "*C_UNIT 1 PF"} {
    set line "*C_UNIT $scale PF"
    set scaled 1
  }
  puts $scaled_out $line
}
close $in
close $scaled_out
if {!$scaled} {
  puts "reset-paths: FAIL, no capacitance unit of 1 PF in $raw_spef"
  exit 1
}
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/func122.sdc
set_propagated_clock [all_clocks]

# Time through the flops' clear-to-output arcs, which the timer leaves out
# by default and which carry the reset to the strobe and the toggles
set sta_preset_clear_arcs_enabled 1
sta::delays_invalid

# Replace the reset port's bound by a launch at each clock's edge, so that
# every check below is a lead time: the setup relation gives the latest one
# as the period less the slack, the hold relation the earliest one as the slack
set reset_port [get_ports core_rst_n]
unset_path_exceptions -setup -from [get_ports {core_rst_n ring_rst_n}]
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]

# Bound the status word into ring_status_q by a delay that keeps the
# launching clock's latency, so that its arrival counts from the core_clk
# edge at the port
set hold_cells [get_cells -hierarchical u_ring.status_hold_*]
unset_path_exceptions -setup -from $hold_cells -to [get_clocks ring_clk]
unset_path_exceptions -hold -from $hold_cells -to [get_clocks ring_clk]

set status_ends [get_pins -hierarchical u_ring.ring_status_q*/D]
set hold_ends [get_pins -hierarchical u_ring.status_hold_q*/D]
set hold_clocks [get_pins -hierarchical u_ring.status_hold_q*/CLK]
set hold_clock_names [lmap pin $hold_clocks {get_full_name $pin}]
if {[llength $status_ends] != 15 || [llength $hold_ends] != 15} {
  puts "reset-paths: FAIL, [llength $status_ends] ring_status_q and [llength $hold_ends] status_hold_q\
    data pins, expected 15 each"
  exit 1
}

set_max_delay 40.0 -from $hold_cells -to $status_ends
set_min_delay 0.0 -from $hold_cells -to $status_ends

set figure_channel [open $figures w]
puts $figure_channel [join {corner margins figure bit lead_ns arrival_ns start end cells through} \t]
close $figure_channel

# Record one path of one bit
# lead is the lead time in ns that the path gives, or empty where it is a
# plain arrival; arrival is the data pin's, from the launching edge at the port
proc record {margins figure bit lead path_end through} {
  global figures corner
  set points [get_property $path_end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  set arrival [get_property [lindex $points end] arrival]
  set cells [llength [lsort -unique [lmap point $points {get_full_name [[get_property $point pin] instance]}]]]
  set channel [open $figures a]
  puts $channel [join [list $corner $margins $figure $bit [expr {$lead eq "" ? "" : [format %.4f $lead]}] \
                         [format %.4f $arrival] $start $end $cells $through] \t]
  close $channel
}

proc report_path {title args} {
  global report
  set channel [open $report a]
  puts $channel "\n== $title"
  close $channel
  report_checks {*}$args -format full_clock_expanded -fields {input_pins slew cap} -digits 4 >> $report
}

# Find the one worst path of a group, and fail where there is none
proc worst {check args} {
  set found [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $found] != 1} {
    puts "reset-paths: FAIL, no $check path $args"
    exit 1
  }
  return [lindex $found 0]
}

# Report the worst path over the bits, then record each bit
# lead_of turns a path's slack into its lead time
proc sweep_bits {margins figure check lead_of ends through args} {
  global corner
  report_path "$corner $margins: $figure" {*}$args -to $ends -path_delay $check
  set worst_lead ""
  foreach end $ends {
    regexp {\[(\d+)\]} [get_full_name $end] -> bit
    set path [worst $check {*}$args -to $end]
    set lead [expr {$lead_of eq "" ? "" : [apply $lead_of [get_property $path slack]]}]
    record $margins $figure $bit $lead $path $through
    if {$lead ne "" && ($worst_lead eq "" || ($check eq "max" ? $lead > $worst_lead : $lead < $worst_lead))} {
      set worst_lead $lead
      set worst_bit $bit
    }
  }
  if {$worst_lead ne ""} {
    puts [format "reset-paths: %s %-7s %-20s %8.4f ns at bit %s" $corner $margins $figure $worst_lead $worst_bit]
  }
}

set hold_lead {{slack} {expr {$slack}}}

# Time each figure with sign-off's margins, then without them as the SDF does
foreach margins {signoff sdf} {
  if {$margins eq "sdf"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_clock_uncertainty 0 [all_clocks]
  }

  # Ring side: the cleared strobe at ring_status_q against ring_clk
  set_input_delay 0 -clock ring_clk $reset_port
  sweep_bits $margins L_ring_max max [list {slack} {expr {40.0 - $slack}}] $status_ends strobe -from $reset_port
  sweep_bits $margins L_ring_min min $hold_lead $status_ends strobe -from $reset_port
  unset_input_delay $reset_port

  # Core side: the cleared toggles at status_hold_q against core_clk, through
  # each toggle register, since the one that held 1 moves the enable
  set_input_delay 0 -clock core_clk $reset_port
  foreach {via flop} {req u_ring.status_req_q* ack u_ring.u_status_ack_sync.stable*} {
    set through [get_pins -hierarchical $flop/Q]
    sweep_bits $margins L_core_max_$via max [list {slack} {expr {8.138 - $slack}}] $hold_ends $via \
      -from $reset_port -through $through
    sweep_bits $margins L_core_min_$via min $hold_lead $hold_ends $via -from $reset_port -through $through
  }
  unset_input_delay $reset_port

  # Holding word into ring_status_q: its arrival from the core_clk edge at
  # the port, bit to bit
  foreach check {max min} {
    set figure hold_to_ring_$check
    report_path "$corner $margins: $figure" -from $hold_clocks -to $status_ends -path_delay $check
    foreach end $status_ends {
      regexp {\[(\d+)\]} [get_full_name $end] -> bit
      set source [lindex $hold_clocks [lsearch -glob $hold_clock_names "u_ring.status_hold_q\\\[$bit\\\]*"]]
      record $margins $figure $bit "" [worst $check -from $source -to $end] hold
    }
  }
}

# Clock arrivals at the registers of the two loads
set channel [open $report a]
foreach pin [concat [get_pins -hierarchical u_ring.ring_status_q*/CLK] $hold_clocks] {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  puts $channel "clock arrival at [get_full_name $pin]: [join [split [string trim $text] \n] {, }]"
}
close $channel
file delete $spef
puts "reset-paths: wrote $report and $figures"
