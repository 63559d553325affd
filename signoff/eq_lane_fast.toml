# Written by scripts/grade_files.py from signoff/eq_lane.toml: edit that file and run it again.
# Lane partition: implementation files, faster grade

include = "signoff/eq_lane_fast.limits.toml"
design = "designs/eq_lane_fast.json"

[files]
synth = "build/fast/flow/eq_lane/synth.v"
def = "build/fast/flow/eq_lane/final.def"
gds = "build/fast/flow/eq_lane/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eq_lane_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_lane_fast.shift.sdc"]

# minimum-delay budgets of the inputs that the outside gives, in both modes
# (specification, Partition hold budgets); shift runs at 10 ns
[[timing.port]]
name = "win_*"
input_ns = [0.050, 0.560]
modes = ["func"]

[[timing.port]]
name = "win_*"
input_pct = [0.5, 40]
modes = ["shift"]

[[timing.port]]
name = "rst_n"
input_ns = [0.050, 0.560]
modes = ["func"]

[[timing.port]]
name = "rst_n"
input_pct = [0.5, 40]
modes = ["shift"]

[[timing.port]]
name = "upd_*"
input_ns = [0.015, 0.560]
modes = ["func"]

[[timing.port]]
name = "upd_*"
input_pct = [0.15, 40]
modes = ["shift"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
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
  "rtl/eq_train_regs.sv",
  "rtl/eq_lms_leak.sv",
  "rtl/eq_lms_round.sv",
  "rtl/eq_lms_field.sv",
  "rtl/eq_train.sv",
  "rtl/eq_reset_sync.sv",
  "rtl/eq_align.sv",
  "rtl/eq_soft_out.sv",
  "rtl/eq_stats.sv",
  "rtl/eq_axi_slave.sv",
  "rtl/eq_regs.sv",
  "rtl/bojnice_eq.sv",
  "tb/eq_model_pkg.sv",
  "tb/bojnice_eq_tb.sv",
  "tb/eq_macro_scan_check.sv"
]
plusargs = ["+test=reset_min +seed=1 +macro_check"]
