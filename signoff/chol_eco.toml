# Englewood-CHOL revision B sign-off configuration

include = ["signoff/chol_eco.limits.toml", "signoff/chol_bumps.toml"]
design = "build/chol_eco/design.json"

[files]
synth = "build/chol_eco/synth.v"
odb = "build/chol_eco/final.odb"
gds = "build/chol_eco/final.gds"

# The ECO is a script on revision A's routed database. Only the bank arbiter may change, and the
# macros, pins, outline, power grid and clock tree stay as revision A left them. The ECO removes
# revision A gates of the arbiter, which carry synthesis names outside u_bank_arbiter, so they are
# listed by name. The list is the ECO stage's reports/eco_removed_cells.txt and must be made again
# whenever revision A's database or the arbiter patch changes.
[frozen]
start = "build/chol/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = [
  "u_bank_arbiter*",
  "u_bank_crossbar.g_bank*.read_row*",
  "u_bank_crossbar.g_bank*.u_sram.rd_en",
  "u_scatter.queue_count*",
  "u_scatter.read_pointer*",
  "_153499_", "_153500_", "_153501_", "_153504_", "_153505_", "_153506_", "_153507_", "_153509_",
  "_153510_", "_153511_", "_153515_", "_153516_", "_153522_", "_153523_", "_153524_", "_153526_",
  "_153527_", "_153528_", "_153541_", "_153546_", "_153548_", "_153553_", "_153556_", "_153557_",
  "_153558_", "_153701_", "_153840_", "_153841_", "_153842_", "_153843_", "_153852_", "_153854_",
  "_153855_", "_153856_", "_153858_", "_153860_", "_153861_", "_153867_", "_153874_", "_153875_",
  "_153876_", "_153877_", "_153889_", "_153893_", "_153896_", "_153898_", "_153899_", "_153900_",
  "_153901_", "_153902_", "_153904_", "_153905_", "_153906_", "_153908_", "_153920_", "_153921_",
  "_153922_", "_153923_", "_153924_", "_153925_", "_154113_", "_154114_", "_154115_", "_154116_",
  "_154154_", "_154157_", "_154249_", "_154369_", "_154374_", "_154379_", "_154380_", "_154381_",
  "_154382_", "_154383_", "_154384_", "_154385_", "_154386_", "_154387_", "_154388_", "_154432_",
  "_154486_", "_154487_", "_154542_", "_154543_", "_154628_", "_154651_", "_154652_", "_154653_",
  "_154654_", "_154655_", "_154656_", "_154657_", "_154658_", "_154659_", "_154661_", "_154662_",
  "_154691_", "_154692_", "_154693_", "_154694_", "_154695_", "_154719_", "_154720_", "_154721_",
  "_154722_", "_154723_", "_154732_", "_154737_", "_154738_", "_154739_", "_154740_", "_154741_",
  "_154742_", "_154743_", "_154744_", "_154745_", "_154747_", "_154748_", "_154749_", "_154750_",
  "_154751_", "_154752_", "_154753_", "_154756_", "_154757_", "_154758_", "_154759_", "_154760_",
  "_154762_", "_154763_", "_154764_", "_154765_", "_154766_", "_154767_", "_154768_", "_154769_",
  "_154770_", "_154771_", "_154772_", "_154775_", "_154776_", "_154777_", "_154892_", "_154893_",
  "_154894_", "_154895_", "rebuffer9412",
]
reason = "Revision B changes only the issue policy of chol_bank_arbiter. Its new pointer flops join an existing clock leaf and an existing scan chain between arbiter flops, and M8 and M9 carry only the power mesh. The bank read rows and read enables and the scatter's queue counts and read pointers keep their cells and inputs, but their next state follows the arbiter's lane_pop, lane_read_owner and lane_read_enable outputs, which revision B changes. The listed gates are the revision A arbiter gates that the ECO removes and replaces."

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
