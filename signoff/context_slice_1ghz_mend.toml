# the 1 GHz grade of release 1.6's mended ECO design: eco_mend's source, laid out again as the 1 GHz grade was, on
# the grade's outline and pins at the grade's limits; [vars] build names the build folder
include = "signoff/context_slice_1ghz.limits.toml"
design = "designs/context_slice_1ghz_mend.json"

[vars]
build = "build/1ghz_mend"

[files]
synth = "$build/context_slice/synth/context_slice.v"
def = "$build/context_slice/final/context_slice.def"
gds = "$build/context_slice/final/context_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/context_slice_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/context_slice_1ghz.shift.sdc"]

# partition budgets: 229 ps inside of the 916 ps that a crossing leaves at 1,000 ps after uncertainty and tree skew, so 737 ps outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.737]
output_ns = [0.0, 0.737]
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
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# present in the top-level bench that tests the slice where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# outline, pins and pin order as the grade's final layout has them, so that the mended grade drops into the same chip
[frozen]
start = "build/1ghz/context_slice/final/context_slice.def"
keep = ["pins", "pin_order", "outline"]
