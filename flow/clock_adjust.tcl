# Adjustments of the routed clock tree, sourced by flow/post_route.tcl. Each procedure edits the
# netlist and the placement only; the post-route stage legalizes the new and moved cells and
# routes every net that they touch again.

# Return the midpoint of the early and late arrival of the rising clock edge at a clock pin at
# one corner, in ps. The own checks of insertion delay and port registers take this measure,
# which leaves the variation derates out of the tree's delay. The late arrival alone divided by
# the late derate read about 8.6 ps later than it at SS on the routes of run full_2db17d8,
# which left 12 port registers below the window that the stage believed they were in.
proc clock_mid_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]} continue
      if {$path_corner ne $corner} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$side eq "min"} {
        set early [expr {$early eq "" ? $time : min($early, $time)}]
      } else {
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    $paths finish
  }
  if {$early eq "" || $late eq ""} {
    error "clock_mid_arrival: no clock arrival at [get_full_name $pin] at corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the clock pins that a clock gate's output reaches through buffers and inverters: the
# flops and macros of its subtree.
proc gated_sinks {gate} {
  set sinks {}
  set nets [list [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        # the tree's dummy loads are inverters whose output has no net
        set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {[llength $output] == 1 && [[sta::sta_to_db_pin $output] getNet] ne "NULL"} {
          lappend nets [get_nets -of_objects $output]
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Return the latest midpoint arrival among a clock gate's sinks at one corner, in ps.
proc gated_latest_sink {gate corner} {
  set latest 0.0
  foreach pin [gated_sinks $gate] {
    set latest [expr {max($latest, [clock_mid_arrival $pin $corner])}]
  }
  return $latest
}

# Swap every clock gate of the low or regular threshold voltage whose latest sink arrives later
# than limit_ps to the super-low threshold variant of the same cell. The variants share size,
# pins and obstructions, so the cell keeps its place and its wires. Return the gates swapped.
proc swap_late_gates {limit_ps corner} {
  set swapped 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set master [get_property $cell ref_name]
    if {![regsub {_75t_(L|R)$} $master {_75t_SL} fast_master]} continue
    set latest [gated_latest_sink $cell $corner]
    if {$latest <= $limit_ps} continue
    replace_cell $cell $fast_master
    incr swapped
    puts [format "clock_adjust: %s, latest sink %.1f ps, swapped from %s to %s" \
      [get_full_name $cell] $latest $master $fast_master]
  }
  return $swapped
}

# Return the clock pins of the flops and macros below a clock net, through buffers, inverters
# and clock gates.
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] ||
          [string match ICG* [get_property $cell ref_name]]} {
        set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
        if {[llength $output] == 1 && [[sta::sta_to_db_pin $output] getNet] ne "NULL"} {
          lappend nets [get_nets -of_objects $output]
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Take out the tree builder's latency-balancing buffers (cells matching pattern) above sinks
# that arrive later than limit_ps, most local first. The builder balanced its branches on its
# own estimates, so a branch that the extracted routes make late carries delay that it does
# not need. A buffer is taken out only if the latest sink below it is over the limit and the
# worst setup slack of the paths that those sinks capture, less the buffer's own delay, stays
# at need_ps or more; it is timed after it is taken out, and put back (restore_clock_step) if
# the latest sink below it did not come earlier or that slack fell under need_ps. Return the
# buffers taken out.
proc advance_late_delay_buffers {pattern limit_ps need_ps corner} {
  set candidates {}
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    set sinks [clock_sinks_below [get_nets -of_objects [get_pins $name/Y]]]
    if {[llength $sinks] > 0} {
      lappend candidates [list $name [llength $sinks]]
    }
  }
  set removed 0
  foreach candidate [lsort -integer -index 1 $candidates] {
    set name [lindex $candidate 0]
    set output [get_nets -of_objects [get_pins $name/Y]]
    set sinks [clock_sinks_below $output]
    set latest 0.0
    foreach pin $sinks {
      set latest [expr {max($latest, [clock_mid_arrival $pin $corner])}]
    }
    if {$latest <= $limit_ps} continue
    lassign [clock_leaf_state $sinks $corner] latest capture launch
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$capture ne "" && $capture - $delay < $need_ps} {
      puts [format "clock_adjust: %s kept, %d sinks, latest %.1f ps, setup slack %.1f ps against its %.1f ps" \
        $name [llength $sinks] $latest $capture $delay]
      continue
    }
    set buffer [sta::sta_to_db_inst [get_cells $name]]
    set master [[$buffer getMaster] getName]
    set location [$buffer getLocation]
    set orient [$buffer getOrient]
    set loads {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
      }
    }
    set input_net [[$buffer findITerm A] getNet]
    remove_clock_step $buffer
    lassign [clock_leaf_state $sinks $corner] new_latest new_capture new_launch
    if {$new_latest >= $latest || ($new_capture ne "" && $new_capture < $need_ps)} {
      restore_clock_step $master $location $orient $input_net $loads clkback_
      puts [format "clock_adjust: %s put back, %d sinks, latest %.1f ps, setup slack %s ps without it" $name \
        [llength $sinks] $latest [expr {$new_capture eq "" ? "none" : [format %.1f $new_capture]}]]
      continue
    }
    incr removed
    puts [format "clock_adjust: %s taken out, %d sinks, latest %.1f to %.1f ps, setup slack %s to %s ps" $name \
      [llength $sinks] $latest $new_latest [expr {$capture eq "" ? "none" : [format %.1f $capture]}] \
      [expr {$new_capture eq "" ? "none" : [format %.1f $new_capture]}]]
  }
  return $removed
}

# Put a buffer that remove_clock_step took out back, as a new cell of the same master at the
# same place, between input_net and the database pins in loads. It is made in the database
# rather than by insert_buffer, which refuses the parasitics of a session whose extracted nets
# have changed (EST-0104). Return the new cell.
set restored_steps 0
proc restore_clock_step {master location orient input_net loads prefix} {
  global restored_steps parasitics_stale
  set parasitics_stale 1
  set block [ord::get_db_block]
  set name $prefix$restored_steps
  incr restored_steps
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setOrient $orient
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# Insert one buffer of buffer_cell between the clock pins in pins and their driver, and return
# the new cell (a database instance). Its two nets are timed on placement estimates until they
# are routed, the rest on the extracted wires.
proc add_clock_step {pins buffer_cell prefix} {
  global parasitics_stale
  if {$parasitics_stale} {
    refresh_parasitics
  }
  set cell [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name $prefix]
  return [sta::sta_to_db_inst $cell]
}

# Taking out a step that the stage did not add, or putting one back, in the database leaves
# the parasitics in a state that the buffer insertion refuses (EST-0104), as the first run of
# clean_2c3579d stopped after two route-stage port register steps were taken out. They are
# set up again before the next insertion, the changed nets on placement estimates and the
# rest from the detailed routes. A step that the stage added itself has no extracted wires,
# and taking it out needs no such refresh, which would cost a read of the extraction.
set parasitics_stale 0
proc refresh_parasitics {} {
  global build_dir block before rewired_nets parasitics_stale
  estimate_parasitics -placement
  read_routes_except $build_dir/9_route.spef [lsort -unique [concat [nets_of_changed_cells $block $before] $rewired_nets]]
  set parasitics_stale 0
}

# Take a buffer that add_clock_step inserted out again: its loads go back to its input net,
# whose name is noted in rewired_nets so that its wires are routed again (unroute_changed in
# flow/post_route_lib.tcl), since none of its cells is new or moved.
set rewired_nets {}
proc remove_clock_step {buffer} {
  global rewired_nets parasitics_stale before
  if {[info exists before] && [dict exists $before [$buffer getName]]} {
    set parasitics_stale 1
  }
  set input_net [[$buffer findITerm A] getNet]
  lappend rewired_nets [$input_net getName]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Return the latest midpoint arrival among pins, and the worst setup slack at the data inputs
# and at the outputs of their cells, as {latest capture launch}; an empty slack has no path.
proc clock_leaf_state {pins corner} {
  set latest 0.0
  set capture ""
  set launch ""
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set latest [expr {max($latest, [clock_mid_arrival $pin $corner])}]
    foreach data [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $data is_clock]} continue
      set slack [get_property $data slack_max]
      if {$slack ne "" && ($capture eq "" || $slack < $capture)} {
        set capture $slack
      }
    }
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && ($launch eq "" || $slack < $launch)} {
        set launch $slack
      }
    }
  }
  return [list $latest $capture $launch]
}

