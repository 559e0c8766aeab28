# Floorplan, macro placement and taps

source flow/open.tcl

# read the kit and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_verilog $build_dir/synth.v
link_design $design_top
read_sdc $design_sdc_func
set block [ord::get_db_block]

# sum the macro and cell areas of the netlist
set macro_area 0.0
set netlist_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set netlist_cell_area [expr {$netlist_cell_area + $area}]
  }
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "netlist cell area %.1f um2, settings %.1f um2, macros %.1f um2" $netlist_cell_area $floorplan_cell_area $macro_area]
close $report
puts [format "floorplan: netlist cells %.1f um2, settings %.1f um2" $netlist_cell_area $floorplan_cell_area]

# The settings freeze the synthesized cell area, so that later netlists keep the outline. Stop on a
# figure more than 1% off the netlist's own, since the outline would then miss its utilization.
if {abs($floorplan_cell_area - $netlist_cell_area) > 0.01 * $netlist_cell_area} {
  puts "floorplan: the settings' cell area is more than 1% off the netlist's, set floorplan_cell_area to [format %.0f $netlist_cell_area]"
  exit 1
}

# size the core from the cell and macro area at the target utilization
set core_area [expr {($floorplan_cell_area + $macro_area) / $floorplan_utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / $floorplan_aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_height * $floorplan_aspect / $site_width)}]
set margin $floorplan_core_margin
puts "floorplan: core $core_width x $core_height um, macros $macro_area um2, cells $floorplan_cell_area um2"

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Return the instances of one macro master in the order of their names.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Return the width and height of a macro master in um.
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place a macro with its lower-left corner at x, y from the core's lower-left corner.
proc place_in_core {inst x y orientation} {
  global margin
  place_macro -macro_name [$inst getName] -location [list [expr {$x + $margin}] [expr {$y + $margin}]] -orientation $orientation
}

# Each macro has its pins on the west face in R0, so MY turns them to face east.
lassign [macro_size fakeram7_256x32] map_width map_height
lassign [macro_size fakeram_256x128] update_width update_height
lassign [macro_size fakeram7_128x64] table_width table_height
lassign [macro_size fakeregfile_128x64] bank_width bank_height

# update buffer sets {0,1} and {2,3} as facing pairs against the west and east edges, backs outward
set pair_width [expr {2 * $update_width + $macro_channel}]
set buffers [macros_of fakeram_256x128]
foreach index {0 1 2 3} set_x [list 0.0 0.0 [expr {$core_width - $pair_width}] [expr {$core_width - $pair_width}]] {
  set inst [lindex $buffers $index]
  if {$index % 2 == 0} {
    place_in_core $inst $set_x 0.0 MY
  } else {
    place_in_core $inst [expr {$set_x + $update_width + $macro_channel}] 0.0 R0
  }
}

# Place the index maps above update set {0,1} as a facing pair across one channel. Stacked on
# the west edge, they left rows of 4 um under the top edge of the 2 x 1 outline, which the
# keep-out blocks and whose end caps then lie outside every row. Both facing east, the second
# map's face opened onto only 19.04 um before the lower bank row.
# The maps stand 2.16 um above the update buffers, a whole number of rows and of M4 tracks:
# abutted, map 0's rd_data[0] pin lay against update buffer 0's M4 obstruction, and it was the
# one routing marker that the router left in run full_0ffd6c0.
set map_y [expr {$update_height + 2.16}]
lassign [macros_of fakeram7_256x32] first_map second_map
place_in_core $first_map 0.0 $map_y MY
place_in_core $second_map [expr {$map_width + $macro_channel}] $map_y R0

# descriptor table in the north-east corner, facing west
set table [lindex [macros_of fakeram7_128x64] 0]
place_in_core $table [expr {$core_width - $table_width}] [expr {$core_height - $table_height}] R0

# sixteen panel banks in two rows of four facing pairs, one bank to a column, centred
# between the update buffer sets. The upper row is flush with the top edge, and the crossbar
# hub lies in a band of bank_hub_height between the rows, beside every channel mouth.
set bank_pair_width [expr {2 * $bank_width + $macro_channel}]
set banks_x [expr {($core_width - 4 * $bank_pair_width) / 2}]
set upper_y [expr {$core_height - $bank_height}]
set row_y [list [expr {$upper_y - $bank_hub_height - $bank_height}] $upper_y]
set index 0
foreach inst [macros_of fakeregfile_128x64] {
  set column [expr {$index % 8}]
  set pair [expr {$column / 2}]
  set x [expr {$banks_x + $pair * $bank_pair_width}]
  set y [lindex $row_y [expr {$index / 8}]]
  if {$column % 2 == 0} {
    place_in_core $inst $x $y MY
  } else {
    place_in_core $inst [expr {$x + $bank_width + $macro_channel}] $y R0
  }
  incr index
}

# fix the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lappend macros $inst
  }
}

# Block placement in every gap under the keep-out width, between two macros or between a
# macro and the core edge, since such a gap holds no useful logic and crowds the pin faces.
set core [$block getCoreArea]
set keepout [ord::microns_to_dbu $macro_keepout]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edges [list \
  [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
  [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
set blocked 0
foreach first $boxes {
  set boxes [lrange $boxes 1 end]
  foreach second [concat $boxes $edges] {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_y < 0 && $gap_x > 0 && $gap_x < $keepout} {
      set x0 [expr {min($ax1, $bx1)}]
      set x1 [expr {max($ax0, $bx0)}]
      odb::dbBlockage_create $block $x0 [expr {max($ay0, $by0)}] $x1 [expr {min($ay1, $by1)}]
      incr blocked
    }
    if {$gap_x < 0 && $gap_y > 0 && $gap_y < $keepout} {
      set y0 [expr {min($ay1, $by1)}]
      set y1 [expr {max($ay0, $by0)}]
      odb::dbBlockage_create $block [expr {max($ax0, $bx0)}] $y0 [expr {min($ax1, $bx1)}] $y1
      incr blocked
    }
  }
}
puts "floorplan: [llength $macros] macros placed, $blocked keep-out blockages"

# Cut the rows around the macros and drop row pieces narrower than the keep-out, since such
# a piece in a corner between two macros can lose every via to the straps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_keepout

# split the tie cells
repair_tie_fanout [lindex [get_lib_pins */[join $tie_low_cell /]] 0]
repair_tie_fanout [lindex [get_lib_pins */[join $tie_high_cell /]] 0]

write_db $build_dir/2_floorplan.odb
