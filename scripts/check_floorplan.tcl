# Floorplan and scan check

source flow/$::env(BLOCK).settings.tcl
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/7_place.odb"}]
set failures 0

# Print one verdict line and count the failures.
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Return the area of a master in um2.
proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

puts "check_floorplan: $floorplan_db and $placed_db"

# utilization at the floorplan: synthesized cells and macros over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set units [[$floorplan getTech] getDbUnitsPerMicron]
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $floorplan_utilization) <= 0.01}] \
  [format "utilization %.1f%% at the floorplan (cells %.0f um2, macros %.0f um2), target %.0f%% +-1" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $floorplan_utilization}]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $floorplan_aspect) <= 0.01 * $floorplan_aspect}] \
  [format "outline %.2f x %.2f um, aspect %.3f, target %.2f +-1%%" $core_width $core_height $aspect $floorplan_aspect]

# the placed design
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# macro orientations
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set orientation [$inst getOrient]
    verdict [expr {$orientation in {R0 MY} && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      "macro [$inst getName] ([[$inst getMaster] getName]) in $orientation, [$inst getPlacementStatus]"
  }
}
verdict [expr {[llength $macros] == 23}] "[llength $macros] macros, 23 expected"

# Return the gap between two boxes along one axis, negative where they overlap.
proc gap {a0 a1 b0 b1} {
  return [expr {max($b0 - $a1, $a0 - $b1)}]
}

# keep-outs: every gap under the keep-out width is covered by one placement blockage and holds no cell
set keepout [ord::microns_to_dbu $macro_keepout]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gaps {}
set boxes [lmap inst $macros {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]}]
set edges [list \
  [list [$core xMin] [$core yMin] [$core xMin] [$core yMax] "core west edge"] \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax] "core east edge"] \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMin] "core south edge"] \
  [list [$core xMin] [$core yMax] [$core xMax] [$core yMax] "core north edge"]]
set rest $boxes
foreach first $boxes {
  set rest [lrange $rest 1 end]
  foreach second [concat $rest $edges] {
    lassign $first ax0 ay0 ax1 ay1 aname
    lassign $second bx0 by0 bx1 by1 bname
    set gap_x [gap $ax0 $ax1 $bx0 $bx1]
    set gap_y [gap $ay0 $ay1 $by0 $by1]
    if {$gap_y < 0 && $gap_x > 0 && $gap_x < $keepout} {
      lappend gaps [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] $gap_x "$aname / $bname"]
    }
    if {$gap_x < 0 && $gap_y > 0 && $gap_y < $keepout} {
      lappend gaps [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] $gap_y "$aname / $bname"]
    }
  }
}
puts "keep-out: [llength $gaps] gaps under $macro_keepout um between macros or at the core edge"
foreach region $gaps {
  lassign $region x0 y0 x1 y1 width names
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
      set covered 1
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
    }
  }
  verdict [expr {$covered && $intruders == 0}] \
    [format "gap of %.2f um between %s: blocked %s, %d cells inside" \
      [um $width] $names [expr {$covered ? "yes" : "no"}] $intruders]
}

# pin faces: each opens onto a channel at least the channel width across, or onto open core
set channel [ord::microns_to_dbu $macro_channel]
foreach first $boxes inst $macros {
  lassign $first ax0 ay0 ax1 ay1 aname
  set faces_east [expr {[$inst getOrient] eq "MY"}]
  set space [expr {$faces_east ? [$core xMax] - $ax1 : $ax0 - [$core xMin]}]
  foreach second $boxes {
    lassign $second bx0 by0 bx1 by1 bname
    if {$bname eq $aname || [gap $ay0 $ay1 $by0 $by1] >= 0} continue
    if {$faces_east && $bx0 >= $ax1} {
      set space [expr {min($space, $bx0 - $ax1)}]
    }
    if {!$faces_east && $bx1 <= $ax0} {
      set space [expr {min($space, $ax0 - $bx1)}]
    }
  }
  verdict [expr {$space >= $channel}] [format "pin face of %s opens onto %.2f um, at least %.1f" $aname [um $space] $macro_channel]
}

