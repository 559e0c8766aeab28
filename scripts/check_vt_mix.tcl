# SLVT share of the cells

source flow/$::env(BLOCK).settings.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final.odb"}]
puts "check_vt_mix: $database"
read_db $database

# Count the logic cells by Vt. Fill and taps are left out, since they switch nothing.
set suffix [dict get $vt_suffix SLVT]
set cells 0
set fast_cells 0
set fast_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {[string match *$suffix [$master getName]]} {
    incr fast_cells
    dict incr fast_masters [regsub {x[0-9p]+.*$} [$master getName] ""]
  }
}

# report the ten commonest kinds of SLVT cell
foreach {kind count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $fast_masters] 0 19] {
  puts [format "check_vt_mix: %6d SLVT %s" $count $kind]
}

set share [expr {$cells > 0 ? double($fast_cells) / $cells : 1.0}]
set line [format "%d of %d cells are SLVT (%.1f%%), at most %.0f%%" $fast_cells $cells \
  [expr {100 * $share}] [expr {100 * $slvt_max_fraction}]]
if {$cells == 0 || $share > $slvt_max_fraction} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
