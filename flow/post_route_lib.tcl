# Procedures of a repair on the routed block: extraction, reading the extracted wires over
# placement estimates, legalizing the changed cells with the rest locked, and routing what
# changed. Sourced by flow/post_route.tcl and flow/post_route_fix.tcl.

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

# Read the extracted wires of spef over the current parasitics, except on the nets in skip,
# which keep theirs. The filtered copy is written beside the database.
proc read_routes_except {spef skip} {
  global build_dir
  set filtered [file rootname $spef]_kept.spef
  set list_file [file rootname $spef]_skipped_nets.txt
  set names [open $list_file w]
  foreach net $skip {
    puts $names [string map {[ \\[ ] \\]} $net]
  }
  close $names
  exec awk -v skipfile=$list_file {
    BEGIN { while ((getline line < skipfile) > 0) skipped[line] = 1 }
    /^\*NAME_MAP/ { in_map = 1 }
    /^\*(PORTS|D_NET)/ { in_map = 0 }
    in_map && /^\*[0-9]+ / { if ($2 in skipped) skipped_index[$1] = 1 }
    /^\*D_NET / { skip = ($2 in skipped_index) || ($2 in skipped) }
    { if (!skip) print }
    /^\*END/ { skip = 0 }
  } $spef > $filtered
  foreach corner {slow fast} {
    read_spef -corner $corner $filtered
  }
}

# Return a dict from each cell's name to its master and place.
proc snapshot_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Return the nets of every cell that is new or moved since the snapshot in before.
proc nets_of_changed_cells {block before} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Cells that only changed threshold voltage keep their place and wires: the ASAP7 R, L and SL
# variants of a cell differ only in their implant layers, not in size, pins or obstructions.
proc footprint {master} {
  regsub {_75t_(R|L|SL)$} $master {} name
  return $name
}

# Legalize with only the new, moved and resized cells free, each kept padding sites clear on
# each side, so that no routed cell moves under the wires of the nets that keep them.
proc legalize_changed {block before padding} {
  set locked {}
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] &&
        [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend free $inst
    }
  }
  set free_cells [lmap inst $free {sta::find_instance [$inst getName]}]
  set_placement_padding -instances $free_cells -left $padding -right $padding
  detailed_placement
  set_placement_padding -instances $free_cells -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the wires off every net of a cell that is new, resized to another footprint or moved,
# and off every net that reaches a scan enable pin (see flow/post_route.tcl for why), then
# route them globally. Return {added changed vt_swapped changed_nets routed_nets}.
proc unroute_changed {block before congestion_report} {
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
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  global_connect
  return [list $added $changed $vt_swapped $changed_nets [dict size $touched]]
}

# Route at the thread count of the first detailed route, whose result depends on it. Should a
# pin have no access point, the wires of its cell are taken off too and the router runs once
# more, at most five times. Return the router's remaining markers.
proc route_changed {block drc_report stage} {
  global route_pass_options
  file delete -force $drc_report
  set_thread_count 12
  for {set attempt 1} {1} {incr attempt} {
    set router_log ""
    set router [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 \
      {*}$route_pass_options]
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
    puts "$stage: [expr {[llength $pins] / 2}] pins without access after attempt $attempt, routing again"
  }
  set_thread_count $::env(THREADS)
  set markers 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  return $markers
}