# Delay the clock of the registers whose clock pins are in pins, one buffer step at a time,
# while their worst capture slack is under need_ps, at most max_steps. Each step is timed
# after it is made, and taken out again if it puts the latest of the pins above limit_ps or
# leaves the paths that the registers launch under out_margin_ps (empty: not judged). Return
# {steps delay_ps latest capture launch}: the steps kept, the clock delay that they gave and
# the state after them.
proc delay_clock_pins {pins buffer_cell prefix corner max_steps limit_ps need_ps out_margin_ps} {
  lassign [clock_leaf_state $pins $corner] latest capture launch
  set start $latest
  set steps 0
  while {$steps < $max_steps && $capture ne "" && $capture < $need_ps} {
    set buffer [add_clock_step $pins $buffer_cell $prefix]
    lassign [clock_leaf_state $pins $corner] new_latest new_capture new_launch
    if {$new_latest > $limit_ps || ($out_margin_ps ne "" && $new_launch ne "" && $new_launch < $out_margin_ps)} {
      remove_clock_step $buffer
      break
    }
    lassign [list $new_latest $new_capture $new_launch] latest capture launch
    incr steps
  }
  return [list $steps [expr {$latest - $start}] $latest $capture $launch]
}

# Delay the leaves of a clock gate's subtree whose registers capture paths with less setup
# slack than need_ps, by buffers between each leaf's driver and its registers (delay_clock_pins).
# Return the buffers added.
proc delay_capture_leaves {gate buffer_cell max_steps limit_ps need_ps out_margin_ps corner prefix} {
  set leaves {}
  foreach pin [gated_sinks $gate] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set added 0
  dict for {net pins} $leaves {
    lassign [clock_leaf_state $pins $corner] latest capture launch
    if {$capture eq "" || $capture >= $need_ps} continue
    lassign [delay_clock_pins $pins $buffer_cell $prefix $corner $max_steps $limit_ps $need_ps $out_margin_ps] \
      steps delay new_latest new_capture new_launch
    incr added $steps
    set out [expr {$new_launch eq "" ? "no path" : [format "%.1f ps" $new_launch]}]
    puts [format "clock_adjust: %s, %d sinks, latest %.1f to %.1f ps, setup slack %.1f to %.1f ps in, %s out, %d buffers (%.1f ps)" \
      $net [llength $pins] $latest $new_latest $capture $new_capture $out $steps $delay]
  }
  return $added
}

