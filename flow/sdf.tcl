# SDF views of the final layout

source flow/config.tcl
set step $::env(SDF_STEP)
set sdf_dir $::env(SDF_DIR)
set_thread_count [expr {[info exists ::env(SDF_THREADS)] ? $::env(SDF_THREADS) : $thread_count}]
set raw_spef $sdf_dir/$design.spef

# The routed layout, read from its DEF
proc read_layout {} {
  global tech_lef cell_lef sram_masters kit_dir flow_dir
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_def $flow_dir/final.def
}

# Extract the wires once, with the kit's rules and via resistances, as
# sign-off extracts them
if {$step eq "extract"} {
  read_layout
  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $raw_spef
  puts "sdf: extracted $raw_spef"
  exit
}

# One corner a session, with the Liberty that sign-off reads there. The
# wires' capacitance is scaled as sign-off scales it (resistance is not).
set corner $step
set scale [dict get {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88 typ_1p20V_25C 1} $corner]
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_layout

# The wires at this corner: the capacitance unit of the SPEF scaled
set spef $sdf_dir/${design}_$corner.spef
set in [open $raw_spef r]
set out [open $spef w]
set scaled 0
while {[gets $in line] >= 0} {
  if {!$scaled && $line eq "*C_UNIT 1 PF"} {
    set line "*C_UNIT $scale PF"
    set scaled 1
  }
  puts $out $line
}
close $in
close $out
if {!$scaled} {
  puts "sdf: FAIL, no capacitance unit of 1 PF in $raw_spef"
  exit 1
}
read_spef $spef

# The constraints of the tighter functional mode give the port slews and
# loads
set ::clock_tree_built 1
read_sdc constraints/func122.sdc
set_propagated_clock [all_clocks]

# Find the worst path as sign-off times it: setup at slow, hold at fast.
# Each search frees the paths of the one before, so names and slacks are kept.
set check [dict get {slow_1p08V_125C max fast_1p32V_m40C min typ_1p20V_25C max} $corner]
set margined_slack ""
foreach group {core_clk ring_clk} {
  set path [lindex [find_timing_paths -path_delay $check -path_group $group -group_path_count 1] 0]
  set slack [get_property $path slack]
  if {$margined_slack eq "" || $slack < $margined_slack} {
    set margined_slack $slack
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
  }
}

# Take off derate and uncertainty, which the SDF does not carry
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [all_clocks]

# Report that path without margins, stage by stage
set report [open $sdf_dir/${design}_${corner}_path.rpt w]
puts $report "worst $check path of func122 at $corner: $start -> $end, slack [format %.4f $margined_slack] ns with derate and uncertainty"
close $report
set from [concat [get_pins -quiet $start] [get_ports -quiet $start]]
set to [concat [get_pins -quiet $end] [get_ports -quiet $end]]
report_checks -from $from -to $to -path_delay $check -format full_clock_expanded \
  -fields {input_pins slew cap} -digits 4 >> $sdf_dir/${design}_${corner}_path.rpt

# Report the port windows without margins
proc worst_slack {check args} {
  set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    error "sdf: no $check path $args"
  }
  return [format %.4f [get_property $path slack]]
}

set ports [open $sdf_dir/${design}_${corner}_ports.txt w]
puts $ports "corner $corner"
puts $ports "core_clk_mean_arrival [format %.4f [mean_clock_arrival core_clk]]"
puts $ports "ring_clk_mean_arrival [format %.4f [mean_clock_arrival ring_clk]]"
foreach {name pattern} {axi s_axi_* stream {s_axis_* m_axis_*} ring {ring_din* ring_shift ring_capture ring_update ring_dout*}} {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  puts $ports "${name}_input_setup [worst_slack max -from $inputs]"
  puts $ports "${name}_output_setup [worst_slack max -to $outputs]"
  puts $ports "${name}_input_hold [worst_slack min -from $inputs]"
  puts $ports "${name}_output_hold [worst_slack min -to $outputs]"
}
close $ports

set sdf $sdf_dir/${design}_$corner.sdf
write_sdf -divider . -digits 4 -no_timestamp -no_version $sdf

# Timing leaves the clear-to-output arcs out, so their delays are 0 above.
# Enabled, they also start paths whose slews change other delays, so only
# these arcs are taken from a second SDF into the first.
set sta_preset_clear_arcs_enabled 1
sta::delays_invalid
set clear_sdf $sdf_dir/${design}_${corner}_clear.sdf
write_sdf -divider . -digits 4 -no_timestamp -no_version $clear_sdf

# Report how long core_rst_n takes to hold the ring's status word, through
# the link reset's clears, and the ring_clk arrival at the status flops
set report $sdf_dir/${design}_${corner}_reset_load.rpt
report_checks -from [get_ports core_rst_n] -to [get_pins -hierarchical *ring_status_q*/D] -path_delay max \
  -unconstrained -format full -digits 4 > $report
set channel [open $report a]
foreach pin [get_pins -hierarchical *ring_status_q*/CLK] {
  with_output_to_variable text [list report_arrival $pin]
  puts $channel "clock arrival at [get_full_name $pin]: [join [split [string trim $text] \n] {, }]"
}
close $channel

# Take the clear arcs into the SDF, line for line
set main [open $sdf r]
set clear [open $clear_sdf r]
set out [open $sdf.merged w]
set taken 0
while {[gets $main line] >= 0} {
  if {[gets $clear other] < 0} {
    error "sdf: $clear_sdf ends before $sdf"
  }
  set arc [string match "*(IOPATH RESET_B Q *" $line]
  if {$arc != [string match "*(IOPATH RESET_B Q *" $other]
      || ([string match "*(INSTANCE*" $line] && $line ne $other)} {
    error "sdf: $clear_sdf and $sdf differ at: $line"
  }
  if {$arc} {
    set line $other
    incr taken
  }
  puts $out $line
}
close $main
close $clear
close $out
file rename -force $sdf.merged $sdf
file delete $clear_sdf
puts "sdf: $taken clear-to-output arcs taken with their delays"
file delete $spef
puts "sdf: wrote $sdf"
