# Power grid

source flow/open.tcl
open_stage $build_dir/3_pins.odb

# connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: followpins and the M5, M6 and M7 straps over the cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn_followpin_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_followpin_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing [expr {$pdn_m7_pitch / 2 - $pdn_m7_width}] -pitch $pdn_m7_pitch -offset 1.0

# core grid: the M8 and M9 mesh that the bumps feed
add_pdn_stripe -grid core -layer M8 -width $pdn_mesh_width -spacing [expr {$pdn_mesh_pitch / 2 - $pdn_mesh_width}] -pitch $pdn_mesh_pitch -offset $pdn_mesh_offset
add_pdn_stripe -grid core -layer M9 -width $pdn_mesh_width -spacing [expr {$pdn_mesh_pitch / 2 - $pdn_mesh_width}] -pitch $pdn_mesh_pitch -offset $pdn_mesh_offset

# core grid: vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing, so their pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $pdn_v6_cut_pitch $pdn_v6_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $pdn_v8_cut_pitch $pdn_v8_cut_pitch]

# macro grid: straps over every macro, found by master name
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $pdn_macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $pdn_macro_m5_width -spacing [expr {$pdn_macro_m5_pitch / 2 - $pdn_macro_m5_width}] -pitch $pdn_macro_m5_pitch -offset $pdn_macro_m5_offset -starts_with GROUND

# The M6 straps lie exactly over the macros' own M4 rails, VSS and VDD, so that each M5 crossing
# stacks its V4 and V5 on a rail.
add_pdn_stripe -grid macros -layer M6 -width $pdn_macro_m6_width -spacing [expr {$pdn_macro_m6_rail_gap - $pdn_macro_m6_width}] -pitch $pdn_macro_m6_pitch -offset $pdn_macro_m6_offset -starts_with GROUND
add_pdn_stripe -grid macros -layer M7 -width $pdn_macro_m7_width -spacing [expr {$pdn_macro_m7_pitch / 2 - $pdn_macro_m7_width}] -pitch $pdn_macro_m7_pitch -offset $pdn_macro_m7_offset -starts_with GROUND

# macro grid: vias from the M4 rails to the core grid's M8
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch [list $pdn_v6_cut_pitch $pdn_v6_cut_pitch]
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
write_db $build_dir/4_pdn.odb
