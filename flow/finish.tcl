# Fill, final checks, final database and GDS

source flow/open.tcl
source flow/arbiter_names.tcl
source flow/register_names.tcl
source flow/grid_band.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
  file mkdir $build_dir/reports
}
set ::clock_tree_built 1
# Revision A's finish reads the slew repair's database, revision B's the ECO's.
set finish_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "9_post_route.odb"}]
open_stage $build_dir/$finish_input
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
name_arbiter_repair_cells $block
name_array_registers $block $build_dir/synth.log $build_dir/array_widths.txt
add_upper_row_band $block

# Remove the old drivers of the scan_out ports. Stitching moved each port onto its chain's
# last net and left the port's output buffer and tie cell driving nets without loads. The
# netlist would give the buffer's net the port's name, so the port would seem to have two
# drivers.
foreach port [$block getBTerms] {
  set old_net [$block findNet [$port getName]]
  if {![string match scan_out* [$port getName]] || $old_net eq "NULL" || $old_net eq [$port getNet]} continue
  set net $old_net
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input_net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    puts "final: removing [$driver getName] ([[$driver getMaster] getName]), which drove [$net getName] without loads"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Fill every row with plain fillers of both Vt implants, so that each gap takes the implant
# of its neighbours. Decap cells carry M1 obstructions that the routed wires were not kept
# away from, so none go in after routing.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# check the supplies of every cell, fill included
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# check that every signal net with two or more pins has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "final: [llength $unrouted] signal nets without wires [lrange $unrouted 0 4]"
if {[llength $unrouted] > 0} {
  error "final: unrouted nets"
}
puts "final: [check_antennas -report_file $build_dir/reports/antenna_final.txt] nets break an antenna rule"

# Write the database, DEF and netlist before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# Write a technology file whose LEF paths count from the DEF's folder, since KLayout reads
# them from there and otherwise streams the wires without their vias.
set klayout_tech $build_dir/klayout.lyt
set lefs [concat [list $tech_lef] $cell_lefs [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $klayout_tech \
  --lef-files {*}$lefs \
  --reference-dir $build_dir

# Stream the GDS with the platform's layer map and the cells' layouts. The SRAMs have no
# layout, so their cells stay empty.
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=$design_top \
  -rd in_def=$build_dir/final.def \
  -rd in_files=[join $cell_gds] \
  -rd seal_file= \
  -rd out_file=$build_dir/final.gds \
  -rd tech_file=$klayout_tech \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: $build_dir/final.gds, [file size $build_dir/final.gds] bytes"

# extract the parasitics, and read them into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
# The cell count in this line includes the fill.
report_stage final
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "final: %s corner, setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "final: $hold_buffers hold buffers in the block"

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach {net voltage} {VDD 0.63 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -error_file $build_dir/reports/ir_$net.rpt
}
