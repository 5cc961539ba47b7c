# the fix of the evicted-contexts count, laid by the ECO stage on the final database of release 1.3's compact granule manager
include = ["signoff/granule_manager_compact.limits.toml", "build/compact_fix/evicted/granule_manager/route/frozen.toml"]
design = "designs/granule_manager_compact_fix.json"

[files]
synth = "build/compact_fix/granule_manager/synth/granule_manager.v"
def = "build/compact_fix/evicted/granule_manager/final/granule_manager.def"
gds = "build/compact_fix/evicted/granule_manager/final/granule_manager.gds"

[[mode]]
name = "func"
sdc = ["constraints/granule_manager.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/granule_manager.shift.sdc"]

# partition budgets: 259 ps inside of the 1,036 ps that a crossing leaves after uncertainty and tree skew
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.827]
output_ns = [0.0, 0.827]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.487]
output_ns = [0.0, 7.487]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]", "cfg_data[16]", "cfg_data[17]", "cfg_data[18]",
  "cfg_data[19]", "cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]",
  "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the granule manager's registers are 12 bits wide, and a write ignores the higher data bits of the configuration bus"

[[extra_bench]]
top = "granule_manager_tb"
files = ["tb/granule_manager_tb.sv"]
plusargs = ["+test=link_banks"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# present in the top-level bench that tests the granule manager where it stands

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# the ECO is laid on the start's final layout, whose outline, pins and placement it keeps
[frozen]
start = "build/compact/granule_manager/final/granule_manager.def"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]

# the ECO's own targets: the start keeps every cell in place and at its size, and the held read adds no cycle to
# the grant
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "bench_grant_latency"
max = 12
