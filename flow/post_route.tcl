# Repair on the extracted routes

source flow/open.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
  file mkdir $build_dir/reports
}
set ::clock_tree_built 1
open_stage $build_dir/9_route.odb
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
source flow/post_route_lib.tcl

# The stage's own settings. They stay here rather than in the block settings, which every
# stage reads, so that a change of them runs this stage and the later ones only.
# Repair passes on the extracted routes, each followed by a new read of the extracted wires,
# and the setup margin that they repair to. The new routes of the changed nets read the worst
# path 29.3 ps worse than the last pass had it in run post_9b63453 (+10.8 ps before routing,
# -18.5 ps after), so the passes aim 30 ps above the margin of the hold repair.
set post_route_repair_passes 3
set post_route_pass_setup_margin_ps [expr {$post_route_setup_margin_ps + 30}]

# clock adjustments on the routed tree (flow/clock_adjust.tcl). Every step is a buffer whose
# delay is timed on this database after it is made, and every threshold comes from the
# specification's limits and the stage's own margins:
# - the specification caps insertion delay at 350 ps at SS, and the adjustments aim the latest
#   sink 5 ps under it, as room for a rebuild, whose routes differ: the build behind run
#   signoff_c90ff85 had its latest sink 1.9 ps under the cap
set clock_limit_ps 350.0
set clock_rebuild_room_ps 5.0
set clock_aim_ps [expr {$clock_limit_ps - $clock_rebuild_room_ps}]
# - clock gates of low or regular threshold voltage whose latest sink arrives later than the
#   aim (midpoint at SS) are swapped to the super-low variant, which keeps place and wires
set late_gate_limit_ps $clock_aim_ps
# - the scatter lanes' adders capture the paths from the crossbar's return registers; each leaf
#   of their clock gate's subtree whose registers capture less setup slack than the repair
#   passes aim at gets BUFx8 steps between its driver and its registers, while its latest sink
#   stays under the aim and the paths that its registers launch keep the stage's setup margin
set lane_gate_pattern {u_scatter.u_lane_gate.u_cell}
set lane_leaf_buffer BUFx8_ASAP7_75t_SL
set lane_leaf_max_steps 3
set lane_leaf_need_ps $post_route_pass_setup_margin_ps
set lane_leaf_out_margin_ps $post_route_setup_margin_ps
# - the panel banks' read enable registers capture the arbiter's issue paths, which revision B
#   lengthens; the revision B arbiter needs 85 ps on them (53 to 69 ps measured at the read
#   enables in run eco_6af0e63, and room for its repair), so each read enable whose setup slack
#   is under that room and the stage's margin gets up to two BUFx8 steps of clock delay while
#   its clock stays under the aim. While setup is repaired, their capture clocks take the
#   constraints' 33 ps of setup uncertainty plus that room.
set late_capture_pattern {u_bank_crossbar.g_bank*.u_sram.rd_en*}
set revision_b_issue_room_ps 85.0
set late_capture_max_steps 2
set late_capture_need_ps [expr {$revision_b_issue_room_ps + $post_route_setup_margin_ps}]
set issue_setup_uncertainty_ps [expr {33.0 + $revision_b_issue_room_ps}]
# - stream port registers: the specification's window is 320 to 350 ps at SS, the neighbours'
#   trees; the stage aims 4 ps inside each end, as room for the two new nets of each step,
#   which are timed on placement estimates until they are routed: on the routes of run
#   clean_256e463, steps timed so read 20.6 to 21.6 ps, and 18.1 to 19.0 ps once the leaf
#   nets were estimated again as the repair sees them
set port_window_ps {320.0 350.0}
set port_guard_ps 4.0
set port_window_low_ps [expr {[lindex $port_window_ps 0] + $port_guard_ps}]
set port_window_high_ps [expr {[lindex $port_window_ps 1] - $port_guard_ps}]
set port_max_steps 4

