# Layout pictures

source flow/config.tcl
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$flow_dir/placed.def"}]
set picture_dir [file normalize [file dirname $def_file]]
set stem [file rootname [file tail $def_file]]

# Draw in a window that is never shown. That window stays open after an error
# and drops the exit code, so every error is caught here and the run always
# leaves, and make looks for the pictures instead.
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set border 25.0
  set die_box [list -$border -$border [expr {[$die xMax] / double($dbu) + $border}] \
    [expr {[$die yMax] / double($dbu) + $border}]]

  # Draw cells, macros and pins without supply wires
  set no_supply {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
  save_image -area $die_box -width 1600 {*}$no_supply $picture_dir/$stem.png
  puts "pictures: wrote $picture_dir/$stem.png"

  # Mark the gcell edges that the router's own congestion report lists.
  # OpenROAD's router cannot route the placement again for a heat map,
  # because its region adjustments wrap Metal2's capacity round and it stops
  # on GRT-0228 here.
  # A route without overflow leaves no report, and the picture then shows
  # the placement alone.
  set report $picture_dir/congestion.rpt
  if {[file size [expr {[file exists $report] ? $report : "/dev/null"}]] > 0} {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Global route" $report]
    puts "pictures: [$category getMarkerCount] congested gcell edges in $report"
    gui::select_marker_category $category
  } else {
    puts "pictures: no congested gcell edge"
  }
  save_image -area $die_box -width 1600 {*}$no_supply $picture_dir/${stem}_congestion.png
  puts "pictures: wrote $picture_dir/${stem}_congestion.png"
} message]} {
  puts "pictures: FAIL, $message"
}
exit
