# Slew repair on the routed block, on the extracted wires of the second repair's routes
#
# The clock and signal slew limits of the sign-off are judged on the extracted wires, which
# the clock tree stage and the repairs before it only estimated. Run clean_2c3579d's final
# database had 37 register clock pins over the 60 ps clock slew limit at TT and one scan
# input over the 320 ps signal slew limit at SS, with timing met:
#   - four leaf buffers of gated trees (banks 6 and 14 and stream-in slot 2) sat beside the
#     gate's root, 15 to 30 um from their registers, and drove that wire on the lower layers
#     (73 to 142 ps at the registers);
#   - one lane adder register hung on a trunk net of its tree, 40 um from the trunk's driver,
#     with no leaf buffer (147 ps);
#   - a bank 14 write register's output drove a 41 um branch to the scan input of the next
#     register in its chain (331 ps).
# The slews are read at both corners, the slow one being the larger on these wire-bound nets
# (the TT and SS figures of those pins differ by 0.4 to 2 ps), and each pin over a limit gets
# the fix of its kind:
#   - a leaf net (no clock buffer among its loads): its driver and the net's balance loads
#     (clkload cells) move to the middle of its registers;
#   - a trunk net: the register moves onto the leaf net of that trunk whose registers lie
#     nearest to it;
#   - a signal net: a buffer next to the driver takes the loads over the limit.
# The moved and new cells are legalized with the rest locked, hold is repaired on the nets that
# changed, and the nets of the changed cells are routed again in a process of their own.

source flow/open.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
  file mkdir $build_dir/reports
}
set ::clock_tree_built 1
open_stage $build_dir/9_post_route_fix.odb
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
source flow/post_route_lib.tcl

# Limits of the repair, in ps at the slower corner: the sign-off's clock slew limit, and the
# signal limit 20 ps under the sign-off's, which the extracted wires of a repaired net can
# exceed by a few ps over its placement estimate.
set clock_slew_limit_ps 60.0
set signal_slew_limit_ps 300.0
set slew_buffer_cell BUFx4f_ASAP7_75t_L

set spef $build_dir/9_post_route_fix.spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage 9_slew_fix_before
set before [snapshot_cells $block]
global_route -start_incremental

