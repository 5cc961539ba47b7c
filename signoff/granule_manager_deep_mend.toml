# release 1.6's mend on release 1.4's deep-context derivative: the derivative's source with the mended eviction
# path, laid out again as the derivative was, on its outline and pins and at release 1.4's limits; [vars] build
# names the build folder
include = ["signoff/granule_manager_deep.limits.toml"]
design = "designs/granule_manager_deep_mend.json"

[vars]
build = "build/deep_mend"

[files]
synth = "$build/granule_manager/synth/granule_manager.v"
def = "$build/granule_manager/final/granule_manager.def"
gds = "$build/granule_manager/final/granule_manager.gds"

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
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["deep/rtl/models/fakeregfile_128x64.v"]

# outline, pins and pin order as the derivative's final layout has them, so that the mended derivative drops
# into the same chip
[frozen]
start = "build/deep/granule_manager/final/granule_manager.def"
keep = ["pins", "pin_order", "outline"]

# the ceiling adds no cycle to the grant, as at the ECO
[[goal]]
figure = "bench_grant_latency"
max = 12
