kind = "block"
kit = "asap7"
cells = 7000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.504]
output_ns = [0.0, 0.504]

[[timing.port]]
name = "bm_*"
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.616]
output_ns = [0.0, 0.616]

[[goal]]
figure = "bench_descriptor_interval"
max = 3.0

[[goal]]
figure = "bench_victim_interval"
max = 12.0

[[goal]]
figure = "bench_grant_latency"
max = 12

[[goal]]
figure = "bounding_box_ratio"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001

[[goal]]
figure = "bench_slice_contexts"
min = 511
max = 511
