# Port arcs of the timing models

source flow/$::env(BLOCK).settings.tcl
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set revision $::env(VIEWS_NAME)
set netlist $views_dir/$revision.v
set parasitics $views_dir/${revision}_$corner.spef
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views_dir/${revision}_$corner.lib"}]
puts "check_views: $model against $netlist with $parasitics"

# A model arc may differ from the block's own timing by 1 ps, or by 1% of its value where
# that is more, because the clock-to-output tables are interpolated linearly between the
# load points of the output driver's own table.
set tolerance_ps 1.0
set tolerance_fraction 0.01
set period_ps 1111.0
set loads_ff {10.0 40.0}
set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $message"
  } elseif {$failures == 21} {
    puts "check_views: further failures are counted only"
  }
}

# read the model
if {![file readable $model]} {
  puts "FAIL no model $model"
  exit 1
}
set stream [open $model]
set lines [split [read $stream] \n]
close $stream

# Parse every line of the model into its pins' capacitance and timing groups. A line of any
# other form is a failure, so that a writer's change of format cannot hide an arc.
set groups {}
set pins {}
set line_number 0
set unparsed 0
foreach line $lines {
  incr line_number
  if {[regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} continue
  if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group argument]} {
    lappend groups [list $group $argument]
    switch $group {
      pin {
        set pin $argument
        dict set pins $pin capacitance ""
        dict set pins $pin arcs {}
      }
      timing {
        set arc [dict create related_pin "" timing_type "" tables {}]
      }
    }
    continue
  }
  if {[regexp {^\s*\}\s*$} $line]} {
    if {[llength $groups] == 0} {
      fail "$model:$line_number: unmatched brace"
      continue
    }
    lassign [lindex $groups end] group argument
    set groups [lrange $groups 0 end-1]
    if {$group eq "timing"} {
      dict with pins $pin {
        lappend arcs $arc
      }
    }
    continue
  }
  set inside [lindex $groups end 0]
  if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$} $line -> name value]} {
    if {$inside eq "pin" && $name eq "capacitance"} {
      dict set pins $pin capacitance $value
    }
    if {$inside eq "timing" && $name in {related_pin timing_type}} {
      dict set arc $name $value
    }
    continue
  }
  if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> name value]} {
    if {$name in {index_1 values} && [lindex $groups end-1 0] eq "timing"} {
      set numbers [split [string map {"\"" "" " " ""} $value] ,]
      foreach number $numbers {
        if {![string is double -strict $number]} {
          fail "$model:$line_number: unparsed number '$number'"
        }
      }
      dict set arc tables $inside $name $numbers
    }
    continue
  }
  fail "$model:$line_number: unparsed line '[string trim $line]'"
  incr unparsed
}
if {[llength $groups] != 0} {
  fail "$model: [llength $groups] groups left open at the end"
}
puts "check_views: [dict size $pins] pins read, $unparsed unparsed lines"

# Return the arc of a pin with the given type against clk, or an empty list.
proc model_arc {pin type} {
  global pins
  if {![dict exists $pins $pin]} {
    return {}
  }
  foreach arc [dict get $pins $pin arcs] {
    if {[dict get $arc related_pin] eq "clk" && [dict get $arc timing_type] eq $type} {
      return $arc
    }
  }
  return {}
}