# Extract the routes in a session of their own. Extracted in this session, they left the
# incremental route about 1.9 million markers a third of the way through its first pass in
# three trials on the routes of run full_0ffd6c0, and 4,100 at that point when read from a
# file.
exec env EXTRACT_DB=$build_dir/9_route.odb EXTRACT_SPEF=$build_dir/9_route.spef \
  openroad -exit -no_init -no_splash -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr

# The nets that the repair makes are timed on placement estimates until they are routed, so
# those estimates are set up first and the extracted wires read over them. Estimates from the
# global routes stopped repair_design at RSZ-0074 (a net whose guides reach one of its two
# pins) in run full_e888711.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/9_route.spef
}
report_stage 9_post_route_before

# Note each cell's master and place, to find the nets that the repair touches. The extracted
# wires are read again after each repair pass (read_routes_except in flow/post_route_lib.tcl):
# each pass re-times the nets that it touches on placement estimates, and the repair of run
# post_0774d02 ended at +10.1 ps on them, while its netlist read -93.6 ps on the extracted
# wires of the same routes (a Vt swap of an AND3 gate left its 18.9 fF net timed as a short
# estimate).
set before [snapshot_cells $block]

global_route -start_incremental
source flow/port_registers.tcl
source flow/clock_adjust.tcl

# Clock adjustments, each from a measured cause:
#
# - The write registers of banks 0, 1, 2 and 10 and the diagonal unit's strip registers are
#   the latest sinks of the tree (up to 352.7 ps on the routes of run full_2db17d8, against
#   the insertion delay limit of 350 ps), behind clock gates of low threshold voltage. Resizing
#   the delay buffers in front of the gates did not lower them (352.9 ps at best), so the late
#   gates take the super-low variant of the same cell, which keeps their place and wires.
# - The crossbar's return registers launch the worst paths (from return_bank_d through the bank
#   decode into the scatter's operand select, -121.6 ps on the routes of run full_2db17d8) on
#   the ungated trunk at 310 to 319 ps, while the lanes' adders capture through their clock
#   gate at 284 to 333 ps. No path from the adders' subtree to a register outside it has less
#   than 80 ps of setup slack, the paths inside it 50.7 ps or more, and the worst hold path into
#   it has 5.8 ps at FF, a scan input. The leaves of the subtree whose registers capture
#   failing paths are delayed. The stage of commit 9b63453 clocked the return registers
#   early instead, through a buffer that tapped a trunk net; the trunk net's new route made
#   the rest of its subtree up to 21 ps later (clkbuf_4_2_0_clk_regs and clkbuf_4_3_0_clk_regs),
#   and 270 sinks passed the insertion delay limit (run fix_d0e8636).
# - The panel banks' read enable registers capture the arbiter's issue paths, which revision B
#   lengthens by 53 to 69 ps (eco_6af0e63), with 24.4 ps left at bank 15 on the routes of run
#   full_2db17d8; their outputs have 718 ps of setup slack and their inputs 98 ps of hold
#   slack. Where the setup slack is under the need, their clocks are delayed by a buffer step
#   while the insertion delay leaves room. Banks 0 to 4 have 146 ps or more and need none;
#   the stage of commit 9b63453 gave them two steps by room alone, which put them at up to
#   377.3 ps.
set swapped_gates [swap_late_gates $late_gate_limit_ps slow]
puts "9_post_route: $swapped_gates clock gates swapped to the super-low threshold voltage"
# The swap leaves the parasitics in a state that the buffer insertion refuses (EST-0104), so
# they are set up again first; no net has changed yet.
estimate_parasitics -placement
read_routes_except $build_dir/9_route.spef {}
# Sinks still over the aim lose the tree builder's balancing buffers above them where the
# paths that they capture keep the repair passes' margin. On the routes of run iter_9e4de49,
# bank 10's write registers read 355.7 ps, and 349.8 ps after the gate swap; without
# delaybuf_32_core_clk, in front of the write gates of banks 0 and 10, 312.3 ps, with their
# setup slack from 82.7 to 54.1 ps (a trial of this stage on that database).
set advanced_buffers [advance_late_delay_buffers delaybuf_* $clock_aim_ps $post_route_pass_setup_margin_ps slow]
puts "9_post_route: $advanced_buffers delay buffers of the tree builder taken out"
refresh_parasitics
set lane_buffers 0
foreach gate [get_cells -hierarchical $lane_gate_pattern] {
  incr lane_buffers [delay_capture_leaves $gate $lane_leaf_buffer $lane_leaf_max_steps \
    $clock_aim_ps $lane_leaf_need_ps $lane_leaf_out_margin_ps slow clklane_]
}
puts "9_post_route: $lane_buffers buffers in front of the lanes' late capture leaves"
set clock_changed [nets_of_changed_cells $block $before]
refresh_parasitics

