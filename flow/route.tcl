# Global and detailed routing

source flow/open.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
  file mkdir $build_dir/reports
}
set ::clock_tree_built 1
open_stage $build_dir/8_cts.odb
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
file delete -force $build_dir/reports/congestion_route.rpt $build_dir/reports/route_drc.rpt

# Route globally on M1 to M7, with M8 and M9 left to the supplies. The overflow is passed on
# to the detailed router rather than stopping the stage, and is counted here. The rounds are
# capped at ten, since each took about two minutes on this block.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/congestion_route.rpt
set overflow 0
if {[file exists $build_dir/reports/congestion_route.rpt]} {
  set report [open $build_dir/reports/congestion_route.rpt]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "9_route: $overflow global route cells overflow"
estimate_parasitics -global_routing
report_stage 9_global_route

# repair slew, setup and hold on the global routes, then route the moved cells again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps
puts "9_route: [expr {[llength [$block getInsts]] - $cells_before}] hold buffers added"
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_stage 9_global_repair
write_db $build_dir/9_global_route.odb

# The kit has no antenna rules and no diode cell, so the repair can only add jumpers, and
# it finds nothing unless the technology LEF gains rules.
if {[check_antennas -report_file $build_dir/reports/antenna_global.txt]} {
  repair_antennas -jumper_only -iterations 5 -ratio_margin 20
}

# Pin the router to twelve threads, because its result depends on the thread count.
set_thread_count 12
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -output_maze $build_dir/reports/route_maze.log \
  -drc_report_iter_step 5 \
  -top_routing_layer M7 \
  -verbose 1
set_thread_count $::env(THREADS)

# repair antennas found on the detailed routes, routing again after each repair
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -jumper_only -iterations 5 -ratio_margin 20
  detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -top_routing_layer M7 \
    -verbose 1
  incr rounds
}
check_antennas -report_file $build_dir/reports/antenna_route.txt

# count the router's remaining markers
set markers 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set report [open $build_dir/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "9_route: $markers routing markers left"

estimate_parasitics -global_routing
report_stage 9_route
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "9_route: %s corner, setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
write_db $build_dir/9_route.odb
