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
file delete -force $build_dir/reports/post_route_drc.rpt

# Extract the routed wires, the way the sign-off run does, and read them into each corner.
proc extract_routes {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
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

# note each cell's master and place, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Delay the stream port registers into the 320 to 350 ps window of the neighbouring blocks'
# trees on the extracted wires. The route stage does it on global-route estimates, which read
# the clock about 35 ps late: in run full_0ffd6c0 they put the port registers at 324.1 to
# 347.4 ps, and extraction at 283.6 to 328.2 ps. Only the port registers of a leaf that lie
# below the window get BUFx8 buffers, as many as bring the earliest of them into the window
# and keep the latest of them in it. Buffering the whole leaf left 24 of 265 below the window
# in run full_2db17d8, where its latest registers had no room for a step.
global_route -start_incremental
source flow/port_registers.tcl
port_register_clock_pins
set port_groups_by_leaf {}
foreach name [port_register_names $block] {
  set pin [get_pins $name/CLK]
  dict lappend port_groups_by_leaf [get_full_name [get_nets -of_objects $pin]] $pin
}
set port_window_low_ps 325.0
set port_window_high_ps 348.0
set port_step_ps 20.0
set port_buffers 0
dict for {net pins} $port_groups_by_leaf {
  set early {}
  foreach pin $pins {
    if {[get_property $pin arrival_max_rise] / 1.05 < $port_window_low_ps} {
      lappend early $pin
    }
  }
  if {[llength $early] == 0} continue
  set mids [lmap pin $early {expr {[get_property $pin arrival_max_rise] / 1.05}}]
  set steps [expr {int(ceil(($port_window_low_ps - [tcl::mathfunc::min {*}$mids]) / $port_step_ps))}]
  set room [expr {int(floor(($port_window_high_ps - [tcl::mathfunc::max {*}$mids]) / $port_step_ps))}]
  for {set step 0} {$step < max(0, min($steps, $room))} {incr step} {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $early -buffer_name clkport_
    incr port_buffers
  }
}
puts "9_post_route: $port_buffers port register buffers on [dict size $port_groups_by_leaf] leaves"

# Repair slew and load, then setup, then hold, on the extracted wires, by adding and resizing
# cells only, so that the placement that was timed stays.
repair_design -slew_margin $post_route_slew_margin -cap_margin $post_route_cap_margin
repair_timing -setup -setup_margin $post_route_setup_margin_ps -repair_tns 100 \
  -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $post_route_hold_margin_ps -setup_margin $post_route_setup_margin_ps

# Cells that only changed threshold voltage keep their place and wires: the ASAP7 R, L and SL
# variants of a cell differ only in their implant layers, not in size, pins or obstructions.
proc footprint {master} {
  regsub {_75t_(R|L|SL)$} $master {} name
  return $name
}

# Legalize with only the new and resized cells free, so that no routed cell moves under the
# wires of the nets that keep them. With every cell free, 1,046 routed cells were resized or
# moved, and the router then met 1.8 million markers in its first pass (run full_0ffd6c0).
# The free cells keep one site clear on each side. Without it, new cells filled gaps of five
# and three sites beside two routed scan flops of run full_2db17d8, whose SE pins then had no
# access point (DRT-1231) and stopped the router.
set post_route_padding 1
set locked {}
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $name] &&
      [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend free $inst
  }
}
set free_cells [lmap inst $free {sta::find_instance [$inst getName]}]
set_placement_padding -instances $free_cells -left $post_route_padding -right $post_route_padding
detailed_placement
set_placement_padding -instances $free_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net of a cell that is new, resized to another footprint or moved. The
# other nets keep their wires.
set touched {}
set added 0
set changed 0
set vt_swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$location eq [$inst getLocation] &&
        [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
      if {$master ne [[$inst getMaster] getName]} {
        incr vt_swapped
      }
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getId] $net
    }
  }
}

# Route every net that reaches a scan enable pin again too. The incremental route of the
# changed nets alone stopped on DRT-1231 at the SE pins of three scan flops that had neither
# moved nor changed nets (u_diag.g_strip[13].strip_register[6], u_array.g_port[0].spare_entry[5]
# and u_scatter.head_row[11], run full_2db17d8), though pin access found a point for every
# pin. The router stops so when a net's old wire meets a pin inside a routing window while
# none of the pin's access points lies in it. A whole new route of the block cleared it, but
# read 53 ps worse at SS than the first route (run post_b053faa).
set changed_nets [dict size $touched]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getId] [$iterm getNet]
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "9_post_route: $added cells added, $changed resized or moved, $vt_swapped swapped in place to another Vt, $changed_nets nets changed, [dict size $touched] nets to route again with the scan enables"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_post_route.rpt
global_connect
write_db $build_dir/9_post_route_repaired.odb

# Route at the thread count of the first detailed route, whose result depends on it. Should a
# pin still have no access point, the wires of its cell are routed again too, and the router
# runs once more.
set_thread_count 12
for {set attempt 1} {1} {incr attempt} {
  set router_log ""
  set router [list detailed_route -output_drc $build_dir/reports/post_route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1 {*}$route_pass_options]
  if {![catch {tee -variable router_log $router} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $router_log]
  if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == 5} {
    error $message
  }
  foreach {- pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "9_post_route: [expr {[llength $pins] / 2}] pins without access after attempt $attempt, routing again"
}
set_thread_count $::env(THREADS)

# count the router's remaining markers
set markers 0
if {[file exists $build_dir/reports/post_route_drc.rpt]} {
  set report [open $build_dir/reports/post_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "9_post_route: $markers routing markers left"

# Write the database before extraction, which orders the wires again and drops the router's
# patch rectangles: written after it, the database of run post_bfe8aed had 179,692 patches on
# 73,830 nets before the stage and none after, and failed routing, DRC and LVS.
write_db $build_dir/9_post_route.odb

# time the repaired block on its extracted wires
extract_routes $build_dir/9_post_route.spef
report_stage 9_post_route
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "9_post_route: %s corner, setup WNS %.1f ps, TNS %.0f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