# Delay the stream port registers into the 320 to 350 ps window of the neighbouring blocks'
# trees on the extracted wires. The route stage does it on global-route estimates, which read
# the clock about 35 ps late: in run full_0ffd6c0 they put the port registers at 324.1 to
# 347.4 ps, and extraction at 283.6 to 328.2 ps. Only the port registers of a leaf that lie
# below the window get BUFx8 buffers, as many as bring the earliest of them into the window
# and keep the latest of them in it. Buffering the whole leaf left 24 of 265 below the window
# in run full_2db17d8, where its latest registers had no room for a step. The arrivals are
# the midpoints that the own check reads.
port_register_clock_pins
set port_groups_by_leaf {}
foreach name [port_register_names $block] {
  set pin [get_pins $name/CLK]
  dict lappend port_groups_by_leaf [get_full_name [get_nets -of_objects $pin]] $pin
}
# Leaves whose port registers the route stage's steps put above the window lose steps first.
set port_steps_out 0
dict for {net pins} $port_groups_by_leaf {
  incr port_steps_out [advance_port_registers $pins clkport_ slow $port_window_low_ps $port_window_high_ps]
}
puts "9_post_route: $port_steps_out route-stage port register steps taken out"
set port_groups_by_leaf {}
foreach name [port_register_names $block] {
  set pin [get_pins $name/CLK]
  dict lappend port_groups_by_leaf [get_full_name [get_nets -of_objects $pin]] $pin
}
# A step for some of a leaf's port registers leaves the others on a lighter net, which makes
# them earlier: on run iter_9e4de49, three registers left on net6628 read 314.0 ps in the
# stage's view after the two others took a step, and 317.5 ps once routed, under the window.
# Every port register is therefore judged again after each round of steps, on the nets as they
# then stand, until a round adds none.
set port_buffers 0
for {set round 1} {$round <= $port_max_steps} {incr round} {
  set round_buffers 0
  dict for {net pins} $port_groups_by_leaf {
    incr round_buffers [delay_port_registers $pins BUFx8_ASAP7_75t_SL clkport_ slow \
      $port_window_low_ps $port_window_high_ps $port_max_steps]
  }
  incr port_buffers $round_buffers
  puts "9_post_route: port register round $round, $round_buffers buffers"
  if {$round_buffers == 0} break
  set port_groups_by_leaf {}
  foreach name [port_register_names $block] {
    set pin [get_pins $name/CLK]
    dict lappend port_groups_by_leaf [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts "9_post_route: $port_buffers port register buffers on [dict size $port_groups_by_leaf] leaves"
set capture_buffers [delay_capture_clock $late_capture_pattern BUFx8_ASAP7_75t_SL $late_capture_max_steps \
  $clock_aim_ps $late_capture_need_ps slow clkcapture_]
puts "9_post_route: $capture_buffers read enable clock buffers"
set clock_changed [lsort -unique [concat $clock_changed [nets_of_changed_cells $block $before] $rewired_nets]]
estimate_parasitics -placement
read_routes_except $build_dir/9_route.spef $clock_changed
report_stage 9_post_route_clock

# Repair slew and load, then setup, then hold, on the extracted wires, by adding and resizing
# cells only, so that the placement that was timed stays. The read enable registers' setup
# counts with the margin that revision B needs on the arbiter's issue paths while setup is
# repaired, through a clock uncertainty of their own, which replaces the constraints' one there.
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_cap_margin
set issue_clock_pins [lmap cell [get_cells -hierarchical $late_capture_pattern] {get_pins [get_full_name $cell]/CLK}]
set_clock_uncertainty -setup $issue_setup_uncertainty_ps $issue_clock_pins
for {set pass 1} {$pass <= $post_route_repair_passes} {incr pass} {
  repair_timing -setup -setup_margin $post_route_pass_setup_margin_ps -repair_tns 100 \
    -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  read_routes_except $build_dir/9_route.spef $clock_changed
  report_stage 9_post_route_pass_$pass
}
unset_clock_uncertainty -setup $issue_clock_pins
set issue_slack [tcl::mathfunc::min {*}[lmap cell [get_cells -hierarchical $late_capture_pattern] {get_property [get_pins [get_full_name $cell]/D] slack_max}]]
puts [format "9_post_route: arbiter issue paths to the read enable registers, worst setup slack %.1f ps" $issue_slack]
# Hold is repaired with the nets that new cells split on placement estimates. Read with their
# old extracted wires, whose whole length stays on the driver's part, the split nets were
# slow enough that the hold repair of run post_9b63453 ended at +5.0 ps, and the new routes
# read -21.0 ps at FF (-10.7 ps at the update buffers' write data pins among them).
estimate_parasitics -placement
read_routes_except $build_dir/9_route.spef [lsort -unique [concat $clock_changed [nets_of_changed_cells $block $before]]]
report_stage 9_post_route_hold_view
repair_timing -hold -hold_margin $post_route_hold_margin_ps -setup_margin $post_route_setup_margin_ps

# Legalize with only the new and resized cells free, so that no routed cell moves under the
# wires of the nets that keep them. With every cell free, 1,046 routed cells were resized or
# moved, and the router then met 1.8 million markers in its first pass (run full_0ffd6c0).
# The free cells keep one site clear on each side. Without it, new cells filled gaps of five
# and three sites beside two routed scan flops of run full_2db17d8, whose SE pins then had no
# access point (DRT-1231) and stopped the router.
set post_route_padding 1
legalize_changed $block $before $post_route_padding

# Route again every net of a cell that is new, resized to another footprint or moved, and
# every net whose wire ends on a pin away from its access points; the other nets keep their
# wires. Cells that only changed threshold voltage keep their place and wires. The router
# stops (DRT-1231) when a net's old wire meets a pin inside a routing window while none of the
# pin's access points lies in it, which such a wire end gives: four pins stopped it so in run
# clean_256e463 (runs/release_1_0.rst). Earlier stages routed every net that reaches a scan
# enable pin again as well, after three SE pins of unmoved flops had stopped the router in run
# full_2db17d8; the wire ends are that case's cause too, and the scan enable nets, which span
# the block, were most of the incremental route's work (2,347 nets routed again in 48 min in
# run iter_f059027, about 280 of them scan enable nets). A whole new route of the block cleared
# the stops, but read 53 ps worse at SS than the first route (run post_b053faa).
lassign [unroute_changed $block $before $build_dir/reports/congestion_post_route.rpt] \
  added changed vt_swapped changed_nets routed_nets off_access
puts "9_post_route: $added cells added, $changed resized or moved, $vt_swapped swapped in place to another Vt, $changed_nets nets changed, $routed_nets nets to route again, $off_access of them because they end on a pin away from its access points"

# The router runs in a process of its own (flow/route_changed.tcl), and the extraction and
# timing of its routes in another (flow/route_report.tcl).
write_db $build_dir/9_post_route_repaired.odb
