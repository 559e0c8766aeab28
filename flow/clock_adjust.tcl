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

# Delay the leaves of a clock gate's subtree whose registers capture failing paths, by buffers
# between each leaf's driver and its registers, as many steps as bring the leaf's worst setup
# slack at its registers' inputs up to need_ps, while its latest sink stays at or below
# limit_ps and the paths that its registers launch keep out_margin_ps of setup slack, at most
# max_steps. Return the buffers added.
proc delay_capture_leaves {gate buffer_cell step_ps max_steps limit_ps need_ps out_margin_ps corner prefix} {
  set leaves {}
  foreach pin [gated_sinks $gate] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set added 0
  dict for {net pins} $leaves {
    set capture ""
    set launch ""
    set latest 0.0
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
    if {$capture eq "" || $capture >= $need_ps} continue
    if {$launch eq ""} {
      set launch $out_margin_ps
    }
    set steps [expr {max(0, min($max_steps, int(floor(($limit_ps - $latest) / $step_ps)),
      int(ceil(($need_ps - $capture) / $step_ps)), int(floor(($launch - $out_margin_ps) / $step_ps))))}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name $prefix
      incr added
    }
    puts [format "clock_adjust: %s, %d sinks, latest %.1f ps, setup slack %.1f ps in, %.1f ps out, %d buffers" \
      $net [llength $pins] $latest $capture $launch $steps]
  }
  return $added
}

# Delay the clock of capture registers by buffers in front of each clock pin, as many steps as
# bring the setup slack at its data pin up to need_ps, while its midpoint arrival stays at or
# below limit_ps, at most max_steps. Return the buffers added.
proc delay_capture_clock {pattern buffer_cell step_ps max_steps limit_ps need_ps corner prefix} {
  set added 0
  foreach cell [get_cells -hierarchical $pattern] {
    set pin [get_pins [get_full_name $cell]/CLK]
    set arrival [clock_mid_arrival $pin $corner]
    set slack [get_property [get_pins [get_full_name $cell]/D] slack_max]
    set steps [expr {max(0, min($max_steps, int(floor(($limit_ps - $arrival) / $step_ps)),
      int(ceil(($need_ps - $slack) / $step_ps))))}]
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -buffer_name $prefix
      incr added
    }
    puts [format "clock_adjust: %s clocked at %.1f ps, setup slack %.1f ps, %d buffers in front" \
      [get_full_name $cell] $arrival $slack $steps]
  }
  return $added
}
