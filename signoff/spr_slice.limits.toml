kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"



[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.278]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 18.518
uncertainty_ns = [0.05, 0.556]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 37.036
uncertainty_ns = [0.05, 1.111]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 7.4]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "line_start"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "frame_start"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 14.8]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

[[goal]]
figure = "bench_line_cycles"
max = 1100

[[goal]]
figure = "bench_first_beat_cycles"
max = 24

# Requirements 6 and 8: the bound holds on every line, a div_sync stretch
# included, so the worst first beat over every bench run that prints it
[[goal]]
figure = "bench_max_first_beat_cycles"
max = 24

# Outline fixed at RTL freeze: 53% starting utilization, 5:1 strip (die 5352.745 x 1086.55 um)
[[goal]]
figure = "die_area_um2"
min = 5815000
max = 5817000
