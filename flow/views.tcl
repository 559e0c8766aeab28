# Hand-off views

source flow/$::env(BLOCK).settings.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set_thread_count $::env(THREADS)
set views_dir $::env(VIEWS_DIR)
set revision $::env(VIEWS_NAME)
set target $::env(VIEWS_TARGET)
set view $::env(VIEW)
file mkdir $views_dir

# The views come from a revision's final database and its extracted parasitics.
set database $build_dir/final.odb
set parasitics $build_dir/final.spef
puts "views: $revision $view from $database"

# abstract and netlist
if {$view eq "layout"} {
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts [format "views: die %.3f x %.3f um, %d ports" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]]]

  # Cover every layer that the block uses with one obstruction, and keep the port pins and
  # the supply pins of the grid.
  set lef $views_dir/$revision.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Open the supply pins' layer (M9) again, because the grid's pins are all of its metal
  # there and the level above must reach them. M8 stays covered, since its straps are no pins.
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  foreach layer [lsort -unique $pin_layers] {
    regsub "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)*" $obstructions "\n" obstructions
  }

  # name the generator in the first line
  set stream [open $lef w]
  puts $stream "# $revision abstract, written by make $target (flow/views.tcl) from $database"
  puts -nonewline $stream [string range $text 0 [expr {$start - 1}]]$obstructions
  close $stream
  puts "views: $lef, obstructions open on [lsort -unique $pin_layers]"

  # write the netlist without fill and taps
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$revision.v
  puts "views: $views_dir/$revision.v"
  exit
}

# Read one corner's cells only, because with several corners in a session every model
# takes the slow corner's clock-to-output. The SRAM macros ship one typical Liberty each,
# which serves every corner.
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach lib [cell_libs $vt $view] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $database

# Read the functional constraints without the port drivers, because write_timing_model
# counts the clock port's driving cell into every arc.
set ::clock_tree_built 1
read_sdc $views_dir/${revision}_func_model.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
puts "views: parasitics from $parasitics"

# Write the timing model before any timing report. The writer sets the port delays, port
# loads and derates aside, but takes the clock-to-output arcs from the arrivals that the
# timer already holds, so a report before it left the derates and the 10 fF port load in
# those arcs (28 ps too slow at done at SS). flow/liberty_supplies.tcl then makes VDD and
# VSS supply pins.
set model $views_dir/${revision}_$view.timing_model
write_timing_model -library_name ${revision}_$view -cell_name $design_top $model
puts "views: $model"
puts [format "views: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $view \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
