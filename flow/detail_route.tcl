# Detailed routing, antenna repair and the routed timing

source flow/open.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
  file mkdir $build_dir/reports
}
set ::clock_tree_built 1
# The global routes are kept in the database as guides, which the detailed router reads.
open_stage $build_dir/9_global_route.odb
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
file delete -force $build_dir/reports/route_drc.rpt

# The kit has no antenna rules and no diode cell, so the repair can only add jumpers, and
# it finds nothing unless the technology LEF gains rules.
if {[check_antennas -report_file $build_dir/reports/antenna_global.txt]} {
  repair_antennas -jumper_only -iterations 5 -ratio_margin 20
}

# Pin the router to twelve threads, because its result depends on the thread count.
set_thread_count 12
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  {*}$route_pass_options \
  -verbose 1
set_thread_count $::env(THREADS)

# repair antennas found on the detailed routes, routing again after each repair
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -jumper_only -iterations 5 -ratio_margin 20
  detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    {*}$route_pass_options \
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
