# Clock slew at every pin of the clock tree, one mode and one corner per session
#
# The sign-off command reads the slew at the registers' clock pins at the typical corner
# only. This check reads it at every pin of the built tree: the clock port's net, each
# buffer and inverter, each clock gate's clock input and output, and the clock pins of the
# flops and macros, on the extracted final layout, in the mode MODE (func or shift) at the
# corner CORNER (SS, TT or FF). It fails where a flop or macro clock pin is over the
# specification's 60 ps, or where another pin of the tree is over 320 ps, the cells'
# max_transition at every corner, since the constraints set no slew limit of their own on
# clock paths. The worst pin of each kind is printed.

source flow/$::env(BLOCK).settings.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : "[file rootname $database].spef"}]
set mode $::env(MODE)
set code $::env(CORNER)
set sink_limit_ps 60.0
set inner_limit_ps 320.0
if {$code ni {SS TT FF}} {
  puts "FAIL check_clock_slew: corner $code is not SS, TT or FF"
  exit 1
}
puts "check_clock_slew: $database with $parasitics, mode $mode, corner $code"

# read one corner's cells only, as the sign-off command times one corner at a time
source $platform_dir/liberty_suppressions.tcl
foreach vt $vt_flavours {
  foreach lib [cell_libs $vt $code] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc [set design_sdc_$mode]
read_spef $parasitics

# The clock pins of the flops and macros end the tree; a clock gate passes it on.
set end_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set end_pins [get_full_name $pin] 1
  }
}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        dict set end_pins [get_full_name $pin] 1
      }
    }
  }
}
if {[dict size $end_pins] == 0} {
  puts "FAIL check_clock_slew: no register or macro clock pin found"
  exit 1
}

# Walk the tree from the clock port, net by net, through every cell that is not an end.
set tree_pins {}
set seen_nets {}
set frontier {}
foreach net [get_nets -quiet $design_clock_port] {
  lappend frontier $net
  dict set seen_nets [get_full_name $net] 1
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set tree_pins [get_full_name $pin] $pin
      if {[get_property $pin direction] ne "input"} continue
      if {[dict exists $end_pins [get_full_name $pin]]} continue
      set cell [get_cells -of_objects $pin]
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        dict set tree_pins [get_full_name $out] $out
        foreach out_net [get_nets -quiet -of_objects $out] {
          if {$out_net eq "NULL"} continue
          set name [get_full_name $out_net]
          if {![dict exists $seen_nets $name]} {
            dict set seen_nets $name 1
            lappend next $out_net
          }
        }
      }
    }
  }
  set frontier $next
}

# read each pin's worst slew, and count the ends reached
set ends_reached 0
set over {}
set worst_sink 0.0
set worst_sink_pin ""
set worst_inner 0.0
set worst_inner_pin ""
set inner_over_sink_limit 0
dict for {name pin} $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    puts "FAIL check_clock_slew: no slew at $name"
    exit 1
  }
  if {[dict exists $end_pins $name]} {
    incr ends_reached
    if {$slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin $name
    }
    if {$slew > $sink_limit_ps} {
      lappend over [list $name $slew]
    }
  } else {
    if {$slew > $worst_inner} {
      set worst_inner $slew
      set worst_inner_pin $name
    }
    if {$slew > $sink_limit_ps} {
      incr inner_over_sink_limit
    }
    if {$slew > $inner_limit_ps} {
      lappend over [list $name $slew]
    }
  }
}
if {$ends_reached != [dict size $end_pins]} {
  puts "FAIL check_clock_slew: the walk from $design_clock_port reached $ends_reached of [dict size $end_pins] register and macro clock pins"
  exit 1
}
set inner_count [expr {[dict size $tree_pins] - $ends_reached}]
puts [format "check_clock_slew: %s %s, %d nets, %d pins of the tree, %d of them register and macro clock pins" \
  $mode $code [dict size $seen_nets] [dict size $tree_pins] $ends_reached]
puts [format "check_clock_slew: %s %s, worst of the other %d pins %.1f ps at %s, %d of them over %.0f ps" \
  $mode $code $inner_count $worst_inner $worst_inner_pin $inner_over_sink_limit $sink_limit_ps]
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  puts [format "check_clock_slew: over %.1f ps at %s" [lindex $item 1] [lindex $item 0]]
}
set line [format "%s %s: clock pin slew %.1f ps at %s (at most %.0f ps), other tree pins %.1f ps (at most %.0f ps), %d pins over" \
  $mode $code $worst_sink $worst_sink_pin $sink_limit_ps $worst_inner $inner_limit_ps [llength $over]]
if {[llength $over] > 0} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
