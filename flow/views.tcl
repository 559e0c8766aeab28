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

# The writer adds a parent's load to each clock-to-output arc through the output driver's
# table as one lumped capacitance, so the resistance of the wire from the driver to the port
# is missing from the arc (up to 6.9 ps fast at 40 fF at SS on run full_2db17d8). Each output
# is therefore timed again at every load of its table, with that load less the pin's own
# capacitance on the port, and the arrivals replace the writer's delays. The slews are kept.

# find the clock-to-output tables
set stream [open $model]
set lines [split [read $stream] \n]
close $stream
set tables {}
set capacitance {}
set type ""
set group ""
set axis {}
set index 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);$} $line -> value]} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(template_\d+\) \{$} $line -> group]} {
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> numbers]} {
    set axis [split [string map {" " ""} $numbers] ,]
  } elseif {$type eq "rising_edge" && $group in {cell_rise cell_fall} && [regexp {^\s*values\(} $line]} {
    dict set tables "$pin [string range $group 5 end]" [list $index $axis]
  }
  incr index
}
set outputs [lsort -unique [lmap key [dict keys $tables] {lindex $key 0}]]
puts "views: [dict size $tables] clock-to-output tables at [llength $outputs] outputs"
if {[dict size $tables] == 0} {
  puts "views: no clock-to-output table found in $model"
  exit 1
}

# Set the derates aside, as the writer does.
unset_timing_derate

# time every output at each load of its table
set points [llength [lindex [dict values $tables] 0 1]]
set worst_change {0.0 ""}
for {set point 0} {$point < $points} {incr point} {

  # Set the load on each port. A table load below the pin's own capacitance cannot occur in
  # a parent, so the writer's delay stays there.
  set timed {}
  foreach pin $outputs {
    set load [lindex [dict get $tables "$pin rise"] 1 $point]
    set external [expr {$load - [dict get $capacitance $pin]}]
    if {$external >= 0.0} {
      set_load $external [get_ports $pin]
      lappend timed $pin
    } else {
      set_load 0 [get_ports $pin]
    }
  }

  # Read the parasitics again, because a set_load on a port after timing drops the
  # extracted network of the port's net.
  read_spef $parasitics

  # Replace the table entries.
  foreach pin $timed {
    foreach edge {rise fall} {
      lassign [dict get $tables "$pin $edge"] line_index axis
      set path_end [lindex [find_timing_paths -${edge}_to [get_ports $pin] -path_delay max] 0]
      if {$path_end eq ""} {
        puts "views: no path to $pin $edge"
        exit 1
      }
      set arrival [get_property [lindex [get_property $path_end points] end] arrival]
      set line [lindex $lines $line_index]
      if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        puts "views: $model:[expr {$line_index + 1}]: unparsed table '[string trim $line]'"
        exit 1
      }
      set values [split $values ,]
      set change [expr {$arrival - [lindex $values $point]}]
      if {abs($change) > abs([lindex $worst_change 0])} {
        set worst_change [list $change "$pin $edge at [lindex $axis $point] fF"]
      }
      lset values $point [format %.5f $arrival]
      lset lines $line_index $head[join $values ,]$tail
    }
  }
  puts "views: load point $point timed at [llength $timed] outputs"
}
set stream [open $model w]
puts -nonewline $stream [join $lines \n]
close $stream
puts [format "views: %s clock-to-output tables timed with the port wires, largest change %+.2f ps at %s" \
  $view {*}$worst_change]
