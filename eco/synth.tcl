# Revision B synthesis

# Send the block's synthesis outputs to the revision B folder. The settings file sets build_dir
# to revision A's folder each time it is read, so a write trace holds it on the new one.
set eco_build_dir build/chol_eco
if {[info exists ::env(ECO_BUILD_DIR)]} {
  set eco_build_dir $::env(ECO_BUILD_DIR)
}
trace add variable ::build_dir write [list apply {{folder args} {set ::build_dir $folder}} $eco_build_dir]

# Take the RTL files from the patched copy's design description, since the environment
# carries revision A's list when make runs this script.
set design_file $eco_build_dir/design.json
if {![file exists $design_file]} {
  error "eco synth: $design_file is missing, run eco/apply.sh first"
}
set ::env(RTL_FILES) [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $design_file]

source flow/synth.tcl

# check that the netlist holds revision B's pointer flops
set netlist [open $eco_build_dir/synth.v]
set pointer_flops [regexp -all {u_bank_arbiter\.pointer\[} [read $netlist]]
close $netlist
if {$pointer_flops == 0} {
  error "eco synth: $eco_build_dir/synth.v has no revision B pointer flop"
}
log "eco synth: $eco_build_dir/synth.v holds $pointer_flops revision B pointer flops"