proc pin_slew_ps {pin} {
  return [get_property $pin slew_max]
}
proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# A net's loads that are register or macro clock pins, not clock buffers or balance loads.
proc clock_sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]] || [string match clkbuf* [$inst getName]]} continue
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc clock_buffer_loads {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}
proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}
# Place an instance with its centre at x y (database units); legalization follows.
proc place_centre {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
proc um {dbu} {
  return [format %.1f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# clock pins over the limit, by net
set over_clock {}
foreach pin [all_registers -clock_pins] {
  if {[pin_slew_ps $pin] > $clock_slew_limit_ps} {
    dict lappend over_clock [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set rewired_nets {}
set moved_leaves 0
set rewired_registers 0
dict for {net_name pins} $over_clock {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set driver [net_driver $net]
  set buffers [clock_buffer_loads $net]
  if {$buffers eq {}} {
    # leaf net: its driver and balance loads go to the middle of its registers
    set sinks [clock_sink_iterms $net]
    if {$sinks eq {}} {
      puts "9_slew_fix: leaf $net_name drives no register or macro"
      exit 1
    }
    lassign [centroid $sinks] x y
    set driver_inst [$driver getInst]
    lassign [iterm_location $driver] old_x old_y
    place_centre $driver_inst $x $y
    foreach iterm [$net getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        place_centre [$iterm getInst] $x $y
      }
    }
    incr moved_leaves
    puts "9_slew_fix: leaf $net_name, [llength $pins] pins over $clock_slew_limit_ps ps, driver [$driver_inst getName] moved from ([um $old_x], [um $old_y]) to ([um $x], [um $y]) um"
  } else {
    # trunk net: each register over the limit goes onto the nearest leaf of this trunk
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set slew [pin_slew_ps $pin]
      lassign [iterm_location $iterm] px py
      set best NULL
      set best_distance 0
      foreach buffer $buffers {
        set leaf [[$buffer findITerm Y] getNet]
        if {$leaf eq "NULL" || [clock_buffer_loads $leaf] ne {}} continue
        set sinks [clock_sink_iterms $leaf]
        if {$sinks eq {}} continue
        lassign [centroid $sinks] cx cy
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} {
        puts "9_slew_fix: no leaf net below trunk $net_name for [get_full_name $pin]"
        exit 1
      }
      $iterm disconnect
      $iterm connect $best
      lappend rewired_nets [$net getName] [$best getName]
      incr rewired_registers
      puts "9_slew_fix: trunk $net_name, [get_full_name $pin] at [format %.1f $slew] ps moved onto leaf [$best getName], whose registers' middle is [um $best_distance] um away"
    }
  }
}

# signal pins over the limit, by net (no clock pin comes near the signal limit)
set over_signal {}
foreach pin [get_pins -filter "direction==input" */*] {
  if {[pin_slew_ps $pin] > $signal_slew_limit_ps} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend over_signal [[$iterm getNet] getName] $iterm
  }
}
set slew_buffers 0
dict for {net_name iterms} $over_signal {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set name slewbuf_$slew_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slew_buffer_cell] $name]
  $buffer setSourceType TIMING
  lassign [iterm_location $driver] x y
  place_centre $buffer $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  incr slew_buffers
  puts "9_slew_fix: signal net $net_name, [llength $iterms] loads over $signal_slew_limit_ps ps, first [[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName], moved onto $name beside the driver [[$driver getInst] getName]"
}
puts "9_slew_fix: [dict size $over_clock] clock nets over $clock_slew_limit_ps ps: $moved_leaves leaf drivers moved, $rewired_registers registers moved onto a leaf; $slew_buffers signal buffers"

# The changed nets are timed on placement estimates, the rest on their extracted wires.
estimate_parasitics -placement
read_routes_except $spef [concat [nets_of_changed_cells $block $before] $rewired_nets]
report_stage 9_slew_fix_moved
# A shorter leaf wire makes its registers' clock earlier: on the test of this stage on run
# clean_2c3579d, the bank 6 write registers came 40 to 50 ps earlier against their macro's
# clock at FF (hold -49.5 ps), and the lane trunk without its long branch brought lane 3's
# operand registers earlier (setup -6.1 ps at SS). Setup is repaired first, then hold.
repair_timing -setup -setup_margin $post_route_setup_margin_ps -repair_tns 100 \
  -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
report_stage 9_slew_fix_setup
repair_timing -hold -hold_margin $post_route_hold_margin_ps -setup_margin $post_route_setup_margin_ps
report_stage 9_slew_fix_hold

# Legalize after the repairs, whose new and resized cells need it too: legalized before
# them, the stage's first run left its hold buffers off the rows, overlapping the bank 6
# write registers, and the router stopped in its seventh pass with DRT-1231 on a pin of one
# of them (616 markers left).
legalize_changed $block $before 1

# what the estimates read after the changes
set clock_left 0
foreach pin [all_registers -clock_pins] {
  if {[pin_slew_ps $pin] > $clock_slew_limit_ps} {
    incr clock_left
    puts "9_slew_fix: still over on estimates: [get_full_name $pin] [format %.1f [pin_slew_ps $pin]] ps"
  }
}
puts "9_slew_fix: $clock_left clock pins over $clock_slew_limit_ps ps on estimates after the changes"

lassign [unroute_changed $block $before $build_dir/reports/congestion_slew_fix.rpt] \
  added changed vt_swapped changed_nets routed_nets off_access
puts "9_slew_fix: $added cells added, $changed resized or moved, $vt_swapped swapped in place to another Vt, $changed_nets nets changed, $routed_nets nets to route again, $off_access of them because they end on a pin away from its access points"
write_db $build_dir/9_slew_fix_repaired.odb
