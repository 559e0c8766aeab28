# Scan chain reordering by clock leaf
#
# The chains are stitched at global placement, before the clock tree exists, and then run east
# and west along a band of the die. Consecutive flops then sit on different leaves of the tree,
# and each shift path between two leaves met hold only behind a buffer: 12,260 of the 17,889
# hold buffers of run route_38e50b1 drove an SI pin. Once the tree is built, each chain keeps
# its flops, its scan_in net and its scan_out port, but visits its flops leaf by leaf, so that
# most shift paths start and end on one leaf net and share the whole clock path.
#
# Sourced by flow/cts.tcl with the block open; reads scan_chains from the settings.

set block [ord::get_db_block]

proc scan_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Return {kind object first_hop} for each SI pin or output port that a net reaches through
# buffers, where first_hop is the pin or port on the net itself that leads there.
proc scan_targets {net {first_hop {}}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm [expr {$first_hop eq "" ? $bterm : $first_hop}]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set hop [expr {$first_hop eq "" ? $iterm : $first_hop}]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list si $iterm $hop]
    } elseif {[scan_is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_targets [$output getNet] $hop]
      }
    }
  }
  return $found
}

# Return the flops of one chain in shift order, the net at the first SI pin, and the pin or
# port on the last flop's QN net that leads to scan_out.
proc scan_trace {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_reorder: scan_in\[$chain\] is missing or unconnected"
  }
  set targets [scan_targets [$port getNet]]
  set flops {}
  set head_net {}
  set tail_hop {}
  while {1} {
    set targets [lsearch -all -inline -index 0 $targets si][lsearch -all -inline -index 0 $targets port]
    if {[llength $targets] != 1} {
      error "scan_reorder: chain $chain forks or stops after [llength $flops] flops"
    }
    lassign [lindex $targets 0] kind object hop
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "scan_reorder: chain $chain ends on [$object getName]"
      }
      set tail_hop $hop
      break
    }
    set inst [$object getInst]
    if {[llength $flops] == 0} {
      set head_net [$object getNet]
    }
    lappend flops $inst
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
      error "scan_reorder: [$inst getName] has no QN net"
    }
    set targets [scan_targets $qn]
  }
  return [list $flops $head_net $tail_hop]
}

# Move a pin, named as the timing network names it, onto a net. The edit goes through the
# timing network, which keeps it and the database in step for the repairs that follow.
proc scan_move_pin {pin_name net} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "scan_reorder: no pin $pin_name"
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    error "scan_reorder: no net [$net getName]"
  }
  sta::disconnect_pin_cmd $pin
  sta::connect_pin_cmd [$pin instance] [$pin port] $sta_net
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order one chain's flops: leaves along the band in the chain's east-then-west pass, and the
# flops of each leaf by nearest neighbour from where the previous leaf ended.
proc scan_new_order {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {name members} $groups {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    lappend centres [list $name [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  set by_y [lsort -integer -index 2 $centres]
  set half [expr {[llength $by_y] / 2}]
  set tour [concat \
    [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]]
  set order {}
  set here [lrange [lindex $tour 0] 1 2]
  foreach centre $tour {
    set left [dict get $groups [lindex $centre 0]]
    while {[llength $left] > 0} {
      set best 0
      set best_distance inf
      set index 0
      foreach inst $left {
        set distance [scan_distance $here [$inst getLocation]]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      set here [$inst getLocation]
    }
  }
  return $order
}

set links_before 0
set links_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [scan_trace $block $chain] flops head_net tail_hop
  set order [scan_new_order $flops]
  if {[llength $order] != [llength $flops]} {
    error "scan_reorder: chain $chain lost flops"
  }
  # count the shift paths between two leaves before and after
  foreach {list var} [list $flops links_before $order links_after] {
    set previous {}
    foreach inst $list {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr $var
      }
      set previous $leaf
    }
  }
  # rewire: the first SI to the head net, each SI to the previous flop's QN, and the path to
  # scan_out from the last flop's QN
  set previous $head_net
  foreach inst $order {
    scan_move_pin "[$inst getName]/SI" $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # Move the scan_out port's own output buffer, not the first cell after the old last flop,
  # which may also feed functional loads.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail [$port getName]
  set tail_net [$port getNet]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [scan_is_buffer $inst] && [llength [[$port getNet] getITerms]] == 1} {
      set tail "[$inst getName]/A"
      set tail_net [[$inst findITerm A] getNet]
    }
  }
  if {$tail_net ne $previous} {
    scan_move_pin $tail $previous
  }
  puts "scan_reorder: chain $chain holds [llength $order] flops"
}

# Remove the buffers that fed only the old shift paths, and the nets left without loads.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![scan_is_buffer $inst]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
        || [llength [$net getITerms]] > 1)} continue
    sta::delete_instance_cmd [sta::find_instance [$inst getName]]
    if {$net ne "NULL"} {
      sta::delete_net_cmd [sta::find_net [$net getName]]
    }
    incr removed
    set again 1
  }
}
puts "scan_reorder: shift paths between leaves $links_before before, $links_after after;\
  $removed buffers of the old paths removed"

# Check every chain again from its ends.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  scan_trace $block $chain
}
