# Cell density map in square bins

# The map gives each bin's cell area over its free area (the bin less macros and hard
# blockages), the worst bins with what fills them, and the number of bins above 70%. A stage
# sources this file and calls report_density; run alone, it reads DENSITY_DB and writes
# DENSITY_REPORT.

# Add a rectangle's overlap with every bin to a dictionary of bin areas.
proc add_overlap {name bx0 by0 bx1 by1 {kind {}}} {
  upvar $name areas
  global x0 y0 bin_side columns rows
  set first_column [expr {max(0, int(floor(($bx0 - $x0) / $bin_side)))}]
  set last_column [expr {min($columns - 1, int(floor(($bx1 - $x0 - 1e-6) / $bin_side)))}]
  set first_row [expr {max(0, int(floor(($by0 - $y0) / $bin_side)))}]
  set last_row [expr {min($rows - 1, int(floor(($by1 - $y0 - 1e-6) / $bin_side)))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set left [expr {max($bx0, $x0 + $column * $bin_side)}]
      set right [expr {min($bx1, $x0 + ($column + 1) * $bin_side)}]
      set bottom [expr {max($by0, $y0 + $row * $bin_side)}]
      set top [expr {min($by1, $y0 + ($row + 1) * $bin_side)}]
      if {$right <= $left || $top <= $bottom} continue
      set key [list $column $row $kind]
      set before [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}]
      dict set areas $key [expr {$before + ($right - $left) * ($top - $bottom)}]
    }
  }
}

# Return the kind of a standard cell: clock, hold, repair, flop or logic, with its unit.
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  if {[string match clk* $name] || [string match ICG* $master]} {
    return clock
  } elseif {[string match hold* $name]} {
    return hold
  } elseif {[regexp {^(rebuffer|split|gate|input|output|wire|max_cap|max_length|load_slew)} $name]} {
    return repair
  } elseif {[string match *DF* $master]} {
    return "flop $unit"
  }
  return "logic $unit"
}

proc report_density {report {bin 10.0}} {
  global x0 y0 bin_side columns rows
  set bin_side $bin
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set columns [expr {int(ceil(([ord::dbu_to_microns [$core xMax]] - $x0) / $bin))}]
  set rows [expr {int(ceil(([ord::dbu_to_microns [$core yMax]] - $y0) / $bin))}]

  # sum blocked area and cell area by kind
  set blocked {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set coords [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    if {[$master isBlock]} {
      add_overlap blocked {*}$coords
    } elseif {[$master getType] ni {CORE_SPACER}} {
      add_overlap cells {*}$coords [cell_kind $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    add_overlap blocked {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }

  # fold the kinds into bin totals
  set used {}
  set content {}
  dict for {key area} $cells {
    lassign $key column row kind
    set before [expr {[dict exists $used [list $column $row]] ? [dict get $used [list $column $row]] : 0.0}]
    dict set used [list $column $row] [expr {$before + $area}]
    dict lappend content [list $column $row] [list $kind $area]
  }
  set densities {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set free [expr {$bin * $bin}]
      if {[dict exists $blocked [list $column $row {}]]} {
        set free [expr {$free - [dict get $blocked [list $column $row {}]]}]
      }
      if {$free < 0.25 * $bin * $bin} continue
      set area [expr {[dict exists $used [list $column $row]] ? [dict get $used [list $column $row]] : 0.0}]
      lappend densities [list $column $row [expr {100.0 * $area / $free}]]
    }
  }

  # write the map, north row first, and the worst bins with their content
  set stream [open $report w]
  puts $stream "density: [$block getName], bins of $bin um, $columns x $rows, percent of free area"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%6.0f " [expr {$y0 + $row * $bin}]]
    for {set column 0} {$column < $columns} {incr column} {
      set entry [lsearch -inline -index 0 [lsearch -all -inline -index 1 $densities $row] $column]
      if {$entry eq ""} {
        append line "   ."
      } else {
        append line [format "%4.0f" [lindex $entry 2]]
      }
    }
    puts $stream $line
  }
  set sorted [lsort -real -decreasing -index 2 $densities]
  set over [llength [lsearch -all -inline -exact -index 0 [lmap entry $sorted {expr {[lindex $entry 2] > 70.0}}] 1]]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $densities {lindex $entry 2}]] / [llength $densities]}]
  puts $stream [format "density: %d bins, mean %.1f%%, worst %.1f%%, %d over 70%%" \
    [llength $densities] $mean [lindex $sorted 0 2] $over]
  foreach entry [lrange $sorted 0 9] {
    lassign $entry column row density
    set kinds {}
    foreach item [dict get $content [list $column $row]] {
      lassign $item kind area
      set before [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0.0}]
      dict set kinds $kind [expr {$before + $area}]
    }
    set parts {}
    foreach {kind area} [lsort -stride 2 -index 1 -real -decreasing $kinds] {
      lappend parts [format "%s %.0f" $kind $area]
    }
    puts $stream [format "density: bin x %.0f y %.0f at %.1f%%: %s" \
      [expr {$x0 + $column * $bin}] [expr {$y0 + $row * $bin}] $density [join [lrange $parts 0 5] ", "]]
  }
  close $stream
  puts [format "density: mean %.1f%%, worst %.1f%%, %d of %d bins over 70%%, map in %s" $mean [lindex $sorted 0 2] $over [llength $densities] $report]
}

if {[info exists ::env(DENSITY_DB)]} {
  read_db $::env(DENSITY_DB)
  report_density $::env(DENSITY_REPORT)
}