# Delay the clock of each capture register that matches pattern by buffers in front of its
# clock pin, while the setup slack at its data pin is under need_ps (delay_clock_pins). Return
# the buffers added.
proc delay_capture_clock {pattern buffer_cell max_steps limit_ps need_ps corner prefix} {
  set added 0
  foreach cell [get_cells -hierarchical $pattern] {
    set pin [get_pins [get_full_name $cell]/CLK]
    lassign [clock_leaf_state [list $pin] $corner] latest capture launch
    if {$capture eq "" || $capture >= $need_ps} continue
    lassign [delay_clock_pins [list $pin] $buffer_cell $prefix $corner $max_steps $limit_ps $need_ps ""] \
      steps delay new_latest new_capture new_launch
    incr added $steps
    puts [format "clock_adjust: %s clocked at %.1f to %.1f ps, setup slack %.1f to %.1f ps, %d buffers (%.1f ps)" \
      [get_full_name $cell] $latest $new_latest $capture $new_capture $steps $delay]
  }
  return $added
}

# Take out the steps that the route stage put in front of the port registers of one leaf
# (buffers named prefix*), while the latest of them arrives after high_ps. The route stage
# judges the window on global-route estimates less a gap from an earlier run, so a step there
# can overshoot on this build's extracted wires: in run clean_256e463 the port register
# u_stream_in.port_valid was clocked at 381.2 ps. Each step is timed after it is taken out and
# put back if it leaves the earliest of them under low_ps. Return the steps taken out.
proc advance_port_registers {pins prefix corner low_ps high_ps} {
  set removed 0
  set mids [lmap pin $pins {clock_mid_arrival $pin $corner}]
  set start [tcl::mathfunc::max {*}$mids]
  set leaf [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  while {[tcl::mathfunc::max {*}$mids] > $high_ps} {
    set net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ${prefix}* [$driver getName]]} break
    set master [[$driver getMaster] getName]
    set location [$driver getLocation]
    set orient [$driver getOrient]
    set input_net [[$driver findITerm A] getNet]
    set loads {}
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $driver} {
        lappend loads $iterm
      }
    }
    remove_clock_step $driver
    set new_mids [lmap pin $pins {clock_mid_arrival $pin $corner}]
    if {[tcl::mathfunc::min {*}$new_mids] < $low_ps} {
      restore_clock_step $master $location $orient $input_net $loads clkback_
      break
    }
    set mids $new_mids
    incr removed
  }
  if {$start > $high_ps} {
    puts [format "clock_adjust: %d port registers of %s latest at %.1f ps, %.1f to %.1f ps after %d steps taken out" \
      [llength $pins] $leaf $start [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] $removed]
  }
  return $removed
}

# Bring the port registers of one leaf that arrive before low_ps into the window low_ps to
# high_ps, one buffer step at a time in front of those registers, each step timed after it is
# made and taken out again if it puts the latest of them above high_ps. Return the steps kept.
proc delay_port_registers {pins buffer_cell prefix corner low_ps high_ps max_steps} {
  set early {}
  foreach pin $pins {
    if {[clock_mid_arrival $pin $corner] < $low_ps} {
      lappend early $pin
    }
  }
  if {[llength $early] == 0} {
    return 0
  }
  set leaf [get_full_name [get_nets -of_objects [lindex $early 0]]]
  set steps 0
  while {$steps < $max_steps} {
    set mids [lmap pin $early {clock_mid_arrival $pin $corner}]
    if {[tcl::mathfunc::min {*}$mids] >= $low_ps} break
    set buffer [add_clock_step $early $buffer_cell $prefix]
    set new_mids [lmap pin $early {clock_mid_arrival $pin $corner}]
    if {[tcl::mathfunc::max {*}$new_mids] > $high_ps} {
      remove_clock_step $buffer
      break
    }
    incr steps
  }
  set mids [lmap pin $early {clock_mid_arrival $pin $corner}]
  puts [format "clock_adjust: %d port registers of %s at %.1f to %.1f ps after %d buffers" [llength $early] \
    $leaf [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] $steps]
  return $steps
}