# pin sides and spans
set die_width [um [$die dx]]
set die_height [um [$die dy]]
foreach {pattern side span} $pin_groups {
  lassign $span start end
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    lassign [$bterm getFirstPinLocation] found x y
    set x [um $x]
    set y [um $y]
    switch $side {
      north {set ok [expr {abs($y - $die_height) < 1.0 && $x >= $start * $die_width - 0.5 && $x <= $end * $die_width + 0.5}]}
      south {set ok [expr {$y < 1.0 && $x >= $start * $die_width - 0.5 && $x <= $end * $die_width + 0.5}]}
      east {set ok [expr {abs($x - $die_width) < 1.0 && $y >= $start * $die_height - 0.5 && $y <= $end * $die_height + 0.5}]}
      west {set ok [expr {$x < 1.0 && $y >= $start * $die_height - 0.5 && $y <= $end * $die_height + 0.5}]}
    }
    if {!$found || !$ok} {
      lappend misplaced [$bterm getName]
    }
  }
  verdict [expr {$count > 0 && [llength $misplaced] == 0}] "pins $pattern: $count on the $side side, misplaced: [lrange $misplaced 0 4]"
}

# Hold the routing layers to M1 to M7 for signals and clocks, with no signal pin above. The
# routed wires are checked on the final layout by check_outline.tcl.
set top_signal [lindex $signal_layers end]
set top_clock [lindex $clock_layers end]
verdict [expr {$top_signal in {M1 M2 M3 M4 M5 M6 M7} && $top_clock in {M1 M2 M3 M4 M5 M6 M7}}] \
  "routing layers: signals [join $signal_layers -], clocks [join $clock_layers -]"
set high_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9}} {
          incr high_shapes
        }
      }
    }
  }
}
verdict [expr {$high_shapes == 0}] "signal pins on M8 or M9: $high_shapes"

# scan ports and chains
set port_names {scan_en}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend port_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set missing {}
foreach name $port_names {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
verdict [expr {[llength $missing] == 0}] "scan ports: [llength $port_names] expected, missing: $missing"

# Return the loads of a net, looking through buffers.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Return the net that finally carries a net's value through buffers to a port, if one does.
proc reaches_port {net port} {
  if {[lsearch [$net getBTerms] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL" || [$port_in getNet] eq "NULL"} {
    verdict 0 "chain $chain has no ports"
    continue
  }
  set net [$port_in getNet]
  set length 0
  set closed 0
  while {$length <= 100000} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      set closed [reaches_port $net $port_out]
      break
    }
    set flop [lindex $next 0]
    dict set chained [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  lappend lengths $length
  verdict [expr {$closed && $length > 0}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
}

# every flop but the excluded ones is a scan flop on exactly one chain, with its enable on scan_en
set plain {}
set unchained {}
set enable_loads {}
set scan_enable [$block findNet scan_en]
if {$scan_enable ne "NULL"} {
  foreach iterm [loads_through_buffers $scan_enable] {
    dict set enable_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
}
set scan_flops 0
set loose_enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {[string match DFF* $master_name] && !$excluded} {
    lappend plain $name
  }
  if {[string match SDF* $master_name]} {
    incr scan_flops
    if {![dict exists $chained $name]} {
      lappend unchained $name
    }
    if {![dict exists $enable_loads $name/SE]} {
      incr loose_enables
    }
  }
}
verdict [expr {[llength $plain] == 0}] "plain flops outside the exclusions: [llength $plain] [lrange $plain 0 4]"
verdict [expr {$scan_flops > 0 && [llength $unchained] == 0}] "scan flops: $scan_flops, not on a chain: [llength $unchained] [lrange $unchained 0 4]"
verdict [expr {$loose_enables == 0}] "scan enables not driven from scan_en: $loose_enables"
if {[llength $lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] "chain lengths $lengths differ by $spread, at most 1"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
