# Stream port registers: the first registers behind the stream inputs and the last in front of
# the stream outputs, as the port-skew window counts them. Sourced by flow/route.tcl and by
# scripts/check_port_registers.tcl.

# Return a dict from each flop's name to its clock pin; clock gates belong to the tree.
proc port_register_clock_pins {} {
  global clock_pins
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict set clock_pins [$inst getName] $pin
    }
  }
  return $clock_pins
}

# cell kinds by master name
set kinds {}

# Return register, buffer (buffers and inverters), logic or stop for an instance.
proc cell_kind {inst} {
  global clock_pins kinds
  if {[dict exists $clock_pins [$inst getName]]} {
    return register
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock] || [string match ICG* $name] || $lib_cell eq ""} {
      dict set kinds $name stop
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      dict set kinds $name buffer
    } else {
      dict set kinds $name logic
    }
  }
  return [dict get $kinds $name]
}

# Return {register depth} for the first registers behind an input port (forward) or the last in
# front of an output port (backward), where depth counts the cells other than buffers and
# inverters on the way. Anything else the trace ends on is added as {stop:INSTANCE -1}.
# The trace goes on through logic cells, because the handshake inputs reach their registers
# through gates (the reset and ready terms of s_axis_tvalid, the load enable of m_axis_tready).
proc trace_registers {bterm direction} {
  set found {}
  set seen {}
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "register"} {
        lappend found [list [$inst getName] $depth]
        continue
      }
      if {$kind eq "stop"} {
        lappend found [list stop:[$inst getName] -1]
        continue
      }
      set next_depth [expr {$kind eq "logic" ? $depth + 1 : $depth}]
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [list [$other getNet] $next_depth]
        }
      }
    }
  }
  return $found
}

# the stream and status ports, by the direction in which they are traced
set port_groups {
  forward {s_axis_tdata s_axis_tvalid s_axis_tlast m_axis_tready}
  backward {s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast done error}
}

# Return the names of the port registers of every traced port.
proc port_register_names {block} {
  global port_groups
  set names {}
  dict for {direction groups} $port_groups {
    foreach bterm [$block getBTerms] {
      if {[regsub {\[[0-9]+\]$} [$bterm getName] ""] ni $groups} continue
      foreach item [trace_registers $bterm $direction] {
        lassign $item name depth
        if {$depth >= 0} {
          dict set names $name 1
        }
      }
    }
  }
  return [dict keys $names]
}
