# Written by scripts/short_files.py from signoff/eq_train.toml and designs/eq_train_eco.json: edit those and run it again.
# Training partition: implementation files, short derivative

include = "signoff/eq_train_short.limits.toml"
design = "designs/eq_train_short.json"

[files]
synth = "build/short/flow/eq_train/synth.v"
def = "build/short/flow/eq_train/final.def"
gds = "build/short/flow/eq_train/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eq_train_short.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_train_short.shift.sdc"]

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

# SRAM macro checker, which binds into the design and so cannot join the main bench
[[extra_bench]]
top = "bojnice_eq_tb"
files = [
  "build/eco/rtl/eq_lane_position.sv",
  "build/eco/rtl/eq_slicer.sv",
  "build/eco/rtl/eq_lane.sv",
  "build/eco/rtl/eq_reset_sync.sv",
  "build/eco/rtl/eq_align.sv",
  "build/eco/rtl/eq_soft_out.sv",
  "build/eco/rtl/eq_stats.sv",
  "build/eco/rtl/eq_axi_slave.sv",
  "build/eco/rtl/eq_regs.sv",
  "build/eco/rtl/bojnice_eq.sv",
  "build/eco/tb/eq_model_pkg.sv",
  "build/eco/tb/bojnice_eq_tb.sv",
  "build/eco/tb/eq_macro_scan_check.sv"
]
plusargs = ["+test=reset_min +seed=1 +macro_check"]
