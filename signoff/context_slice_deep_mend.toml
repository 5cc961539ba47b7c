# release 1.6's mend on release 1.4's deep-context derivative: the derivative's source with the mended eviction
# path, laid out again as the derivative was, on its outline and pins and at release 1.4's limits; [vars] build
# names the build folder
include = "signoff/context_slice_deep.limits.toml"
design = "designs/context_slice_deep_mend.json"

[vars]
build = "build/deep_mend"

[files]
synth = "$build/context_slice/synth/context_slice.v"
def = "$build/context_slice/final/context_slice.def"
gds = "$build/context_slice/final/context_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/context_slice_deep.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/context_slice_deep.shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["deep/rtl/models/fakeregfile_128x64.v"]

# present in the top-level bench that tests the slice where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# outline, pins and pin order as the derivative's final layout has them, so that the mended derivative drops
# into the same chip
[frozen]
start = "build/deep/context_slice/final/context_slice.def"
keep = ["pins", "pin_order", "outline"]
