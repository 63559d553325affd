# Bojnice-EQ top: implementation files

include = "signoff/bojnice_eq.limits.toml"
design = "designs/bojnice_eq.json"

# aclk is clk divided by two outside the block, edges aligned
related_clocks = [["clk", "aclk"]]

# partition views: the routed ones, or the placed abstracts by -D before routing
[vars]
lane_views = "build/flow/eq_lane/views"
train_views = "build/flow/eq_train/views"


[files]
synth = "build/flow/bojnice_eq/synth.v"
def = "build/flow/bojnice_eq/final.def"
gds = "build/flow/bojnice_eq/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "eq_lane"
lef = "$lane_views/eq_lane.lef"
gds = "build/flow/eq_lane/final.gds"
lib = { slow = "$lane_views/eq_lane_slow.lib", fast = "$lane_views/eq_lane_fast.lib", typical = "$lane_views/eq_lane_typical.lib" }

[[macro]]
name = "eq_train"
lef = "$train_views/eq_train.lef"
gds = "build/flow/eq_train/final.gds"
lib = { slow = "$train_views/eq_train_slow.lib", fast = "$train_views/eq_train_fast.lib", typical = "$train_views/eq_train_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bojnice_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bojnice_eq.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous resets, each released through its own synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[coverage.exclude]]
module = "eq_stats"
text = ["end else if (publish) begin"]
reason = "the accumulators' gated clock ticks only on publish or reset, so the branch with neither is never taken"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the register map decodes word addresses, so the byte-offset bits are not read"
