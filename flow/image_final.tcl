# Layout picture of the routed block

source flow/$::env(BLOCK).settings.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
read_db $build_dir/final.odb

# Draw the signal wires over the cells, and leave out the supply nets, whose straps would hide
# them.
save_image -width 900 \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $build_dir/${design_top}_final.png
