# Pin placement

source flow/open.tcl
open_stage $build_dir/2_floorplan.odb

# Hold each port group to its span of its side of the die.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
foreach {pattern side span} $pin_groups {
  set edge [dict get {north top south bottom east right west left} $side]
  set length [expr {$side in {north south} ? $die_width : $die_height}]
  lassign $span start end
  set region [format "%s:%.3f-%.3f" $edge [expr {$start * $length}] [expr {$end * $length}]]
  set_io_pin_constraint -pin_names [get_ports $pattern] -region $region
}

# Keep the pins apart along their spans. Left to gather beside their registers, the 131 s_axis
# pins took 12.5 um of the north edge, and the port registers and their hold buffers filled
# the rows under them to 84% after the tree.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance
write_db $build_dir/3_pins.odb
