# Top level, with four iwf_chan partitions and 24 SRAM macros
kind = "block"
kit = "asap7"

# ceiling, twice the estimate of 30,000 own instances
cells = 60000

[limits]
# top share of the 3% static drop, each partition holds the other 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "line*_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "xc_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 6.400
uncertainty_ns = [0.008, 0.192]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.000
uncertainty_ns = [0.008, 0.240]

# scan shift drives every clock port at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# line inputs
[[timing.port]]
name = "line*_data*"
modes = ["func"]
input_ns = [0.0, 0.470]

# OSU output to the ODU mapper
[[timing.port]]
name = "osu_*"
modes = ["func"]
output_ns = [0.0, 0.340]

# pass-through bus
[[timing.port]]
name = "xc_in_*"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "xc_out_*"
modes = ["func"]
output_ns = [0.0, 0.360]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained line rate on all four lines
[[goal]]
figure = "bench_throughput_permille"
min = 1000

# outline fixed at RTL freeze: 752.814 x 247.86 um
[[goal]]
figure = "die_area_um2"
max = 186600
