kind = "block"
kit = "ihp-sg13g2"
cells = 120000

[limits]
ir_drop_pct = 2.5

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "clk"
modes = ["func", "func_fresh"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "func_fresh"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift", "shift_fresh"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "in_*"
modes = ["func", "func_fresh"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_1"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func", "func_fresh"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_1"
load_ff = 20

[[timing.port]]
name = "ring_in*"
modes = ["func", "func_fresh"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_1"
load_ff = 20

[[timing.port]]
name = "ring_out*"
modes = ["func", "func_fresh"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_1"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "shift_fresh"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_1"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_cycles_per_cell"
max = 160

[[goal]]
figure = "bench_latency_cycles"
max = 520

[[goal]]
figure = "die_area_um2"
min = 6150000
max = 6160000
