# Supply pins of the timing models
#
# write_timing_model lists the block's supply ports VDD and VSS as plain inputs of no
# capacitance, which a parent's power-aware tools read as two signal pins left open. This
# script rewrites its output in four ways and changes no timing figure:
#   - VDD and VSS become pg_pin groups (primary_power, primary_ground),
#   - the library gets a voltage_map for each, VDD at the corner's nominal voltage,
#   - every signal pin names VDD and VSS as its related supply pins,
#   - the cell's area attribute, which the writer leaves without its semicolon, gets one.
# The first line names the make target and scripts that wrote the file.
#
# tclsh flow/liberty_supplies.tcl MODEL LIBERTY TARGET DATABASE

lassign $argv model liberty target database
set stream [open $model]
set lines [split [read $stream] \n]
close $stream

set output [list "/* [file rootname [file tail $liberty]] timing model, written by make $target (flow/views.tcl, flow/liberty_supplies.tcl) from $database */"]
set voltage ""
set supplies {}
set index 0
set count [llength $lines]
while {$index < $count} {
  set line [lindex $lines $index]
  incr index

  # supply maps after the nominal voltage
  if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage]} {
    lappend output $line "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0.0);"
    continue
  }

  # the missing semicolon
  if {[regexp {^(\s*)area\s*:\s*([0-9.]+)\s*$} $line -> indent area]} {
    lappend output "${indent}area : $area;"
    continue
  }

  # supply ports, as written: direction input and capacitance 0
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{$} $line -> indent name]} {
    set body [lrange $lines $index [expr {$index + 2}]]
    if {![regexp {^\s*direction : input;$} [lindex $body 0]] \
        || ![regexp {^\s*capacitance : 0\.0+;$} [lindex $body 1]] \
        || ![regexp {^\s*\}$} [lindex $body 2]]} {
      puts "liberty_supplies: $model: pin $name is not the plain input that the writer gives"
      exit 1
    }
    incr index 3
    set type [expr {$name eq "VDD" ? "primary_power" : "primary_ground"}]
    lappend output "${indent}pg_pin (\"$name\") \{" "${indent}  voltage_name : $name;" \
      "${indent}  pg_type : $type;" "${indent}\}"
    lappend supplies $name
    continue
  }

  # related supplies of every signal pin
  lappend output $line
  if {[regexp {^(\s*)pin\("[^"]+"\) \{$} $line -> indent]} {
    lappend output "${indent}  related_power_pin : VDD;" "${indent}  related_ground_pin : VSS;"
  }
}

if {$voltage eq "" || [lsort $supplies] ne {VDD VSS}} {
  puts "liberty_supplies: $model: found nominal voltage '$voltage' and supply pins '$supplies', expected a voltage and VDD and VSS"
  exit 1
}
set stream [open $liberty w]
puts -nonewline $stream [join $output \n]
close $stream
puts "views: $liberty, VDD at $voltage V and VSS as supply pins"
