# Hand-off views

source flow/$::env(BLOCK).settings.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set_thread_count $::env(THREADS)
set views_dir $build_dir/views
file mkdir $views_dir
set view $::env(VIEW)

# The views come from the final database. VIEWS_FROM names an earlier one for a trial run.
set database [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "$build_dir/final.odb"}]
puts "views: $view from $database"

# abstract and netlist
if {$view eq "layout"} {
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts [format "views: die %.3f x %.3f um, %d ports" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]]]

  # Cover every layer that the block uses with one obstruction, and keep the port pins and
  # the supply pins of the grid.
  set lef $views_dir/$design_top.lef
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
  set stream [open $lef w]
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
  write_verilog -remove_cells $physical_only $views_dir/$design_top.v
  puts "views: $views_dir/$design_top.v"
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
read_sdc $views_dir/${design_top}_func_model.sdc
set_propagated_clock [all_clocks]

# The final database comes with its extracted parasitics. A trial database may have none,
# and its wires are then estimated from the global routes.
set parasitics [file rootname $database].spef
if {[file exists $parasitics] || ![info exists ::env(VIEWS_FROM)]} {
  puts "views: parasitics from $parasitics"
  read_spef $parasitics
} else {
  puts "views: no $parasitics, wires estimated from the global routes"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}
puts [format "views: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $view \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# write the timing model
set model $views_dir/${design_top}_$view.lib
write_timing_model -library_name ${design_top}_$view -cell_name $design_top $model
puts "views: $model"
