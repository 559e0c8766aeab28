# Englewood-CHOL revision B sign-off configuration

include = ["signoff/chol_eco.limits.toml", "signoff/chol_bumps.toml"]
design = "build/chol_eco/design.json"

[files]
synth = "build/chol_eco/synth.v"
odb = "build/chol_eco/final.odb"
gds = "build/chol_eco/final.gds"

# The ECO is a script on revision A's routed database. Only the bank arbiter may change, and the
# macros, pins, outline, power grid and clock tree stay as revision A left them. Synthesis names
# every arbiter gate under u_bank_arbiter, and revision A's fill stage gives that prefix to the
# repair cells inside the arbiter, so the arbiter is excepted by its prefix alone. The other
# patterns are the registers just outside it that read its changed outputs.
[frozen]
start = "build/chol/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = [
  # the arbiter, with its new pointer flops and the ECO's cells
  "u_bank_arbiter*",
  # bank read rows and read enables, which follow lane_read_owner and lane_read_enable
  "u_bank_crossbar.g_bank*.read_row*",
  "u_bank_crossbar.g_bank*.u_sram.rd_en",
  # scatter queue counts, read pointers and lane head fields, which advance on lane_pop
  "u_scatter.queue_count*",
  "u_scatter.read_pointer*",
  "u_scatter.head_valid*",
  "u_scatter.head_active*",
  "u_scatter.head_bank*",
  "u_scatter.head_row*",
  "u_scatter.head_half*",
]
reason = "Revision B changes only the issue policy of chol_bank_arbiter. Its gates, its repair cells and the ECO's cells carry the u_bank_arbiter prefix, and its new pointer flops join an existing clock leaf and an existing scan chain between arbiter flops. M8 and M9 carry only the power mesh. The bank read rows and read enables and the scatter's queue counts, read pointers and lane heads keep their cells and inputs, but their next state follows the arbiter's lane_pop, lane_read_owner and lane_read_enable outputs, which revision B changes."

# ECO size, cells added or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 400

# modes
[[mode]]
name = "func"
sdc = ["flow/chol_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/chol_shift.sdc"]

# Scan ports, which the locked budgets leave out, get half the period of each mode. The
# stream and status ports keep their functional budgets while the chains shift.
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["done", "error"]
modes = ["shift"]
output_ns = [0.0, 0.445]

# SRAM macros with their own models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "asynchronous reset pin, synchronized by the two flops of u_reset_sync"

# hand-off views, committed under views/chol_eco and built by make views-eco
[[rebuilt]]
committed = "views/chol_eco/chol_eco.lef"
built = "build/chol_eco/views/chol_eco.lef"

[[rebuilt]]
committed = "views/chol_eco/chol_eco_*.lib"
built = "build/chol_eco/views/chol_eco_*.lib"
