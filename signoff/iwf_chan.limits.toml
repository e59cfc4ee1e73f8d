# Channel partition, hardened once and placed four times in iwf
kind = "block"
kit = "asap7"

# ceiling, twice the estimate of 70,000 instances at SERVICES = 32
cells = 140000

[limits]
# partition share of the 3% static drop, the top holds the other 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "line_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift drives every clock port at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# outline fixed at RTL freeze: 178.2 x 135.0 um
[[goal]]
figure = "die_area_um2"
max = 24060
