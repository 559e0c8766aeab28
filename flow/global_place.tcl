# Global placement and scan stitching

source flow/open.tcl
open_stage $build_dir/5_scan.odb

# Pad the bank arbiter's registers and the logic that feeds them, which keeps the arbiter's
# neighbourhood below the mean density and leaves room there for the revision B cells.
set arbiter_cells {}
set pending {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_bank_arbiter.* [$inst getName]]} {
    dict set arbiter_cells [$inst getName] 1
    lappend pending $inst
  }
}
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $arbiter_cells [$source getName]]} continue
      dict set arbiter_cells [$source getName] 1
      lappend pending $source
    }
  }
}
set_placement_padding -instances [get_cells [dict keys $arbiter_cells]] -left $arbiter_padding -right $arbiter_padding
puts "6_global_place: [dict size $arbiter_cells] arbiter registers and cells padded by $arbiter_padding sites"

# Pad the array's registers and clock gates. The tree puts about one clock cell beside every
# two of them (14 to 27% of each 10 um bin there after the tree in run full_cf5392d), and the
# padding keeps that room free at global placement. Later stages place without it.
set array_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_array.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend array_cells [$inst getName]
  }
}
set_placement_padding -instances [get_cells $array_cells] -left $array_padding -right $array_padding
puts "6_global_place: [llength $array_cells] array registers and clock gates padded by $array_padding sites"

# Pad every other register and clock gate, for the leaf buffers and hold buffers that the tree
# puts beside them (after the tree on the 2 x 1 outline, 13 to 23% of the worst bins was clock
# and up to 8% hold, among the diagonal unit's and the stream ports' registers).
set register_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isSequential] && ![string match u_array.* $name] && ![dict exists $arbiter_cells $name]} {
    lappend register_cells $name
  }
}
set_placement_padding -instances [get_cells $register_cells] -left $register_padding -right $register_padding
puts "6_global_place: [llength $register_cells] other registers and clock gates padded by $register_padding sites"

global_placement -routability_driven -density $place_density
source flow/scan_stitch.tcl

# legalize, then check the placement and every cell's supplies
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 6_global_place
write_db $build_dir/6_global_place.odb
