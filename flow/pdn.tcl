# Power grid

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps for the drop budget.
# The budget is 3% of 1.2 V, 36 mV a rail, and the grid is sized for 70 mA/mm2
# over the rows, about twice the expected density. A Metal1 rail (0.44 um,
# 0.31 ohm/um) carries 0.53 uA/um and, fed from straps 100 um apart, drops
# i*r*P^2/8 = 0.2 mV. A TopMetal1 strap (2.4 um, 8.8 mohm/um) gathers 7 uA/um
# and drops 0.3 mV between feed points 200 um apart, and a rail's via stack
# about 0.1 mV. That is under 1 mV in all, so routing sets the pitch instead:
# a strap pair every 100.8 um takes about 5% of the Metal2 and Metal4 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_supply_layer -width $strap_top_width -pitch $strap_top_pitch \
  -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $top_supply_layer] -max_columns $rail_via_columns

# Lay thin Metal5 straps over row centres, between the rails.
# At 1.6 um the generator found no room for the rail vias beside them and left
# those Metal1 rails without a connection to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [expr {$strap_m5_offset - $strap_m5_width / 2}]
add_pdn_connect -grid core -layers [list Metal5 $top_supply_layer]

# Cross the SRAMs' Metal4 supply pins with Metal5.
# The VDD! pins reach only 38.8 um into a bank from its pin edge, so the
# 30 um pitch puts at least one VDD strap across them in R0 and MX alike.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -grid_over_boundary -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $top_supply_layer]

puts "pdn: building the grid"
pdngen

# Take the rail vias off the TopMetal1 straps over the crossbar
# Each stack closes two or three vertical tracks of its gcell column, and the
# strap columns were where the crossbar's global route overflowed. The rails
# there are fed from the straps at the edges of the area instead, some 400 um
# apart, which drops about 3 mV at the grid's design load.
set rail_via_pattern *_[expr {round($strap_top_width * 1000)}]_[expr {round($rail_width * 1000)}]_*
lassign [lmap value $crossbar_box {expr {round($value * $dbu)}}] low_x low_y high_x high_y
set pad_limit [expr {round(10.0 * $dbu)}]
set removed_vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $low_x || [$box xMax] > $high_x || [$box yMin] < $low_y || [$box yMax] > $high_y} {
        continue
      }
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL" && [string match $rail_via_pattern [[$box getBlockVia] getName]]} {
          odb::dbSBox_destroy $box
          incr removed_vias
        }
      } elseif {[[$box getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5}
          && [$box getDX] < $pad_limit && [$box getDY] < $pad_limit} {
        # Take the stack's landing pads too, which would float
        odb::dbSBox_destroy $box
      }
    }
  }
}
puts "pdn: took $removed_vias rail vias off the straps over the crossbar"
