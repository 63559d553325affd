# Written by scripts/short_files.py from signoff/bojnice_eq.toml and designs/bojnice_eq_eco.json: edit those and run it again.
# Bojnice-EQ top: implementation files, short derivative

include = "signoff/bojnice_eq_short.limits.toml"
design = "designs/bojnice_eq_short.json"

# aclk is clk divided by two outside the block, edges aligned
related_clocks = [["clk", "aclk"]]

# partition views: the routed ones, or the placed abstracts by -D before routing
[vars]
lane_views = "build/short/flow/eq_lane/views"
train_views = "build/short/flow/eq_train/views"


[files]
synth = "build/short/flow/bojnice_eq/synth.v"
def = "build/short/flow/bojnice_eq/final.def"
gds = "build/short/flow/bojnice_eq/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "eq_lane"
lef = "$lane_views/eq_lane.lef"
gds = "build/short/flow/eq_lane/final.gds"
report = "build/signoff/eq_lane_short/report.json"
lib = { slow = "$lane_views/eq_lane_slow.lib", fast = "$lane_views/eq_lane_fast.lib", typical = "$lane_views/eq_lane_typical.lib" }

[[macro]]
name = "eq_train"
lef = "$train_views/eq_train.lef"
gds = "build/short/flow/eq_train/final.gds"
report = "build/signoff/eq_train_short/report.json"
lib = { slow = "$train_views/eq_train_slow.lib", fast = "$train_views/eq_train_fast.lib", typical = "$train_views/eq_train_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bojnice_eq_short.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bojnice_eq_short.shift.sdc"]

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

