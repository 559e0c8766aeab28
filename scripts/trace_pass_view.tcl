# Trace one setup path through the post-route stage's last repair view and through its routed
# result, stage by stage. Run from the repository's top with BLOCK and THREADS set, once with
# TRACE_VIEW=pass and once with TRACE_VIEW=routed, on a build folder that holds the stage's
# databases:
#   pass    9_post_route_repaired.odb (after repair and legalization, before routing) with
#           9_route_kept.spef, the first route's extracted wires minus the nets that the
#           stage's hold view left on placement estimates, as the stage read them
#   routed  9_post_route.odb with 9_post_route.spef, the stage's own extraction
# TRACE_FROM and TRACE_TO name the path's start and end registers; the report goes to
# build/chol/reports/trace_pass_view_<view>.txt.

source flow/open.tcl
set ::clock_tree_built 1
set view $::env(TRACE_VIEW)
set from [expr {[info exists ::env(TRACE_FROM)] ? $::env(TRACE_FROM) : {u_bank_crossbar.return_bank_d[2][2]$_DFF_P_}}]
set to [expr {[info exists ::env(TRACE_TO)] ? $::env(TRACE_TO) : {u_scatter.g_lane[2].u_add.a[5]$_DFF_P_}}]
switch $view {
  pass {
    set database $build_dir/9_post_route_repaired.odb
    set parasitics $build_dir/9_route_kept.spef
  }
  routed {
    set database $build_dir/9_post_route.odb
    set parasitics $build_dir/9_post_route.spef
  }
  default {
    error "trace_pass_view: TRACE_VIEW must be pass or routed, not $view"
  }
}
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    error "trace_pass_view: $file is missing"
  }
}
open_stage $database
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}
set start [get_cells $from]
set end [get_cells $to]
if {[llength $start] != 1 || [llength $end] != 1} {
  error "trace_pass_view: $from or $to is not one cell"
}
set report $build_dir/reports/trace_pass_view_$view.txt
set stream [open $report w]
puts $stream [format "trace_pass_view %s: %s with %s, setup WNS %.1f ps at the slow corner" $view \
  [file tail $database] [file tail $parasitics] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $stream
report_checks -path_delay max -corner slow -from $start -to $end -format full_clock_expanded \
  -fields {slew cap fanout net} -digits 1 >> $report
puts "trace_pass_view: wrote $report"
