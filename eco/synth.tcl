# Revision B synthesis

# Send the block's synthesis outputs to the revision B folder. The settings file sets build_dir
# to revision A's folder each time it is read, so a write trace holds it on the new one.
set eco_build_dir build/chol_eco
if {[info exists ::env(ECO_BUILD_DIR)]} {
  set eco_build_dir $::env(ECO_BUILD_DIR)
}
trace add variable ::build_dir write [list apply {{folder args} {set ::build_dir $folder}} $eco_build_dir]

source flow/synth.tcl
