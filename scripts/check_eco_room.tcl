# Revision B room check

source flow/$::env(BLOCK).settings.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final.odb"}]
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

puts "check_eco_room: $database"
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]

# find the flops that lie on no chain, by walking every chain from its scan input
set unchained {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  set net [$si getNet]
  if {$net eq "NULL"} {
    lappend unchained [$inst getName]
  }
}

# hold the arbiter's registers to the chains, in a region below the mean density
set arbiter {}
foreach inst [$block getInsts] {
  if {[string match u_bank_arbiter.* [$inst getName]]} {
    lappend arbiter $inst
  }
}
set arbiter_unchained 0
foreach inst $arbiter {
  if {[$inst getName] in $unchained} {
    incr arbiter_unchained
  }
}
verdict [expr {[llength $arbiter] > 0 && $arbiter_unchained == 0}] \
  "arbiter registers on a chain: [expr {[llength $arbiter] - $arbiter_unchained}] of [llength $arbiter]"
if {[llength $arbiter] > 0} {
  set xs [lsort -integer [lmap inst $arbiter {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $arbiter {lindex [$inst getLocation] 1}]]
  set count [llength $xs]
  set region [list [lindex $xs [expr {$count / 10}]] [lindex $ys [expr {$count / 10}]] \
    [lindex $xs [expr {$count * 9 / 10}]] [lindex $ys [expr {$count * 9 / 10}]]]
  lassign $region rx0 ry0 rx1 ry1
  set region_cells 0.0
  set region_macros 0.0
  set all_cells 0.0
  set all_macros 0.0
  # Fill is left out, since the ECO's cells take its place.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set overlap_x [expr {max(0, min([$box xMax], $rx1) - max([$box xMin], $rx0))}]
    set overlap_y [expr {max(0, min([$box yMax], $ry1) - max([$box yMin], $ry0))}]
    set overlap [expr {[um $overlap_x] * [um $overlap_y]}]
    if {[[$inst getMaster] isBlock]} {
      set all_macros [expr {$all_macros + $area}]
      set region_macros [expr {$region_macros + $overlap}]
    } else {
      set all_cells [expr {$all_cells + $area}]
      set region_cells [expr {$region_cells + $overlap}]
    }
  }
  set region_area [expr {[um [expr {$rx1 - $rx0}]] * [um [expr {$ry1 - $ry0}]] - $region_macros}]
  set mean [expr {$all_cells / ([um [$core dx]] * [um [$core dy]] - $all_macros)}]
  set local [expr {$region_area > 0 ? $region_cells / $region_area : 1.0}]
  verdict [expr {$local < $mean}] [format "arbiter region %.1f x %.1f um at %.1f%% cell density, mean %.1f%%" \
    [um [expr {$rx1 - $rx0}]] [um [expr {$ry1 - $ry0}]] [expr {100 * $local}] [expr {100 * $mean}]]
}


# The clock leaves of the arbiter's registers must keep spare fanout for the four new flops.
set leaf_loads {}
foreach inst $arbiter {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  dict set leaf_loads [$net getName] [llength [$net getITerms]]
}
set most 0
dict for {name loads} $leaf_loads {
  set most [expr {max($most, $loads - 1)}]
}
verdict [expr {[dict size $leaf_loads] > 0 && $most + 4 <= $leaf_fanout_limit}] \
  "arbiter clock leaves: [dict size $leaf_loads], at most $most sinks, limit $leaf_fanout_limit with four more"

if {$failures > 0} {
  puts "check_eco_room: $failures failed"
  exit 1
}
puts "check_eco_room: all passed"