# supply feeds at the bump pads of the integration notes; the block below is generated
# from the final layout's M9 straps by make bump-sources
# begin bump feeds, written by scripts/bump_sources.py
[power]
sources.VDD = [["M9", 31.880, 9.100], ["M9", 31.880, 16.100], ["M9", 31.880, 23.100], ["M9", 25.480, 9.100], ["M9", 25.480, 16.100], ["M9", 25.480, 23.100], ["M9", 19.080, 9.100], ["M9", 19.080, 16.100], ["M9", 19.080, 23.100], ["M9", 31.880, 44.100], ["M9", 31.880, 51.100], ["M9", 31.880, 58.100], ["M9", 25.480, 44.100], ["M9", 25.480, 51.100], ["M9", 25.480, 58.100], ["M9", 19.080, 44.100], ["M9", 19.080, 51.100], ["M9", 19.080, 58.100], ["M9", 31.880, 79.100], ["M9", 31.880, 86.100], ["M9", 31.880, 93.100], ["M9", 25.480, 79.100], ["M9", 25.480, 86.100], ["M9", 25.480, 93.100], ["M9", 19.080, 79.100], ["M9", 19.080, 86.100], ["M9", 19.080, 93.100], ["M9", 31.880, 114.100], ["M9", 31.880, 121.100], ["M9", 31.880, 128.100], ["M9", 25.480, 114.100], ["M9", 25.480, 121.100], ["M9", 25.480, 128.100], ["M9", 19.080, 114.100], ["M9", 19.080, 121.100], ["M9", 19.080, 128.100], ["M9", 31.880, 149.100], ["M9", 31.880, 156.100], ["M9", 31.880, 163.100], ["M9", 25.480, 149.100], ["M9", 25.480, 156.100], ["M9", 25.480, 163.100], ["M9", 19.080, 149.100], ["M9", 19.080, 156.100], ["M9", 19.080, 163.100], ["M9", 70.280, 9.100], ["M9", 70.280, 16.100], ["M9", 70.280, 23.100], ["M9", 63.880, 9.100], ["M9", 63.880, 16.100], ["M9", 63.880, 23.100], ["M9", 57.480, 9.100], ["M9", 57.480, 16.100], ["M9", 57.480, 23.100], ["M9", 70.280, 44.100], ["M9", 70.280, 51.100], ["M9", 70.280, 58.100], ["M9", 63.880, 44.100], ["M9", 63.880, 51.100], ["M9", 63.880, 58.100], ["M9", 57.480, 44.100], ["M9", 57.480, 51.100], ["M9", 57.480, 58.100], ["M9", 70.280, 79.100], ["M9", 70.280, 86.100], ["M9", 70.280, 93.100], ["M9", 63.880, 79.100], ["M9", 63.880, 86.100], ["M9", 63.880, 93.100], ["M9", 57.480, 79.100], ["M9", 57.480, 86.100], ["M9", 57.480, 93.100], ["M9", 70.280, 114.100], ["M9", 70.280, 121.100], ["M9", 70.280, 128.100], ["M9", 63.880, 114.100], ["M9", 63.880, 121.100], ["M9", 63.880, 128.100], ["M9", 57.480, 114.100], ["M9", 57.480, 121.100], ["M9", 57.480, 128.100], ["M9", 70.280, 149.100], ["M9", 70.280, 156.100], ["M9", 70.280, 163.100], ["M9", 63.880, 149.100], ["M9", 63.880, 156.100], ["M9", 63.880, 163.100], ["M9", 57.480, 149.100], ["M9", 57.480, 156.100], ["M9", 57.480, 163.100], ["M9", 102.280, 9.100], ["M9", 102.280, 16.100], ["M9", 102.280, 23.100], ["M9", 95.880, 9.100], ["M9", 95.880, 16.100], ["M9", 95.880, 23.100], ["M9", 89.480, 9.100], ["M9", 89.480, 16.100], ["M9", 89.480, 23.100], ["M9", 102.280, 44.100], ["M9", 102.280, 51.100], ["M9", 102.280, 58.100], ["M9", 95.880, 44.100], ["M9", 95.880, 51.100], ["M9", 95.880, 58.100], ["M9", 89.480, 44.100], ["M9", 89.480, 51.100], ["M9", 89.480, 58.100], ["M9", 102.280, 79.100], ["M9", 102.280, 86.100], ["M9", 102.280, 93.100], ["M9", 95.880, 79.100], ["M9", 95.880, 86.100], ["M9", 95.880, 93.100], ["M9", 89.480, 79.100], ["M9", 89.480, 86.100], ["M9", 89.480, 93.100], ["M9", 102.280, 114.100], ["M9", 102.280, 121.100], ["M9", 102.280, 128.100], ["M9", 95.880, 114.100], ["M9", 95.880, 121.100], ["M9", 95.880, 128.100], ["M9", 89.480, 114.100], ["M9", 89.480, 121.100], ["M9", 89.480, 128.100], ["M9", 102.280, 149.100], ["M9", 102.280, 156.100], ["M9", 102.280, 163.100], ["M9", 95.880, 149.100], ["M9", 95.880, 156.100], ["M9", 95.880, 163.100], ["M9", 89.480, 149.100], ["M9", 89.480, 156.100], ["M9", 89.480, 163.100], ["M9", 134.280, 9.100], ["M9", 134.280, 16.100], ["M9", 134.280, 23.100], ["M9", 127.880, 9.100], ["M9", 127.880, 16.100], ["M9", 127.880, 23.100], ["M9", 134.280, 44.100], ["M9", 134.280, 51.100], ["M9", 134.280, 58.100], ["M9", 127.880, 44.100], ["M9", 127.880, 51.100], ["M9", 127.880, 58.100], ["M9", 134.280, 79.100], ["M9", 134.280, 86.100], ["M9", 134.280, 93.100], ["M9", 127.880, 79.100], ["M9", 127.880, 86.100], ["M9", 127.880, 93.100], ["M9", 134.280, 114.100], ["M9", 134.280, 121.100], ["M9", 134.280, 128.100], ["M9", 127.880, 114.100], ["M9", 127.880, 121.100], ["M9", 127.880, 128.100], ["M9", 134.280, 149.100], ["M9", 134.280, 156.100], ["M9", 134.280, 163.100], ["M9", 127.880, 149.100], ["M9", 127.880, 156.100], ["M9", 127.880, 163.100], ["M9", 172.680, 9.100], ["M9", 172.680, 16.100], ["M9", 172.680, 23.100], ["M9", 166.280, 9.100], ["M9", 166.280, 16.100], ["M9", 166.280, 23.100], ["M9", 159.880, 9.100], ["M9", 159.880, 16.100], ["M9", 159.880, 23.100], ["M9", 172.680, 44.100], ["M9", 172.680, 51.100], ["M9", 172.680, 58.100], ["M9", 166.280, 44.100], ["M9", 166.280, 51.100], ["M9", 166.280, 58.100], ["M9", 159.880, 44.100], ["M9", 159.880, 51.100], ["M9", 159.880, 58.100], ["M9", 172.680, 79.100], ["M9", 172.680, 86.100], ["M9", 172.680, 93.100], ["M9", 166.280, 79.100], ["M9", 166.280, 86.100], ["M9", 166.280, 93.100], ["M9", 159.880, 79.100], ["M9", 159.880, 86.100], ["M9", 159.880, 93.100], ["M9", 172.680, 114.100], ["M9", 172.680, 121.100], ["M9", 172.680, 128.100], ["M9", 166.280, 114.100], ["M9", 166.280, 121.100], ["M9", 166.280, 128.100], ["M9", 159.880, 114.100], ["M9", 159.880, 121.100], ["M9", 159.880, 128.100], ["M9", 172.680, 149.100], ["M9", 172.680, 156.100], ["M9", 172.680, 163.100], ["M9", 166.280, 149.100], ["M9", 166.280, 156.100], ["M9", 166.280, 163.100], ["M9", 159.880, 149.100], ["M9", 159.880, 156.100], ["M9", 159.880, 163.100], ["M9", 204.680, 9.100], ["M9", 204.680, 16.100], ["M9", 204.680, 23.100], ["M9", 198.280, 9.100], ["M9", 198.280, 16.100], ["M9", 198.280, 23.100], ["M9", 204.680, 44.100], ["M9", 204.680, 51.100], ["M9", 204.680, 58.100], ["M9", 198.280, 44.100], ["M9", 198.280, 51.100], ["M9", 198.280, 58.100], ["M9", 204.680, 79.100], ["M9", 204.680, 86.100], ["M9", 204.680, 93.100], ["M9", 198.280, 79.100], ["M9", 198.280, 86.100], ["M9", 198.280, 93.100], ["M9", 204.680, 114.100], ["M9", 204.680, 121.100], ["M9", 204.680, 128.100], ["M9", 198.280, 114.100], ["M9", 198.280, 121.100], ["M9", 198.280, 128.100], ["M9", 204.680, 149.100], ["M9", 204.680, 156.100], ["M9", 204.680, 163.100], ["M9", 198.280, 149.100], ["M9", 198.280, 156.100], ["M9", 198.280, 163.100], ["M9", 243.080, 9.100], ["M9", 243.080, 16.100], ["M9", 243.080, 23.100], ["M9", 236.680, 9.100], ["M9", 236.680, 16.100], ["M9", 236.680, 23.100], ["M9", 230.280, 9.100], ["M9", 230.280, 16.100], ["M9", 230.280, 23.100], ["M9", 243.080, 44.100], ["M9", 243.080, 51.100], ["M9", 243.080, 58.100], ["M9", 236.680, 44.100], ["M9", 236.680, 51.100], ["M9", 236.680, 58.100], ["M9", 230.280, 44.100], ["M9", 230.280, 51.100], ["M9", 230.280, 58.100], ["M9", 243.080, 79.100], ["M9", 243.080, 86.100], ["M9", 243.080, 93.100], ["M9", 236.680, 79.100], ["M9", 236.680, 86.100], ["M9", 236.680, 93.100], ["M9", 230.280, 79.100], ["M9", 230.280, 86.100], ["M9", 230.280, 93.100], ["M9", 243.080, 114.100], ["M9", 243.080, 121.100], ["M9", 243.080, 128.100], ["M9", 236.680, 114.100], ["M9", 236.680, 121.100], ["M9", 236.680, 128.100], ["M9", 230.280, 114.100], ["M9", 230.280, 121.100], ["M9", 230.280, 128.100], ["M9", 243.080, 149.100], ["M9", 243.080, 156.100], ["M9", 243.080, 163.100], ["M9", 236.680, 149.100], ["M9", 236.680, 156.100], ["M9", 236.680, 163.100], ["M9", 230.280, 149.100], ["M9", 230.280, 156.100], ["M9", 230.280, 163.100], ["M9", 275.080, 9.100], ["M9", 275.080, 16.100], ["M9", 275.080, 23.100], ["M9", 268.680, 9.100], ["M9", 268.680, 16.100], ["M9", 268.680, 23.100], ["M9", 275.080, 44.100], ["M9", 275.080, 51.100], ["M9", 275.080, 58.100], ["M9", 268.680, 44.100], ["M9", 268.680, 51.100], ["M9", 268.680, 58.100], ["M9", 275.080, 79.100], ["M9", 275.080, 86.100], ["M9", 275.080, 93.100], ["M9", 268.680, 79.100], ["M9", 268.680, 86.100], ["M9", 268.680, 93.100], ["M9", 275.080, 114.100], ["M9", 275.080, 121.100], ["M9", 275.080, 128.100], ["M9", 268.680, 114.100], ["M9", 268.680, 121.100], ["M9", 268.680, 128.100], ["M9", 275.080, 149.100], ["M9", 275.080, 156.100], ["M9", 275.080, 163.100], ["M9", 268.680, 149.100], ["M9", 268.680, 156.100], ["M9", 268.680, 163.100], ["M9", 313.480, 9.100], ["M9", 313.480, 16.100], ["M9", 313.480, 23.100], ["M9", 307.080, 9.100], ["M9", 307.080, 16.100], ["M9", 307.080, 23.100], ["M9", 300.680, 9.100], ["M9", 300.680, 16.100], ["M9", 300.680, 23.100], ["M9", 313.480, 44.100], ["M9", 313.480, 51.100], ["M9", 313.480, 58.100], ["M9", 307.080, 44.100], ["M9", 307.080, 51.100], ["M9", 307.080, 58.100], ["M9", 300.680, 44.100], ["M9", 300.680, 51.100], ["M9", 300.680, 58.100], ["M9", 313.480, 79.100], ["M9", 313.480, 86.100], ["M9", 313.480, 93.100], ["M9", 307.080, 79.100], ["M9", 307.080, 86.100], ["M9", 307.080, 93.100], ["M9", 300.680, 79.100], ["M9", 300.680, 86.100], ["M9", 300.680, 93.100], ["M9", 313.480, 114.100], ["M9", 313.480, 121.100], ["M9", 313.480, 128.100], ["M9", 307.080, 114.100], ["M9", 307.080, 121.100], ["M9", 307.080, 128.100], ["M9", 300.680, 114.100], ["M9", 300.680, 121.100], ["M9", 300.680, 128.100], ["M9", 313.480, 149.100], ["M9", 313.480, 156.100], ["M9", 313.480, 163.100], ["M9", 307.080, 149.100], ["M9", 307.080, 156.100], ["M9", 307.080, 163.100], ["M9", 300.680, 149.100], ["M9", 300.680, 156.100], ["M9", 300.680, 163.100], ["M9", 345.480, 9.100], ["M9", 345.480, 16.100], ["M9", 345.480, 23.100], ["M9", 339.080, 9.100], ["M9", 339.080, 16.100], ["M9", 339.080, 23.100], ["M9", 345.480, 44.100], ["M9", 345.480, 51.100], ["M9", 345.480, 58.100], ["M9", 339.080, 44.100], ["M9", 339.080, 51.100], ["M9", 339.080, 58.100], ["M9", 345.480, 79.100], ["M9", 345.480, 86.100], ["M9", 345.480, 93.100], ["M9", 339.080, 79.100], ["M9", 339.080, 86.100], ["M9", 339.080, 93.100], ["M9", 345.480, 114.100], ["M9", 345.480, 121.100], ["M9", 345.480, 128.100], ["M9", 339.080, 114.100], ["M9", 339.080, 121.100], ["M9", 339.080, 128.100], ["M9", 345.480, 149.100], ["M9", 345.480, 156.100], ["M9", 345.480, 163.100], ["M9", 339.080, 149.100], ["M9", 339.080, 156.100], ["M9", 339.080, 163.100]]
sources.VSS = [["M9", 15.880, 26.600], ["M9", 15.880, 33.600], ["M9", 15.880, 40.600], ["M9", 9.480, 26.600], ["M9", 9.480, 33.600], ["M9", 9.480, 40.600], ["M9", 3.080, 26.600], ["M9", 3.080, 33.600], ["M9", 3.080, 40.600], ["M9", 15.880, 61.600], ["M9", 15.880, 68.600], ["M9", 15.880, 75.600], ["M9", 9.480, 61.600], ["M9", 9.480, 68.600], ["M9", 9.480, 75.600], ["M9", 3.080, 61.600], ["M9", 3.080, 68.600], ["M9", 3.080, 75.600], ["M9", 15.880, 96.600], ["M9", 15.880, 103.600], ["M9", 15.880, 110.600], ["M9", 9.480, 96.600], ["M9", 9.480, 103.600], ["M9", 9.480, 110.600], ["M9", 3.080, 96.600], ["M9", 3.080, 103.600], ["M9", 3.080, 110.600], ["M9", 15.880, 131.600], ["M9", 15.880, 138.600], ["M9", 15.880, 145.600], ["M9", 9.480, 131.600], ["M9", 9.480, 138.600], ["M9", 9.480, 145.600], ["M9", 3.080, 131.600], ["M9", 3.080, 138.600], ["M9", 3.080, 145.600], ["M9", 15.880, 166.600], ["M9", 15.880, 173.600], ["M9", 15.880, 180.600], ["M9", 9.480, 166.600], ["M9", 9.480, 173.600], ["M9", 9.480, 180.600], ["M9", 3.080, 166.600], ["M9", 3.080, 173.600], ["M9", 3.080, 180.600], ["M9", 47.880, 26.600], ["M9", 47.880, 33.600], ["M9", 47.880, 40.600], ["M9", 41.480, 26.600], ["M9", 41.480, 33.600], ["M9", 41.480, 40.600], ["M9", 47.880, 61.600], ["M9", 47.880, 68.600], ["M9", 47.880, 75.600], ["M9", 41.480, 61.600], ["M9", 41.480, 68.600], ["M9", 41.480, 75.600], ["M9", 47.880, 96.600], ["M9", 47.880, 103.600], ["M9", 47.880, 110.600], ["M9", 41.480, 96.600], ["M9", 41.480, 103.600], ["M9", 41.480, 110.600], ["M9", 47.880, 131.600], ["M9", 47.880, 138.600], ["M9", 47.880, 145.600], ["M9", 41.480, 131.600], ["M9", 41.480, 138.600], ["M9", 41.480, 145.600], ["M9", 47.880, 166.600], ["M9", 47.880, 173.600], ["M9", 47.880, 180.600], ["M9", 41.480, 166.600], ["M9", 41.480, 173.600], ["M9", 41.480, 180.600], ["M9", 86.280, 26.600], ["M9", 86.280, 33.600], ["M9", 86.280, 40.600], ["M9", 79.880, 26.600], ["M9", 79.880, 33.600], ["M9", 79.880, 40.600], ["M9", 73.480, 26.600], ["M9", 73.480, 33.600], ["M9", 73.480, 40.600], ["M9", 86.280, 61.600], ["M9", 86.280, 68.600], ["M9", 86.280, 75.600], ["M9", 79.880, 61.600], ["M9", 79.880, 68.600], ["M9", 79.880, 75.600], ["M9", 73.480, 61.600], ["M9", 73.480, 68.600], ["M9", 73.480, 75.600], ["M9", 86.280, 96.600], ["M9", 86.280, 103.600], ["M9", 86.280, 110.600], ["M9", 79.880, 96.600], ["M9", 79.880, 103.600], ["M9", 79.880, 110.600], ["M9", 73.480, 96.600], ["M9", 73.480, 103.600], ["M9", 73.480, 110.600], ["M9", 86.280, 131.600], ["M9", 86.280, 138.600], ["M9", 86.280, 145.600], ["M9", 79.880, 131.600], ["M9", 79.880, 138.600], ["M9", 79.880, 145.600], ["M9", 73.480, 131.600], ["M9", 73.480, 138.600], ["M9", 73.480, 145.600], ["M9", 86.280, 166.600], ["M9", 86.280, 173.600], ["M9", 86.280, 180.600], ["M9", 79.880, 166.600], ["M9", 79.880, 173.600], ["M9", 79.880, 180.600], ["M9", 73.480, 166.600], ["M9", 73.480, 173.600], ["M9", 73.480, 180.600], ["M9", 118.280, 26.600], ["M9", 118.280, 33.600], ["M9", 118.280, 40.600], ["M9", 111.880, 26.600], ["M9", 111.880, 33.600], ["M9", 111.880, 40.600], ["M9", 105.480, 26.600], ["M9", 105.480, 33.600], ["M9", 105.480, 40.600], ["M9", 118.280, 61.600], ["M9", 118.280, 68.600], ["M9", 118.280, 75.600], ["M9", 111.880, 61.600], ["M9", 111.880, 68.600], ["M9", 111.880, 75.600], ["M9", 105.480, 61.600], ["M9", 105.480, 68.600], ["M9", 105.480, 75.600], ["M9", 118.280, 96.600], ["M9", 118.280, 103.600], ["M9", 118.280, 110.600], ["M9", 111.880, 96.600], ["M9", 111.880, 103.600], ["M9", 111.880, 110.600], ["M9", 105.480, 96.600], ["M9", 105.480, 103.600], ["M9", 105.480, 110.600], ["M9", 118.280, 131.600], ["M9", 118.280, 138.600], ["M9", 118.280, 145.600], ["M9", 111.880, 131.600], ["M9", 111.880, 138.600], ["M9", 111.880, 145.600], ["M9", 105.480, 131.600], ["M9", 105.480, 138.600], ["M9", 105.480, 145.600], ["M9", 118.280, 166.600], ["M9", 118.280, 173.600], ["M9", 118.280, 180.600], ["M9", 111.880, 166.600], ["M9", 111.880, 173.600], ["M9", 111.880, 180.600], ["M9", 105.480, 166.600], ["M9", 105.480, 173.600], ["M9", 105.480, 180.600], ["M9", 156.680, 26.600], ["M9", 156.680, 33.600], ["M9", 156.680, 40.600], ["M9", 150.280, 26.600], ["M9", 150.280, 33.600], ["M9", 150.280, 40.600], ["M9", 143.880, 26.600], ["M9", 143.880, 33.600], ["M9", 143.880, 40.600], ["M9", 156.680, 61.600], ["M9", 156.680, 68.600], ["M9", 156.680, 75.600], ["M9", 150.280, 61.600], ["M9", 150.280, 68.600], ["M9", 150.280, 75.600], ["M9", 143.880, 61.600], ["M9", 143.880, 68.600], ["M9", 143.880, 75.600], ["M9", 156.680, 96.600], ["M9", 156.680, 103.600], ["M9", 156.680, 110.600], ["M9", 150.280, 96.600], ["M9", 150.280, 103.600], ["M9", 150.280, 110.600], ["M9", 143.880, 96.600], ["M9", 143.880, 103.600], ["M9", 143.880, 110.600], ["M9", 156.680, 131.600], ["M9", 156.680, 138.600], ["M9", 156.680, 145.600], ["M9", 150.280, 131.600], ["M9", 150.280, 138.600], ["M9", 150.280, 145.600], ["M9", 143.880, 131.600], ["M9", 143.880, 138.600], ["M9", 143.880, 145.600], ["M9", 156.680, 166.600], ["M9", 156.680, 173.600], ["M9", 156.680, 180.600], ["M9", 150.280, 166.600], ["M9", 150.280, 173.600], ["M9", 150.280, 180.600], ["M9", 143.880, 166.600], ["M9", 143.880, 173.600], ["M9", 143.880, 180.600], ["M9", 188.680, 26.600], ["M9", 188.680, 33.600], ["M9", 188.680, 40.600], ["M9", 182.280, 26.600], ["M9", 182.280, 33.600], ["M9", 182.280, 40.600], ["M9", 175.880, 26.600], ["M9", 175.880, 33.600], ["M9", 175.880, 40.600], ["M9", 188.680, 61.600], ["M9", 188.680, 68.600], ["M9", 188.680, 75.600], ["M9", 182.280, 61.600], ["M9", 182.280, 68.600], ["M9", 182.280, 75.600], ["M9", 175.880, 61.600], ["M9", 175.880, 68.600], ["M9", 175.880, 75.600], ["M9", 188.680, 96.600], ["M9", 188.680, 103.600], ["M9", 188.680, 110.600], ["M9", 182.280, 96.600], ["M9", 182.280, 103.600], ["M9", 182.280, 110.600], ["M9", 175.880, 96.600], ["M9", 175.880, 103.600], ["M9", 175.880, 110.600], ["M9", 188.680, 131.600], ["M9", 188.680, 138.600], ["M9", 188.680, 145.600], ["M9", 182.280, 131.600], ["M9", 182.280, 138.600], ["M9", 182.280, 145.600], ["M9", 175.880, 131.600], ["M9", 175.880, 138.600], ["M9", 175.880, 145.600], ["M9", 188.680, 166.600], ["M9", 188.680, 173.600], ["M9", 188.680, 180.600], ["M9", 182.280, 166.600], ["M9", 182.280, 173.600], ["M9", 182.280, 180.600], ["M9", 175.880, 166.600], ["M9", 175.880, 173.600], ["M9", 175.880, 180.600], ["M9", 227.080, 26.600], ["M9", 227.080, 33.600], ["M9", 227.080, 40.600], ["M9", 220.680, 26.600], ["M9", 220.680, 33.600], ["M9", 220.680, 40.600], ["M9", 214.280, 26.600], ["M9", 214.280, 33.600], ["M9", 214.280, 40.600], ["M9", 227.080, 61.600], ["M9", 227.080, 68.600], ["M9", 227.080, 75.600], ["M9", 220.680, 61.600], ["M9", 220.680, 68.600], ["M9", 220.680, 75.600], ["M9", 214.280, 61.600], ["M9", 214.280, 68.600], ["M9", 214.280, 75.600], ["M9", 227.080, 96.600], ["M9", 227.080, 103.600], ["M9", 227.080, 110.600], ["M9", 220.680, 96.600], ["M9", 220.680, 103.600], ["M9", 220.680, 110.600], ["M9", 214.280, 96.600], ["M9", 214.280, 103.600], ["M9", 214.280, 110.600], ["M9", 227.080, 131.600], ["M9", 227.080, 138.600], ["M9", 227.080, 145.600], ["M9", 220.680, 131.600], ["M9", 220.680, 138.600], ["M9", 220.680, 145.600], ["M9", 214.280, 131.600], ["M9", 214.280, 138.600], ["M9", 214.280, 145.600], ["M9", 227.080, 166.600], ["M9", 227.080, 173.600], ["M9", 227.080, 180.600], ["M9", 220.680, 166.600], ["M9", 220.680, 173.600], ["M9", 220.680, 180.600], ["M9", 214.280, 166.600], ["M9", 214.280, 173.600], ["M9", 214.280, 180.600], ["M9", 259.080, 26.600], ["M9", 259.080, 33.600], ["M9", 259.080, 40.600], ["M9", 252.680, 26.600], ["M9", 252.680, 33.600], ["M9", 252.680, 40.600], ["M9", 246.280, 26.600], ["M9", 246.280, 33.600], ["M9", 246.280, 40.600], ["M9", 259.080, 61.600], ["M9", 259.080, 68.600], ["M9", 259.080, 75.600], ["M9", 252.680, 61.600], ["M9", 252.680, 68.600], ["M9", 252.680, 75.600], ["M9", 246.280, 61.600], ["M9", 246.280, 68.600], ["M9", 246.280, 75.600], ["M9", 259.080, 96.600], ["M9", 259.080, 103.600], ["M9", 259.080, 110.600], ["M9", 252.680, 96.600], ["M9", 252.680, 103.600], ["M9", 252.680, 110.600], ["M9", 246.280, 96.600], ["M9", 246.280, 103.600], ["M9", 246.280, 110.600], ["M9", 259.080, 131.600], ["M9", 259.080, 138.600], ["M9", 259.080, 145.600], ["M9", 252.680, 131.600], ["M9", 252.680, 138.600], ["M9", 252.680, 145.600], ["M9", 246.280, 131.600], ["M9", 246.280, 138.600], ["M9", 246.280, 145.600], ["M9", 259.080, 166.600], ["M9", 259.080, 173.600], ["M9", 259.080, 180.600], ["M9", 252.680, 166.600], ["M9", 252.680, 173.600], ["M9", 252.680, 180.600], ["M9", 246.280, 166.600], ["M9", 246.280, 173.600], ["M9", 246.280, 180.600], ["M9", 297.480, 26.600], ["M9", 297.480, 33.600], ["M9", 297.480, 40.600], ["M9", 291.080, 26.600], ["M9", 291.080, 33.600], ["M9", 291.080, 40.600], ["M9", 284.680, 26.600], ["M9", 284.680, 33.600], ["M9", 284.680, 40.600], ["M9", 297.480, 61.600], ["M9", 297.480, 68.600], ["M9", 297.480, 75.600], ["M9", 291.080, 61.600], ["M9", 291.080, 68.600], ["M9", 291.080, 75.600], ["M9", 284.680, 61.600], ["M9", 284.680, 68.600], ["M9", 284.680, 75.600], ["M9", 297.480, 96.600], ["M9", 297.480, 103.600], ["M9", 297.480, 110.600], ["M9", 291.080, 96.600], ["M9", 291.080, 103.600], ["M9", 291.080, 110.600], ["M9", 284.680, 96.600], ["M9", 284.680, 103.600], ["M9", 284.680, 110.600], ["M9", 297.480, 131.600], ["M9", 297.480, 138.600], ["M9", 297.480, 145.600], ["M9", 291.080, 131.600], ["M9", 291.080, 138.600], ["M9", 291.080, 145.600], ["M9", 284.680, 131.600], ["M9", 284.680, 138.600], ["M9", 284.680, 145.600], ["M9", 297.480, 166.600], ["M9", 297.480, 173.600], ["M9", 297.480, 180.600], ["M9", 291.080, 166.600], ["M9", 291.080, 173.600], ["M9", 291.080, 180.600], ["M9", 284.680, 166.600], ["M9", 284.680, 173.600], ["M9", 284.680, 180.600], ["M9", 329.480, 26.600], ["M9", 329.480, 33.600], ["M9", 329.480, 40.600], ["M9", 323.080, 26.600], ["M9", 323.080, 33.600], ["M9", 323.080, 40.600], ["M9", 316.680, 26.600], ["M9", 316.680, 33.600], ["M9", 316.680, 40.600], ["M9", 329.480, 61.600], ["M9", 329.480, 68.600], ["M9", 329.480, 75.600], ["M9", 323.080, 61.600], ["M9", 323.080, 68.600], ["M9", 323.080, 75.600], ["M9", 316.680, 61.600], ["M9", 316.680, 68.600], ["M9", 316.680, 75.600], ["M9", 329.480, 96.600], ["M9", 329.480, 103.600], ["M9", 329.480, 110.600], ["M9", 323.080, 96.600], ["M9", 323.080, 103.600], ["M9", 323.080, 110.600], ["M9", 316.680, 96.600], ["M9", 316.680, 103.600], ["M9", 316.680, 110.600], ["M9", 329.480, 131.600], ["M9", 329.480, 138.600], ["M9", 329.480, 145.600], ["M9", 323.080, 131.600], ["M9", 323.080, 138.600], ["M9", 323.080, 145.600], ["M9", 316.680, 131.600], ["M9", 316.680, 138.600], ["M9", 316.680, 145.600], ["M9", 329.480, 166.600], ["M9", 329.480, 173.600], ["M9", 329.480, 180.600], ["M9", 323.080, 166.600], ["M9", 323.080, 173.600], ["M9", 323.080, 180.600], ["M9", 316.680, 166.600], ["M9", 316.680, 173.600], ["M9", 316.680, 180.600], ["M9", 361.480, 26.600], ["M9", 361.480, 33.600], ["M9", 361.480, 40.600], ["M9", 355.080, 26.600], ["M9", 355.080, 33.600], ["M9", 355.080, 40.600], ["M9", 361.480, 61.600], ["M9", 361.480, 68.600], ["M9", 361.480, 75.600], ["M9", 355.080, 61.600], ["M9", 355.080, 68.600], ["M9", 355.080, 75.600], ["M9", 361.480, 96.600], ["M9", 361.480, 103.600], ["M9", 361.480, 110.600], ["M9", 355.080, 96.600], ["M9", 355.080, 103.600], ["M9", 355.080, 110.600], ["M9", 361.480, 131.600], ["M9", 361.480, 138.600], ["M9", 361.480, 145.600], ["M9", 355.080, 131.600], ["M9", 355.080, 138.600], ["M9", 355.080, 145.600], ["M9", 361.480, 166.600], ["M9", 361.480, 173.600], ["M9", 361.480, 180.600], ["M9", 355.080, 166.600], ["M9", 355.080, 173.600], ["M9", 355.080, 180.600]]
# end bump feeds

# SRAM macro checker, which binds into the design and so cannot join the main bench
[[extra_bench]]
top = "bojnice_eq_tb"
files = [
  "build/eco/tb/eq_model_pkg.sv",
  "build/eco/tb/bojnice_eq_tb.sv",
  "build/eco/tb/eq_macro_scan_check.sv"
]
plusargs = ["+test=reset_min +seed=1 +macro_check"]
