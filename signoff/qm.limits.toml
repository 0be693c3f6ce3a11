# Jobfish-QM, level qm: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 2.5, fakeram7_256x32 = 1.0, fakeregfile_128x64 = 1.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "enq*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "deq*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "evt*"
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "rsp*"
modes = ["func"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "csr*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[goal]]
figure = "bench_enqueue_cells_per_cycle"
min = 2.0

[[goal]]
figure = "bench_dequeue_cells_per_cycle"
min = 2.0

# outline at the starting utilisation of 52%: 360.72 x 180.36 um bounding box of the L
[[goal]]
figure = "die_area_um2"
max = 65060
