# exu synthesis

# Read the arguments
lassign $argv out_dir threads
set includes {}
set sources {}
foreach word [lrange $argv 2 end] {
  if {[string match +incdir+* $word]} {
    lappend includes [string range $word 8 end]
  } else {
    lappend sources $word
  }
}
set top exu
puts "synth: $top from [llength $sources] files on $threads threads into $out_dir"

set_thread_count $threads
file mkdir $out_dir

# Read the slow corner
set ref_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
read_liberty $ref_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $ref_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology and cell views
read_lef $ref_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $ref_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $ref_dir/sg13g2_sram/lef/$macro.lef
}

# Bar cells that the layout adds or that must not appear
# Scan flops come in at the floorplan and delay cells only with hold repair,
# so synthesis maps to plain flops and leaves both kinds alone.
set_dont_use {
  sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_dfrbp_2
}

# Free the scan clock gate, which the library marks dont_use. The RTL places
# it behind exu_clock_gate, and no clock gate is inferred.
unset_dont_use sg13g2_slgcp_1

# Tie constants with a tie cell for each port, and no buffer in front of a
# port, so that no buffer is fed by a tie cell alone
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
foreach folder $includes {
  read_rtl -include $folder
}

# Take another register-file depth where one is asked for
set parameters {}
if {[info exists ::env(RF_DEPTH)] && $::env(RF_DEPTH) ne ""} {
  lappend parameters -parameter RF_DEPTH=$::env(RF_DEPTH)
  puts "synth: RF_DEPTH $::env(RF_DEPTH)"
}
read_rtl -top $top {*}$parameters {*}$sources

# Read the constraints with the scan pins free
read_sdc -read_dir /opt/signoff constraints/flow.sdc
puts "synth: constraints read, [llength [all_clocks]] clocks"

# Build the netlist
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt

# Write the netlist
write_netlist $out_dir/exu_synth.v
write_register_record $out_dir/registers.tsv
puts "synth: wrote $out_dir/exu_synth.v"

# Report cells and timing
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt
report_check_types > $out_dir/design_rules.txt

# Count cells with and without buffers
set counts {cells 0 buffers 0 ties 0 macros 0 flops 0}
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_macro]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } elseif {[string match sg13g2_tie* $type]} {
    dict incr counts ties
  } elseif {[string match sg13g2_*df* $type]} {
    dict incr counts flops
  }
}
dict set counts without_buffers_and_ties [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
dict set counts area_um2 [format %.1f $area]
dict set counts standard_cell_area_um2 [format %.1f [expr {$area - $macro_area}]]
dict set counts worst_slack_ns [format %.3f [worst_slack -max]]
set summary [open $out_dir/counts.txt w]
dict for {name value} $counts {
  puts $summary "$name $value"
}
close $summary
puts "synth: [dict get $counts cells] cells, [dict get $counts without_buffers_and_ties] without buffers and ties"

