# release 1.6's mend on release 1.4's deep-context derivative: the derivative's source with the mended eviction
# path, laid out again as the derivative was, on its outline and pins and at release 1.4's limits; [vars] build
# names the build folder
include = ["signoff/sabarmati_ree_deep.limits.toml", "signoff/sabarmati_ree_deep.bumps.toml"]
design = "designs/sabarmati_ree_deep_mend.json"
patience = 3

[vars]
build = "build/deep_mend"

[files]
synth = "$build/sabarmati_ree/synth/sabarmati_ree.v"
def = "$build/sabarmati_ree/final/sabarmati_ree.def"
gds = "$build/sabarmati_ree/final/sabarmati_ree.gds"

[[mode]]
name = "func"
sdc = ["constraints/sabarmati_ree_deep.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sabarmati_ree_deep.shift.sdc"]

# reset and scan enter beside the descriptor stream and take its budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.504]
output_ns = [0.0, 0.504]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["desc_data[125]"]
reason = "bit 125 is unassigned in every descriptor kind, and the interface specification has it ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

[[macro]]
name = "context_slice"
lef = "$build/context_slice/views/context_slice.lef"
gds = "$build/context_slice/final/context_slice.gds"
lib = { slow = "$build/context_slice/views/context_slice_SS.lib", typical = "$build/context_slice/views/context_slice_TT.lib", fast = "$build/context_slice/views/context_slice_FF.lib" }
report = "$build/signoff/context_slice/report.json"

[[macro]]
name = "granule_manager"
lef = "$build/granule_manager/views/granule_manager.lef"
gds = "$build/granule_manager/final/granule_manager.gds"
lib = { slow = "$build/granule_manager/views/granule_manager_SS.lib", typical = "$build/granule_manager/views/granule_manager_TT.lib", fast = "$build/granule_manager/views/granule_manager_FF.lib" }
report = "$build/signoff/granule_manager/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["deep/rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# outline, pins and pin order as the derivative's final layout has them, so that the mended derivative drops
# into the same chip
[frozen]
start = "build/deep/sabarmati_ree/final/sabarmati_ree.def"
keep = ["pins", "pin_order", "outline"]
