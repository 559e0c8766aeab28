# Register array widths

yosys -import
source flow/$::env(BLOCK).settings.tcl

# read the RTL as synthesis does
foreach lib [concat [cell_libs LVT SS] $macro_libs] {
  read_liberty -lib $lib
}
read_slang --top $design_top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# list each array with its word width, before any widening
yosys proc
memory_collect
tee -q -o $::env(ARRAY_WIDTHS) dump {t:$mem_v2}
