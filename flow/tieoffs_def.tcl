# Stage database or netlist as DEF

source flow/config.tcl
set input $::env(TIEOFFS_INPUT)
set output $::env(TIEOFFS_DEF)

# Read a stage database whole, or a netlist against the kit's LEF
if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_verilog $input
  link_design $design
}

write_def $output
puts "tieoffs: wrote $output from $input"
