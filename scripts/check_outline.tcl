# Core outline, utilization and signal layers

source flow/$::env(BLOCK).settings.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final.odb"}]
puts "check_outline: $database"
if {![file exists $database]} {
  puts "FAIL $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

# Print an item's line, and count it as missed unless ok.
proc verdict {ok name text} {
  global failures
  if {$ok} {
    puts "check_outline: $text"
  } else {
    puts "FAIL $text"
    lappend failures $name
  }
}

# settings that the floorplan was made from
set target_aspect 1.5
set target_utilization 0.52
verdict [expr {$floorplan_aspect == $target_aspect && $floorplan_utilization == $target_utilization}] settings \
  [format "settings give aspect %.3f and utilization %.1f%%, target %.1f and %.0f%%" \
    $floorplan_aspect [expr {100 * $floorplan_utilization}] $target_aspect [expr {100 * $target_utilization}]]

# core outline, a rectangle with the wide side north
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] outline \
  [format "core %.2f x %.2f um, width over height %.3f, target %.1f within 1%%" $core_width $core_height $aspect $target_aspect]

# sum the areas of macros, taps and the other cells; fill is left out
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The floorplan was sized from the synthesized cell area in the settings, before any buffer,
# tap or scan cell was added, so that figure stands in for the cells here.
set utilization [expr {($floorplan_cell_area + $macro_area) / $core_area}]
verdict [expr {$macro_area > 0 && abs($utilization - $target_utilization) <= 0.01}] utilization \
  [format "utilization at the floorplan %.1f%% (cells %.0f um2 from synthesis, macros %.0f um2), target %.0f%% within 1 point" \
    [expr {100 * $utilization}] $floorplan_cell_area $macro_area [expr {100 * $target_utilization}]]

# The floorplan stage writes the synthesized netlist's cell area, and the settings' figure must
# agree with it, or the utilization above is computed from a stale number.
set floorplan_report [expr {[info exists ::env(FLOORPLAN_REPORT)] ? $::env(FLOORPLAN_REPORT) : "$build_dir/reports/floorplan.txt"}]
set netlist_cell_area ""
if {[file exists $floorplan_report]} {
  set channel [open $floorplan_report]
  regexp {^netlist cell area ([0-9.]+) um2} [read $channel] -> netlist_cell_area
  close $channel
}
if {$netlist_cell_area eq ""} {
  verdict 0 cells "no netlist cell area in $floorplan_report"
} else {
  verdict [expr {abs($floorplan_cell_area - $netlist_cell_area) <= 0.01 * $netlist_cell_area}] cells \
    [format "cell area %.0f um2 in the settings, %.1f um2 in the synthesized netlist, within 1%%" \
      $floorplan_cell_area $netlist_cell_area]
}

# final utilization, a figure only
puts [format "check_outline: final utilization %.1f%% (cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area]

# count the routed shapes of the signal nets by layer; a via counts on its top layer
set signal_nets 0
set routed_nets 0
set shapes {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
      } elseif {[$shape getTechVia] ne "NULL"} {
        set layer [[$shape getTechVia] getTopLayer]
      } else {
        set layer [[$shape getVia] getTopLayer]
      }
      dict incr shapes [$layer getName]
    }
  }
}
set allowed {M1 M2 M3 M4 M5 M6 M7}
set counts [lmap {layer count} [lsort -stride 2 -dictionary $shapes] {string cat "$layer $count"}]
puts "check_outline: $routed_nets of $signal_nets signal nets routed, shapes by layer: [expr {[llength $counts] ? [join $counts {, }] : "none"}]"
set stray [dict filter $shapes script {layer count} {expr {$layer ni $allowed}}]
if {$routed_nets == 0} {
  verdict 0 layers "no signal net has a routed wire, so the signal layers cannot be checked"
} else {
  verdict [expr {[dict size $stray] == 0}] layers \
    "signal shapes outside M1 to M7: [expr {[dict size $stray] ? $stray : "none"}]"
}

if {[llength $failures] > 0} {
  puts "FAIL outline, utilization and layers: missed [join $failures {, }]"
  exit 1
}
puts [format "PASS core %.3f to 1, utilization %.1f%% at the floorplan, signals on M1 to M7" $aspect [expr {100 * $utilization}]]
