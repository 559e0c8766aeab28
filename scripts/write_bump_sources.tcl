# Bump feed points for the static drop

source flow/$::env(BLOCK).settings.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set database [expr {[info exists ::env(PDN_DB)] ? $::env(PDN_DB) : "$build_dir/4_pdn.odb"}]
set output signoff/$::env(BLOCK)_bumps.toml
set bump_pitch 50.0
set pad_half_width 8.0
read_db $database
set block [ord::get_db_block]
puts "write_bump_sources: $database"

# Collect the centre lines of the M9 straps of each rail, and the span of the die.
set die [$block getDieArea]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set straps {}
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    }
  }
  set centres [lsort -real -unique $centres]
  if {[llength $centres] < 2} {
    puts "FAIL write_bump_sources: $net_name has [llength $centres] M9 straps"
    exit 1
  }
  dict set straps $net_name $centres
  puts "write_bump_sources: $net_name has [llength $centres] M9 straps from [lindex $centres 0] to [lindex $centres end] um"
}

# Place each rail's bumps 50 um apart in both directions over every other strap of that rail.
# The VSS grid is shifted by half a pitch in y and starts a quarter pitch east of the first
# VDD column, so that the two rails interleave. Each bump feeds its strap at three points
# within its 16 um pad.
set first_vdd [lindex [dict get $straps VDD] 0]
set lines [list "# Bump feed points on the M9 straps for the static drop, written by" \
  "# scripts/write_bump_sources.tcl (make bumps) from the power grid. Do not edit." "" "\[power\]"]
foreach net_name {VDD VSS} row_offset [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set columns {}
  set last -inf
  foreach x [dict get $straps $net_name] {
    if {$net_name eq "VSS" && $x < $first_vdd + $bump_pitch / 4} continue
    if {$x - $last >= $bump_pitch - 1.0} {
      lappend columns $x
      set last $x
    }
  }
  set points {}
  set bumps 0
  for {set y [expr {$die_y0 + $row_offset}]} {$y < $die_y1 - $pad_half_width} {set y [expr {$y + $bump_pitch}]} {
    foreach x $columns {
      foreach dy {-7.0 0.0 7.0} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
      }
      incr bumps
    }
  }
  puts "write_bump_sources: $net_name has $bumps bumps in [llength $columns] columns"
  lappend lines "sources.$net_name = \[" "  [join $points ",\n  "]," "\]"
}

set stream [open $output w]
puts $stream [join $lines "\n"]
close $stream
puts "write_bump_sources: wrote $output"
