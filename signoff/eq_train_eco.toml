# Training partition revision 2: the error limit ECO

include = "signoff/eq_train.limits.toml"
design = "designs/eq_train_eco.json"

[files]
synth = "build/flow/eq_train_eco/synth.v"
def = "build/flow/eq_train_eco/final.def"
gds = "build/flow/eq_train_eco/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eq_train.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_train.shift.sdc"]

# the update word and the register answer hold past the reference register in the faster grade
[[timing.port]]
name = "upd*"
output_ns = [0.0, 0.600]  # faster grade -0.005
modes = ["func"]

[[timing.port]]
name = "cfg_ack"
output_ns = [0.0, 0.600]  # faster grade -0.025
modes = ["func"]

[[timing.port]]
name = "cfg_err"
output_ns = [0.0, 0.600]  # faster grade -0.025
modes = ["func"]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 0.600]  # faster grade -0.025
modes = ["func"]

[[timing.port]]
name = "tables_ready"
output_ns = [0.0, 0.600]  # faster grade -0.025
modes = ["func"]

# minimum-delay budgets of the inputs that the outside gives, in both modes
# (specification, Partition hold budgets); shift runs at 10 ns
[[timing.port]]
name = "samp*"
input_ns = [0.035, 0.600]  # faster grade 0.045
modes = ["func"]

[[timing.port]]
name = "samp*"
input_pct = [0.35, 40]  # faster grade 0.45
modes = ["shift"]

[[timing.port]]
name = "cfg_*"
input_ns = [0.040, 0.600]
modes = ["func"]

[[timing.port]]
name = "cfg_*"
input_pct = [0.4, 40]
modes = ["shift"]

[[timing.port]]
name = "rst_n"
input_ns = [0.050, 0.600]
modes = ["func"]

[[timing.port]]
name = "rst_n"
input_pct = [0.5, 40]
modes = ["shift"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["func"]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register window decodes word addresses, so the byte-offset bits are not read"

# the ECO rewires spare cells of revision 1's routed layout, a change of its metal masks alone
[frozen]
start = "build/flow/eq_train/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "every cell, fill cell, pin and clock sink of revision 1 stays; the limit register and its gates are spare cells that stood on clock leaves, chains and tie nets in revision 1"

# the requirements allow at most 300 cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