# Linear interpolation in a table of one axis, and extrapolation past its ends
proc interpolate {axis values load} {
  set last [expr {[llength $axis] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $axis [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# read the block's own netlist and parasitics at this corner
foreach vt $vt_flavours {
  foreach lib [cell_libs $vt $corner] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_top
read_spef $parasitics

# Time the block as the model was written: the functional clock propagated through the built
# tree, scan enable at 0, and no port driver, port load, uncertainty or derate. The port
# delays are 0, so each slack gives an arc directly.
create_clock -name core_clk -period $period_ps [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready done error}]
set_input_delay 0 -clock core_clk $inputs
set_output_delay 0 -clock core_clk $outputs
puts "check_views: [llength $inputs] stream inputs, [llength $outputs] stream and status outputs"

# Compare one figure of the model with the block's own, and keep the worst difference.
set worst(setup) {0.0 ""}
set worst(hold) {0.0 ""}
set worst(output) {0.0 ""}
set compared 0
proc compare {kind label model_ps own_ps} {
  global tolerance_ps tolerance_fraction worst compared
  incr compared
  set difference [expr {$model_ps - $own_ps}]
  if {abs($difference) > abs([lindex $worst($kind) 0])} {
    set worst($kind) [list $difference $label]
  }
  set allowed [expr {max($tolerance_ps, $tolerance_fraction * abs($own_ps))}]
  if {abs($difference) > $allowed} {
    fail [format "%s: model %.2f ps, own timing %.2f ps, %+.2f ps beyond %.2f ps" $label $model_ps $own_ps $difference $allowed]
  }
}

# Return the worst slack of the paths from or to a port for one edge, or an empty string.
proc port_slack {args} {
  set slack ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
    set value [get_property $path_end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Setup and hold at the inputs. With an input delay of 0, the setup arc is the period less
# the setup slack, and the hold arc is the hold slack negated.
foreach port [lsort [lmap object $inputs {get_full_name $object}]] {
  foreach {type side} {setup_rising max hold_rising min} {
    set arc [model_arc $port $type]
    if {$arc eq ""} {
      fail "$port: no $type arc against clk in the model"
      continue
    }
    foreach edge {rise fall} {
      set values [dict get $arc tables ${edge}_constraint values]
      set slack [port_slack -${edge}_from [get_ports $port] -path_delay $side]
      if {$slack eq "" || [llength $values] != 1} {
        fail "$port: $type $edge has [llength $values] model values and own slack '$slack'"
        continue
      }
      set own [expr {$side eq "max" ? $period_ps - $slack : -$slack}]
      compare [expr {$side eq "max" ? "setup" : "hold"}] "$port $type $edge" [lindex $values 0] $own
    }
  }
}
puts "check_views: setup and hold compared, $compared arcs"

# Clock to output at each load. The parent's timer adds the model pin's own capacitance to
# the load on its net, so the table is read there.
set spread_worst {0.0 ""}
foreach load $loads_ff {
  set_load $load $outputs

  # Read the parasitics again after each load change. Once the delays have been found, a
  # set_load on an output port drops the extracted network of the port's net, and the port
  # wire's capacitance and resistance would be missing from the block's own arrival.
  read_spef $parasitics

  foreach port [lsort [lmap object $outputs {get_full_name $object}]] {
    set arc [model_arc $port rising_edge]
    if {$arc eq ""} {
      fail "$port: no rising_edge arc against clk in the model"
      continue
    }
    set capacitance [dict get $pins $port capacitance]
    foreach edge {rise fall} {
      set table [dict get $arc tables cell_$edge]
      set path_end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
      if {$path_end eq "" || ![dict exists $table index_1] || ![string is double -strict $capacitance]} {
        fail "$port: clock to output $edge, no own path or no model table"
        continue
      }
      set own [get_property [lindex [get_property $path_end points] end] arrival]
      set value [interpolate [dict get $table index_1] [dict get $table values] [expr {$load + $capacitance}]]
      compare output "$port clock to output $edge at $load fF" $value $own

      # The model holds the late path only, so note how much earlier the early one is.
      set early_end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay min] 0]
      if {$early_end ne ""} {
        set spread [expr {$own - [get_property [lindex [get_property $early_end points] end] arrival]}]
        if {$spread > [lindex $spread_worst 0]} {
          set spread_worst [list $spread "$port $edge at $load fF"]
        }
      }
    }
  }
  puts "check_views: clock to output compared at $load fF, $compared arcs in all"
}

# results
foreach kind {setup hold output} {
  lassign $worst($kind) difference label
  puts [format "check_views: %s %s, worst difference %+.2f ps at %s" $revision $corner $difference $label]
}
puts [format "check_views: %s %s, early clock to output at most %.2f ps before the late one, at %s" \
  $revision $corner {*}$spread_worst]
set line [format "%s %s: %d model arcs against the block's own timing, within %.1f ps or %.0f%%" \
  $revision $corner $compared $tolerance_ps [expr {100 * $tolerance_fraction}]]
if {$failures > 0 || $compared == 0} {
  puts "FAIL $line, $failures failures"
  exit 1
}
puts "PASS $line"
