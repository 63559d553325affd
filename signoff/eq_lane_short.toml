# Written by scripts/short_files.py from signoff/eq_lane.toml and designs/eq_lane_eco.json: edit those and run it again.
# Lane partition: implementation files, short derivative

include = "signoff/eq_lane_short.limits.toml"
design = "designs/eq_lane_short.json"

[files]
synth = "build/short/flow/eq_lane/synth.v"
def = "build/short/flow/eq_lane/final.def"
gds = "build/short/flow/eq_lane/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eq_lane_short.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_lane_short.shift.sdc"]

# minimum-delay budgets of the inputs that the outside gives, in both modes
# (specification, Partition hold budgets); shift runs at 10 ns
[[timing.port]]
name = "win_*"
input_ns = [0.050, 0.600]
modes = ["func"]

[[timing.port]]
name = "win_*"
input_pct = [0.5, 40]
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
name = "upd_*"
input_ns = [0.030, 0.600]  # faster grade 0.015
modes = ["func"]

[[timing.port]]
name = "upd_*"
input_pct = [0.3, 40]  # faster grade 0.15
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

# SRAM macro checker, which binds into the design and so cannot join the main bench
[[extra_bench]]
top = "bojnice_eq_tb"
files = [
  "build/eco/rtl/eq_train_regs.sv",
  "build/eco/rtl/eq_lms_leak.sv",
  "build/eco/rtl/eq_lms_round.sv",
  "build/eco/rtl/eq_lms_field.sv",
  "build/eco/rtl/eq_train.sv",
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
