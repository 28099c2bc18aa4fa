kind = "block"
kit = "ihp-sg13g2"
cells = 120000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.142

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "det_*"
modes = ["func"]
output_ns = [0.0, 3.8]
load_ff = 30

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"

[[goal]]
figure = "bench_line_cycles"
max = 544

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "die_area_um2"
max = 5571000

[[goal]]
figure = "power_mw"
max = 269
