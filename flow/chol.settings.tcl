# Englewood-CHOL flow settings

# design
set design_top chol
set design_clock_port clk
set design_sdc_func flow/chol_func.sdc
set design_sdc_shift flow/chol_shift.sdc
set build_dir build/chol

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram7_128x64 fakeram_256x128 fakeram7_256x32}

# Liberty of one Vt and corner, corner being SS, TT or FF
proc cell_libs {vt corner} {
  global lib_dir
  set libs {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  return $libs
}

# The macros have typical views only, so the same file serves every corner.
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
}

# corners and Vt flavours: LVT first, SLVT for repair
set corner_codes {slow SS fast FF typical TT}
set vt_flavours {LVT SLVT}
set vt_suffix {LVT _L SLVT _SL}

# Keep out the platform's weakest cells and every flop without a scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQNx1_ASAP7*}
# Synthesis also leaves out scan flops, clock gates and latches, which only the RTL or the scan swap places.
set synth_dont_use_cells [concat $dont_use_cells {SDF*_ASAP7* ICG*_ASAP7* DHL* DLL*}]
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# synthesis
set synth_clock_period_ps 1111
set synth_abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# floorplan: standard-cell area from the last synthesis report, in um2
set floorplan_cell_area 12001
set floorplan_utilization 0.52
set floorplan_aspect 1.5
set floorplan_core_margin 2.16
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# floorplan: macro arrangement
set macro_channel 20.0
set bank_hub_height 40.0
set macro_keepout 15.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins: side and span along it, as fractions from the west or south end. The stream pins
# spread along the north edge over the upper bank row, inputs on the west half and outputs on
# the east, which left the least global-route overflow of the pin arrangements tried. The west
# pins lie clear of the index maps' backs.
set pin_groups {
  clk       north {0.49 0.51}
  s_axis_*  north {0.04 0.47}
  m_axis_*  north {0.53 0.96}
  done      east  {0.62 0.68}
  error     east  {0.62 0.68}
  rst_n     west  {0.915 0.93}
  scan_*    west  {0.93 0.99}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance 0.6

# power grid: core straps
set pdn_followpin_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m7_width 0.544
set pdn_m7_pitch 10.8

# power grid: M8 and M9 mesh. The straps take the layers' largest width (2.0 um) with the 1.0 um
# spacing of wide metal, and eight pairs span the 50 um bump pitch, so that every bump lands on a
# strap of its own rail.
set pdn_mesh_width 2.0
set pdn_mesh_pitch 6.25
set pdn_mesh_offset 2.0

# power grid: macro straps, placed from each macro's lower-left corner, VSS first. The macros' M4
# rails alternate VSS and VDD every 0.384 um from a VSS rail centred 0.048 um up, so M6 straps that
# start on a VSS rail and repeat every four rail pairs lie on rails of their own net.
set pdn_macro_m5_width 0.216
set pdn_macro_m5_pitch 2.0
set pdn_macro_m5_offset 0.5
set pdn_macro_m6_width 0.288
set pdn_macro_m6_offset 0.816
set pdn_macro_m6_rail_gap 1.152
set pdn_macro_m6_pitch 3.072
set pdn_macro_m7_width 0.544
set pdn_macro_m7_pitch 4.18
set pdn_macro_m7_offset 0.9

# Straps of one macro that fall in a neighbour's halo are dropped, and the banks stand back to back,
# so the macro grid keeps a halo smaller than the first strap's distance from a macro edge.
set pdn_macro_halo 0.3

# power grid: cut pitch of the V6 and V8 arrays, for the deck's V6 and V8 spacing
set pdn_v6_cut_pitch 0.078
set pdn_v8_cut_pitch 0.114

# wire model: the platform's signal wire values times these, measured against extraction
set wire_resistance_scale 1.05
set wire_capacitance_scale 1.15

# routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set layer_adjustment 0.25
set congestion_iterations 5
# Detailed routing runs to convergence. A trial may stop it after pass ROUTE_LAST_PASS
# (counted from 0, so 1 runs two passes); the signed-off flow never does.
set route_pass_options {}
if {[info exists ::env(ROUTE_LAST_PASS)]} {
  set route_pass_options [list -droute_end_iter $::env(ROUTE_LAST_PASS)]
}

# repair on the extracted routes: margins in percent for slew and load, in ps for timing
set post_route_slew_margin 10
set post_route_cap_margin 10
set post_route_setup_margin_ps 10
set post_route_hold_margin_ps 5

# scan
set scan_chains 8
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_excluded {u_reset_sync.*}

# placement: the tree adds 10 to 25 points of clock, hold and skew cells to the densest bins,
# so the placer's target leaves room for them (at 0.60 the worst bin went from 69.5% to 85.4%
# through the tree, at 0.50 from 60.4% to 70.7%)
set place_density 0.50
# The arbiter's cells take twice the other registers' padding, so that its neighbourhood stays
# below the mean density with revision B's room: with the same 2 sites as the registers it was
# at 47.8% against a mean of 44.9% in run full_e888711.
set arbiter_padding 4
set array_padding 3
set register_padding 2
set cell_padding 0

# clock tree: sinks a leaf buffer drives, and the largest leaf allowed once the revision B
# flops join it
set cts_sink_cluster 20
# The tree builder gives the root buffer to every trunk buffer, those of the clock gates'
# subtrees too. BUFx24 there filled the array's rows with clock cells (run full_cf5392d).
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set leaf_fanout_limit 24
set setup_margin_ps 0
set hold_margin_ps 10
set slvt_max_fraction 0.25
