# Engine top level: banks, feeders, neighbor network, control and four tiles
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

# The functional clocks, and the launch and capture pulses of an at-speed
# pattern, which the chip gives at the functional rates
[[timing.clock]]
name = "clk"
modes = ["func", "atspeed"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "atspeed"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# Scan shift and the capture cycle run on the tester's clock, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "host_*"
modes = ["func", "atspeed"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func", "atspeed"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "stat_*"
modes = ["func", "atspeed"]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"

[[goal]]
figure = "bench_sweep_cycles"
max = 1152

# Outline fixed at RTL freeze: 2,344.00 x 2,547.72 um
[[goal]]
figure = "die_area_um2"
max = 5972000
