# OpenROAD session setup

source flow/$::env(BLOCK).settings.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports
source $platform_dir/liberty_suppressions.tcl

# read Liberty at the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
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

# Scale the platform's signal wire values to what extraction reads on this block. On the
# routes of run full_cf5392d, two-pin wires of 20 to 100 um had 18 to 23% more delay
# extracted than on global-route estimates, and a 95 um net 17% more capacitance.
proc scale_wire_rc {} {
  global platform_dir wire_resistance_scale wire_capacitance_scale
  set stream [open $platform_dir/setRC.tcl]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance [expr {$resistance * $wire_resistance_scale}] \
        -capacitance [expr {$capacitance * $wire_capacitance_scale}]
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
      set_wire_rc -signal -resistance [expr {$resistance * $wire_resistance_scale}] \
        -capacitance [expr {$capacitance * $wire_capacitance_scale}]
    }
  }
  close $stream
}

# Open a stage's database with its constraints, wire models and cell restrictions.
proc open_stage {odb} {
  global platform_dir design_sdc_func dont_use_cells signal_layers clock_layers layer_adjustment cell_padding
  read_db $odb
  read_sdc $design_sdc_func

  # Padding of a free site left of every cell was tried against the detailed router's M2
  # end-of-line and spacing markers. With the chains reordered after the tree, it left 1
  # overflow and -178.1 ps of setup on the global routes against 0 and -126.3 ps without, so
  # the settings keep it at zero.
  set_placement_padding -global -left $cell_padding -right 0

  # Free scan_en, so that repair buffers its tree and repairs hold on the shift paths and on
  # its own tree. Its setup is timed in the shift mode against a 5 ns budget of a 10 ns period,
  # and the functional mode holds it at 0, so its setup at this period is left out.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  source $platform_dir/setRC.tcl
  scale_wire_rc
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells $pattern]
  }
}

source flow/report.tcl
source flow/density.tcl
