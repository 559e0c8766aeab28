# Clock arrival at the stream port registers

source flow/$::env(BLOCK).settings.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : "[file rootname $database].spef"}]
puts "check_port_registers: $database with $parasitics, mode func, slow corner"
foreach input [list $database $parasitics] {
  if {![file exists $input]} {
    puts "FAIL $input does not exist"
    exit 1
  }
}

# read the cells at the slow corner
source $platform_dir/liberty_suppressions.tcl
set code [dict get $corner_codes slow]
foreach vt $vt_flavours {
  foreach lib [cell_libs $vt $code] {
    read_liberty $lib
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# read the layout, the functional constraints with the built tree, and the parasitics
read_db $database
set ::clock_tree_built 1
read_sdc $design_sdc_func
read_spef $parasitics
report_worst_slack -max
report_worst_slack -min
set block [ord::get_db_block]

# collect the flops and their clock pins, and trace the ports to their registers
source flow/port_registers.tcl
set clock_pins [port_register_clock_pins]

set missing 0
set port_count 0
set registers {}
dict for {direction groups} $port_groups {
  foreach group $groups {
    set ports 0
    set group_registers {}
    set deepest 0
    foreach bterm [$block getBTerms] {
      if {[regsub {\[[0-9]+\]$} [$bterm getName] ""] ne $group} continue
      incr ports
      set port_registers 0
      foreach item [trace_registers $bterm $direction] {
        lassign $item name depth
        if {$depth < 0} {
          puts "check_port_registers: [$bterm getName] also reaches [string range $name 5 end], which is not a register"
          continue
        }
        incr port_registers
        dict lappend registers $name [$bterm getName]
        dict set group_registers $name 1
        set deepest [expr {max($deepest, $depth)}]
      }
      if {$port_registers == 0} {
        puts "FAIL [$bterm getName]: no register found from the port"
        incr missing
      }
    }
    incr port_count $ports
    if {$ports == 0} {
      puts "FAIL $group: no such port"
      incr missing
      continue
    }
    set path [expr {$deepest == 0 ? "through buffers and inverters only" : "through buffers, inverters and a logic depth of $deepest"}]
    puts "check_port_registers: $group, ports $ports, registers [dict size $group_registers], $path"
  }
}

# Return the clock arrival at a clock pin in ps, midway between its early and late arrival.
proc clock_arrival {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Hold every port register to the window. The neighbouring blocks' trees are built to 350 ps,
# and a register clocked earlier than 320 ps moves the port budgets by the difference.
set earliest_ps 320.0
set latest_ps 350.0
set times {}
set outside 0
dict for {name ports} $registers {
  set port [lindex $ports 0]
  set also [expr {[llength $ports] > 1 ? " and [expr {[llength $ports] - 1}] more ports" : ""}]
  set time [clock_arrival [dict get $clock_pins $name]]
  if {$time eq ""} {
    puts "FAIL $name ($port$also): no propagated clock arrives"
    incr outside
    continue
  }
  lappend times $time
  if {$time < $earliest_ps || $time > $latest_ps} {
    puts [format "FAIL %s (%s%s): clocked at %.1f ps, outside %.0f to %.0f ps" $name $port $also $time $earliest_ps $latest_ps]
    incr outside
  }
}
set count [dict size $registers]
if {[llength $times] > 0} {
  puts [format "check_port_registers: %d port registers behind %d ports, arrival min %.1f, mean %.1f, max %.1f ps" \
    $count $port_count [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

set line [format "%d of %d port registers outside %.0f to %.0f ps at the slow corner, %d ports without a register" \
  $outside $count $earliest_ps $latest_ps $missing]
if {$count == 0 || $outside > 0 || $missing > 0} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
