# Revision B netlist database

source flow/open.tcl
source flow/register_names.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# Link the revision B netlist on the kit's views and keep it as a database, which the ECO
# session reads beside revision A's layout to copy the arbiter's cones.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_verilog $build_dir/synth.v
link_design $design_top

# Name the widened arrays' flops as revision A's final database names them, from revision B's
# own RTL and synthesis log.
set ::env(RTL_FILES) [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $build_dir/design.json]
name_array_registers [ord::get_db_block] $build_dir/synth.log $build_dir/array_widths.txt
puts "eco_netlist: [llength [[ord::get_db_block] getInsts]] cells in $build_dir/synth.v"
write_db $build_dir/synth.odb
