# Global routing and repair on the global routes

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
