# Synthesis of one block in Yosys

yosys -import
source flow/$::env(BLOCK).settings.tcl
file mkdir $build_dir

# read the cells and macros as black boxes
set slow_libs [cell_libs LVT SS]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}

# read the RTL with its unit hierarchy
read_slang --top $design_top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design_top
setattr -unset init

# Keep every unit instantiated by the top as its own module while mapping, so that the
# report gives cells per unit. The netlist is flattened before it is written.
tee -q -o $build_dir/synth_units.txt select -list-mod $design_top/* %M
set units {}
set unit_file [open $build_dir/synth_units.txt]
foreach line [split [read $unit_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "*_ASAP7_*" $line] && [lsearch $macro_masters $line] < 0} {
    lappend units $line
  }
}
close $unit_file
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}

# run the coarse and fine generic synthesis
synth -top $design_top -booth -noabc -run :fine
flatten
synth -top $design_top -booth -noabc -run fine:
chformal -remove
delete {t:$print}
opt -purge

# name each flop after the register it holds
yosys rename -wire {t:$_*DFF*}

# map flops, then logic for the slow corner
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline $slow_libs *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set abc_constraints $build_dir/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell [lindex $buffer_cell 0]"
puts $constraint_file "set_load 3.9"
close $constraint_file
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}

# Map the multiplexers that a late unit input selects in a pass of their own. ABC takes every
# module input as arriving at time zero, so in one pass it folds such an input into the cone and
# leaves gates after it. lane_pop arrives late from the arbiter and m_axis_tready from the port.
select -set late_muxes \
  chol_scatter*/w:lane_pop {%co1:+$_MUX_[S]} {chol_scatter*/t:$_MUX_} %i \
  chol_stream_out*/w:m_axis_tready {%co1:+$_MUX_[S]} {chol_stream_out*/t:$_MUX_} %i %u
tee -o $build_dir/synth_late_muxes.txt select -count @late_muxes
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $abc_constraints -D $synth_clock_period_ps {*} @late_muxes %d
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $abc_constraints -D $synth_clock_period_ps @late_muxes

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell

# report cells per unit
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args

# Name the arbiter's gates in its own module, because the flatten keeps only public names under
# the instance and numbers the rest across the block. The revision B ECO and its exceptions then
# find every arbiter gate under u_bank_arbiter.
set arbiter_module [lsearch -inline $units chol_bank_arbiter*]
yosys rename -enumerate -pattern gate_% $arbiter_module/t:*
tee -q -o $build_dir/synth_arbiter.txt select -count $arbiter_module/t:*

# flatten and write the netlist
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
splitnets
check -assert -mapped
tee -o $build_dir/synth_check.txt check
tee -o $build_dir/synth_stat_flat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# check that the flat netlist names the arbiter's gates, not only its flops
set netlist [open $build_dir/synth.v]
set arbiter_gates 0
set arbiter_flops 0
foreach {line master} [regexp -all -inline -line {^\s*(\w+)\s+\\u_bank_arbiter\.\S+\s*\($} [read $netlist]] {
  if {[regexp {^(DFF|SDF|ICG)} $master]} {
    incr arbiter_flops
  } else {
    incr arbiter_gates
  }
}
close $netlist
set count_file [open $build_dir/synth_arbiter.txt]
regexp {(\d+) objects} [read $count_file] - arbiter_cells
close $count_file
log "synth: $arbiter_gates gates and $arbiter_flops flops and clock gates under u_bank_arbiter, of $arbiter_cells cells in $arbiter_module"
if {$arbiter_gates == 0} {
  file delete $build_dir/synth.v
  error "synth: $build_dir/synth.v names no gate under u_bank_arbiter, netlist removed"
}
