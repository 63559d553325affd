# Bojnice-EQ top, short derivative: planned size of its own logic and the specification's limits

kind = "block"
kit = "asap7"
# twice the planned cell count
cells = 22000

[timing]

# setup 28 ps, hold 8 ps, every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# main clock, 1.0554 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9475

# AXI clock, 527.7 MHz, divided from clk
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.895

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# every port: driving cell and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# code input, north edge
[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 0.426]

# overlap link, west in and east out
[[timing.port]]
name = "ovl_*"
modes = ["func"]
input_ns = [0.0, 0.616]
output_ns = [0.0, 0.616]

# soft output, south edge
[[timing.port]]
name = "soft_*"
modes = ["func"]
output_ns = [0.0, 0.379]

# AXI4-Lite, south edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.853]
output_ns = [0.0, 0.853]

# scan ports, and every port in shift mode
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]

# static IR drop, this level's share of 3% per rail
[limits]
ir_drop_pct = 2.0

# signal routing layers
[routing]
top_layer = "M7"

# throughput and latency from the sustained bench run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 8

# outline: a slot in a slice row at most 200 um high, 0.6% more area than
# the released 251.856 x 295.920 um
[[goal]]
figure = "die_height_um"
max = 200.0

[[goal]]
figure = "die_width_um"
max = 375.0
