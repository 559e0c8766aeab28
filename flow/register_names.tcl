# Register array names

# Synthesis joins the words of some register arrays into one wide word (opt_mem_widen), so
# that the flop of RTL stage_bank[1][5] comes out as stage_bank[0][21] and the rtl sign-off
# check cannot pair it with the RTL. This gives each such flop, and the net it drives, the
# name of its RTL element again. The factors come from the synthesis log, and the word widths
# from the RTL read once more without widening. A block property keeps the names from being
# changed twice.
proc name_array_registers {block synth_log widths_file} {
  if {[odb::dbBoolProperty_find $block array_registers_named] ne "NULL"} {
    puts "names: array registers already carry their RTL names"
    return
  }

  # read the word widths
  exec env ARRAY_WIDTHS=$widths_file yosys -q -c flow/array_widths.tcl >@ stdout 2>@ stderr
  set widths {}
  set module ""
  set file [open $widths_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^module \\(\S+)$} $line - module]} continue
    if {[regexp {^\s*parameter \\MEMID "\\\\(.+)"$} $line - memory]} continue
    if {[regexp {^\s*parameter \\WIDTH ([0-9]+)$} $line - width]} {
      dict set widths "$module $memory" $width
    }
  }
  close $file

  # read the widening factors
  set widened {}
  set file [open $synth_log]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Widening base width of memory (\S+) in module (\S+) by factor ([0-9]+)\.$} $line - memory module factor]} {
      if {![dict exists $widths "$module $memory"]} {
        error "names: no RTL width for $memory in $module"
      }
      set prefix [expr {[string first \$ $module] < 0 ? "" : "[string range $module [expr {[string first \$ $module] + 1}] end]."}]
      regsub {^[^.]+\.} $prefix "" prefix
      set base [string map {\[ \\\[ \] \\\]} "$prefix$memory"]
      dict set widened $base [list $factor [dict get $widths "$module $memory"]]
    }
  }
  close $file

  # plan the new names of flops and nets
  set plan {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    foreach {base rule} $widened {
      if {[string range $name 0 [string length $base]-1] ne $base} continue
      set rest [string range $name [string length $base] end]
      if {![regexp {^\\\[([0-9]+)\\\]\\\[([0-9]+)\\\](.*)$} $rest - word bit suffix]} continue
      lassign $rule factor width
      set new "$base\\\[[expr {$word * $factor + $bit / $width}]\\\]\\\[[expr {$bit % $width}]\\\]$suffix"
      if {$new ne $name} {
        lappend plan $object $new
      }
    }
  }

  # rename through temporary names, so that no new name meets an old one
  set count 0
  foreach {object new} $plan {
    $object rename "array_register_rename_[incr count]"
  }
  foreach {object new} $plan {
    if {![$object rename $new]} {
      error "names: $new is taken"
    }
  }
  odb::dbBoolProperty_create $block array_registers_named 1
  puts "names: [expr {[llength $plan] / 2}] array flops and nets given their RTL names, [dict size $widened] widened arrays"
}
