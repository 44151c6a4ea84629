# Plain constraints of one mode

source flow/config.tcl
set mode_sdc $::env(SDC_IN)
set_thread_count [expr {[info exists ::env(SDC_THREADS)] ? $::env(SDC_THREADS) : 2}]

# Read the kit at the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# Read the final netlist and its wires
puts "write_sdc: $mode_sdc on $flow_dir/final.v"
read_verilog $flow_dir/final.v
link_design $design
read_spef $flow_dir/final.spef

# Read the mode on the built trees
# The port budgets then take the register nearest the mean clock arrival at
# this corner as their reference pin, as they did when the block was closed.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Report the worst slacks, which the written file must reproduce
foreach side {max min} {
  puts [format "write_sdc: worst %s slack %.4f ns" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# Write the constraints as plain commands
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
  puts "write_sdc: wrote $::env(SDC_OUT)"
}
