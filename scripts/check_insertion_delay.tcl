# Clock insertion delay at every corner

source flow/$::env(BLOCK).settings.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : "[file rootname $database].spef"}]
set mode $::env(MODE)
set limit_ps 350.0
set corners {slow typical fast}
puts "check_insertion_delay: $database with $parasitics, mode $mode"

# read the cells at the slow, typical and fast corners
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set code [dict get $corner_codes $corner]
  foreach vt $vt_flavours {
    foreach lib [cell_libs $vt $code] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# read the layout, the mode's constraints with the built tree, and the extracted parasitics
read_db $database
set ::clock_tree_built 1
read_sdc [set design_sdc_$mode]

foreach corner $corners {
  read_spef -corner $corner $parasitics
}
report_worst_slack -max
report_worst_slack -min

# Return {corner {early late}} of the rising clock edge at a clock pin, in ps.
proc edge_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
      set time [sta::time_sta_ui [$path arrival]]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $found $corner]} {
        dict set found $corner [list $time $time]
      }
      set times [dict get $found $corner]
      lset times $index [expr {$side eq "min" ? min($time, [lindex $times 0]) : max($time, [lindex $times 1])}]
      dict set found $corner $times
    }
    $paths finish
  }
  return $found
}

# The sinks are the clock pins of every flop and macro. Clock gates are part of the tree.
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sink_pins [get_full_name $pin] $pin
  }
}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        dict set sink_pins [get_full_name $pin] $pin
      }
    }
  }
}
set sinks {}
dict for {name pin} $sink_pins {
  lappend sinks [list $pin [edge_arrivals $pin]]
}

# The port registers are the flops that take the stream and status inputs or drive those outputs.
set port_cells {}
set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast done error}]
foreach cell [concat [sta::get_fanout -from $inputs -endpoints_only -only_cells -flat] [sta::get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}

# Take each latency midway between its early and late arrival, as the port budgets do, so
# that the variation derates do not count as delay of the tree.
set failures 0
foreach corner $corners {
  set register_times {}
  set macro_times {}
  set port_times {}
  set worst 0.0
  set worst_pin ""
  foreach sink $sinks {
    lassign $sink pin arrivals
    if {![dict exists $arrivals $corner]} continue
    lassign [dict get $arrivals $corner] early late
    set time [expr {($early + $late) / 2}]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} {
      lappend macro_times $time
    } else {
      lappend register_times $time
    }
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend port_times $time
    }
    if {$time > $worst} {
      set worst $time
      set worst_pin [get_full_name $pin]
    }
  }
  if {[llength $register_times] == 0} {
    puts "FAIL $mode $corner: no clocked register"
    incr failures
    continue
  }
  puts [format "check_insertion_delay: %s %s, %d flops from %.1f to %.1f ps, mean %.1f ps" $mode $corner \
    [llength $register_times] [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] \
    [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]]
  if {[llength $macro_times] > 0} {
    puts [format "check_insertion_delay: %s %s, %d macro clock pins from %.1f to %.1f ps" $mode $corner \
      [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
  if {[llength $port_times] > 0} {
    puts [format "check_insertion_delay: %s %s, %d port registers, mean %.1f ps" $mode $corner \
      [llength $port_times] [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]]
  }

  # the limit binds at the slow corner, where the neighbouring blocks' trees also give 350 ps
  if {$corner eq "slow"} {
    if {[llength $port_times] > 0} {
      set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
      puts [format "check_insertion_delay: %s slow, port registers %+.1f ps from the neighbours' 350 ps" $mode [expr {$port_mean - 350.0}]]
    }
    set line [format "%s slow: insertion delay %.1f ps at %s, at most %.0f ps" $mode $worst $worst_pin $limit_ps]
    if {$worst > $limit_ps} {
      puts "FAIL $line"
      incr failures
    } else {
      puts "PASS $line"
    }
  }
}

if {$failures > 0} {
  exit 1
}
