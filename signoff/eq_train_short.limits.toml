# Training partition, short derivative: planned size and the specification's limits

kind = "block"
kit = "asap7"
# twice the planned cell count
cells = 40000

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

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# static IR drop, this level's share of 3% per rail
[limits]
ir_drop_pct = 1.0

# signal routing layers
[routing]
top_layer = "M6"


# outline: no more area than the released u_train's 43.632 x 267.840 um, reshaped for the short slice
[[goal]]
figure = "die_area_um2"
max = 11687
