# Englewood-CHOL sign-off configuration

include = ["signoff/chol.limits.toml", "signoff/chol_bumps.toml"]
design = "design.json"

# The routed block has about 155,000 cells, so every tool gets four times its usual time-out.
patience = 4

[files]
synth = "build/chol/synth.v"
odb = "build/chol/final.odb"
gds = "build/chol/final.gds"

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

# hand-off views, committed under views/chol and built by make views
[[rebuilt]]
committed = "views/chol/chol.lef"
built = "build/chol/views/chol.lef"

[[rebuilt]]
committed = "views/chol/chol_*.lib"
built = "build/chol/views/chol_*.lib"
