# specification 1.2 in metal alone on release 1.2's base top, over the changed granule manager; [vars] build
# names the base's build folder
include = ["signoff/sabarmati_ree.limits.toml", "signoff/sabarmati_ree.bumps.toml"]
design = "designs/sabarmati_ree_metal.json"
patience = 3

[vars]
build = "build/spare"

[files]
synth = "$build/metal/sabarmati_ree/synth/sabarmati_ree.v"
def = "$build/metal/sabarmati_ree/final/sabarmati_ree.def"
gds = "$build/metal/sabarmati_ree/final/sabarmati_ree.gds"

[[mode]]
name = "func"
sdc = ["constraints/sabarmati_ree.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sabarmati_ree.shift.sdc"]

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

# the granule manager after the change, with the whole sign-off run of its own configuration
[[macro]]
name = "granule_manager"
lef = "$build/metal/granule_manager/views/granule_manager.lef"
gds = "$build/metal/granule_manager/final/granule_manager.gds"
lib = { slow = "$build/metal/granule_manager/views/granule_manager_SS.lib", typical = "$build/metal/granule_manager/views/granule_manager_TT.lib", fast = "$build/metal/granule_manager/views/granule_manager_FF.lib" }
report = "$build/signoff-metal/granule_manager/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# the base's final layout, whose cells, fill, outline, pins and pin order the change keeps
[frozen]
start = "$build/sabarmati_ree/final/sabarmati_ree.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# the change is laid in metal: no cell of the base added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
