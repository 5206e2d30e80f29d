# Update tile, hardened and placed four times
kind = "block"
kit = "ihp-sg13g2"
cells = 33000

# The functional clock, and the launch and capture pulses of an at-speed
# pattern, which the chip gives at the functional rate
[[timing.clock]]
name = "clk"
modes = ["func", "atspeed"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.26]

# Scan shift and the capture cycle run on the tester's clock, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"

# Outline fixed at RTL freeze: 477.60 x 1,247.40 um, sized for 58% utilization
[[goal]]
figure = "die_area_um2"
max = 595800
