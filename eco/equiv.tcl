# Arbiter cone equivalence

yosys -import
source flow/$::env(BLOCK).settings.tcl
set cones $::env(ECO_CONES)

# Read the cells with their functions. The cones hold no flop, since every flop is a leaf or
# an end point, so the sequential libraries stay out.
foreach vt $vt_flavours {
  foreach lib [cell_libs $vt SS] {
    if {![string match *SEQ* $lib]} {
      read_liberty -ignore_miss_func $lib
    }
  }
}

# Prove every end point of the ECO's arbiter equal to revision B's, from the same leaves.
read_verilog $cones/revision_b.v $cones/eco.v
hierarchy -check
flatten
opt_clean
miter -equiv -flatten -make_assert revision_b eco miter
hierarchy -top miter
sat -verify -prove-asserts miter
log "eco_equiv: every end point of the arbiter's cones matches revision B"
