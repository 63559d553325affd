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
sources.VDD = [["M9", 20.680, 9.700], ["M9", 20.680, 16.700], ["M9", 20.680, 23.700], ["M9", 13.480, 9.700], ["M9", 13.480, 16.700], ["M9", 13.480, 23.700], ["M9", 6.280, 9.700], ["M9", 6.280, 16.700], ["M9", 6.280, 23.700], ["M9", 20.680, 44.700], ["M9", 20.680, 51.700], ["M9", 20.680, 58.700], ["M9", 13.480, 44.700], ["M9", 13.480, 51.700], ["M9", 13.480, 58.700], ["M9", 6.280, 44.700], ["M9", 6.280, 51.700], ["M9", 6.280, 58.700], ["M9", 20.680, 79.700], ["M9", 20.680, 86.700], ["M9", 20.680, 93.700], ["M9", 13.480, 79.700], ["M9", 13.480, 86.700], ["M9", 13.480, 93.700], ["M9", 6.280, 79.700], ["M9", 6.280, 86.700], ["M9", 6.280, 93.700], ["M9", 20.680, 114.700], ["M9", 20.680, 121.700], ["M9", 20.680, 128.700], ["M9", 13.480, 114.700], ["M9", 13.480, 121.700], ["M9", 13.480, 128.700], ["M9", 6.280, 114.700], ["M9", 6.280, 121.700], ["M9", 6.280, 128.700], ["M9", 20.680, 149.700], ["M9", 20.680, 156.700], ["M9", 20.680, 163.700], ["M9", 13.480, 149.700], ["M9", 13.480, 156.700], ["M9", 13.480, 163.700], ["M9", 6.280, 149.700], ["M9", 6.280, 156.700], ["M9", 6.280, 163.700], ["M9", 49.480, 9.700], ["M9", 49.480, 16.700], ["M9", 49.480, 23.700], ["M9", 42.280, 9.700], ["M9", 42.280, 16.700], ["M9", 42.280, 23.700], ["M9", 49.480, 44.700], ["M9", 49.480, 51.700], ["M9", 49.480, 58.700], ["M9", 42.280, 44.700], ["M9", 42.280, 51.700], ["M9", 42.280, 58.700], ["M9", 49.480, 79.700], ["M9", 49.480, 86.700], ["M9", 49.480, 93.700], ["M9", 42.280, 79.700], ["M9", 42.280, 86.700], ["M9", 42.280, 93.700], ["M9", 49.480, 114.700], ["M9", 49.480, 121.700], ["M9", 49.480, 128.700], ["M9", 42.280, 114.700], ["M9", 42.280, 121.700], ["M9", 42.280, 128.700], ["M9", 49.480, 149.700], ["M9", 49.480, 156.700], ["M9", 49.480, 163.700], ["M9", 42.280, 149.700], ["M9", 42.280, 156.700], ["M9", 42.280, 163.700], ["M9", 85.480, 9.700], ["M9", 85.480, 16.700], ["M9", 85.480, 23.700], ["M9", 78.280, 9.700], ["M9", 78.280, 16.700], ["M9", 78.280, 23.700], ["M9", 85.480, 44.700], ["M9", 85.480, 51.700], ["M9", 85.480, 58.700], ["M9", 78.280, 44.700], ["M9", 78.280, 51.700], ["M9", 78.280, 58.700], ["M9", 85.480, 79.700], ["M9", 85.480, 86.700], ["M9", 85.480, 93.700], ["M9", 78.280, 79.700], ["M9", 78.280, 86.700], ["M9", 78.280, 93.700], ["M9", 85.480, 114.700], ["M9", 85.480, 121.700], ["M9", 85.480, 128.700], ["M9", 78.280, 114.700], ["M9", 78.280, 121.700], ["M9", 78.280, 128.700], ["M9", 85.480, 149.700], ["M9", 85.480, 156.700], ["M9", 85.480, 163.700], ["M9", 78.280, 149.700], ["M9", 78.280, 156.700], ["M9", 78.280, 163.700], ["M9", 121.480, 9.700], ["M9", 121.480, 16.700], ["M9", 121.480, 23.700], ["M9", 114.280, 9.700], ["M9", 114.280, 16.700], ["M9", 114.280, 23.700], ["M9", 121.480, 44.700], ["M9", 121.480, 51.700], ["M9", 121.480, 58.700], ["M9", 114.280, 44.700], ["M9", 114.280, 51.700], ["M9", 114.280, 58.700], ["M9", 121.480, 79.700], ["M9", 121.480, 86.700], ["M9", 121.480, 93.700], ["M9", 114.280, 79.700], ["M9", 114.280, 86.700], ["M9", 114.280, 93.700], ["M9", 121.480, 114.700], ["M9", 121.480, 121.700], ["M9", 121.480, 128.700], ["M9", 114.280, 114.700], ["M9", 114.280, 121.700], ["M9", 114.280, 128.700], ["M9", 121.480, 149.700], ["M9", 121.480, 156.700], ["M9", 121.480, 163.700], ["M9", 114.280, 149.700], ["M9", 114.280, 156.700], ["M9", 114.280, 163.700], ["M9", 157.480, 9.700], ["M9", 157.480, 16.700], ["M9", 157.480, 23.700], ["M9", 150.280, 9.700], ["M9", 150.280, 16.700], ["M9", 150.280, 23.700], ["M9", 157.480, 44.700], ["M9", 157.480, 51.700], ["M9", 157.480, 58.700], ["M9", 150.280, 44.700], ["M9", 150.280, 51.700], ["M9", 150.280, 58.700], ["M9", 157.480, 79.700], ["M9", 157.480, 86.700], ["M9", 157.480, 93.700], ["M9", 150.280, 79.700], ["M9", 150.280, 86.700], ["M9", 150.280, 93.700], ["M9", 157.480, 114.700], ["M9", 157.480, 121.700], ["M9", 157.480, 128.700], ["M9", 150.280, 114.700], ["M9", 150.280, 121.700], ["M9", 150.280, 128.700], ["M9", 157.480, 149.700], ["M9", 157.480, 156.700], ["M9", 157.480, 163.700], ["M9", 150.280, 149.700], ["M9", 150.280, 156.700], ["M9", 150.280, 163.700], ["M9", 193.480, 9.700], ["M9", 193.480, 16.700], ["M9", 193.480, 23.700], ["M9", 186.280, 9.700], ["M9", 186.280, 16.700], ["M9", 186.280, 23.700], ["M9", 179.080, 9.700], ["M9", 179.080, 16.700], ["M9", 179.080, 23.700], ["M9", 193.480, 44.700], ["M9", 193.480, 51.700], ["M9", 193.480, 58.700], ["M9", 186.280, 44.700], ["M9", 186.280, 51.700], ["M9", 186.280, 58.700], ["M9", 179.080, 44.700], ["M9", 179.080, 51.700], ["M9", 179.080, 58.700], ["M9", 193.480, 79.700], ["M9", 193.480, 86.700], ["M9", 193.480, 93.700], ["M9", 186.280, 79.700], ["M9", 186.280, 86.700], ["M9", 186.280, 93.700], ["M9", 179.080, 79.700], ["M9", 179.080, 86.700], ["M9", 179.080, 93.700], ["M9", 193.480, 114.700], ["M9", 193.480, 121.700], ["M9", 193.480, 128.700], ["M9", 186.280, 114.700], ["M9", 186.280, 121.700], ["M9", 186.280, 128.700], ["M9", 179.080, 114.700], ["M9", 179.080, 121.700], ["M9", 179.080, 128.700], ["M9", 193.480, 149.700], ["M9", 193.480, 156.700], ["M9", 193.480, 163.700], ["M9", 186.280, 149.700], ["M9", 186.280, 156.700], ["M9", 186.280, 163.700], ["M9", 179.080, 149.700], ["M9", 179.080, 156.700], ["M9", 179.080, 163.700], ["M9", 229.480, 9.700], ["M9", 229.480, 16.700], ["M9", 229.480, 23.700], ["M9", 222.280, 9.700], ["M9", 222.280, 16.700], ["M9", 222.280, 23.700], ["M9", 215.080, 9.700], ["M9", 215.080, 16.700], ["M9", 215.080, 23.700], ["M9", 229.480, 44.700], ["M9", 229.480, 51.700], ["M9", 229.480, 58.700], ["M9", 222.280, 44.700], ["M9", 222.280, 51.700], ["M9", 222.280, 58.700], ["M9", 215.080, 44.700], ["M9", 215.080, 51.700], ["M9", 215.080, 58.700], ["M9", 229.480, 79.700], ["M9", 229.480, 86.700], ["M9", 229.480, 93.700], ["M9", 222.280, 79.700], ["M9", 222.280, 86.700], ["M9", 222.280, 93.700], ["M9", 215.080, 79.700], ["M9", 215.080, 86.700], ["M9", 215.080, 93.700], ["M9", 229.480, 114.700], ["M9", 229.480, 121.700], ["M9", 229.480, 128.700], ["M9", 222.280, 114.700], ["M9", 222.280, 121.700], ["M9", 222.280, 128.700], ["M9", 215.080, 114.700], ["M9", 215.080, 121.700], ["M9", 215.080, 128.700], ["M9", 229.480, 149.700], ["M9", 229.480, 156.700], ["M9", 229.480, 163.700], ["M9", 222.280, 149.700], ["M9", 222.280, 156.700], ["M9", 222.280, 163.700], ["M9", 215.080, 149.700], ["M9", 215.080, 156.700], ["M9", 215.080, 163.700], ["M9", 265.480, 9.700], ["M9", 265.480, 16.700], ["M9", 265.480, 23.700], ["M9", 258.280, 9.700], ["M9", 258.280, 16.700], ["M9", 258.280, 23.700], ["M9", 251.080, 9.700], ["M9", 251.080, 16.700], ["M9", 251.080, 23.700], ["M9", 265.480, 44.700], ["M9", 265.480, 51.700], ["M9", 265.480, 58.700], ["M9", 258.280, 44.700], ["M9", 258.280, 51.700], ["M9", 258.280, 58.700], ["M9", 251.080, 44.700], ["M9", 251.080, 51.700], ["M9", 251.080, 58.700], ["M9", 265.480, 79.700], ["M9", 265.480, 86.700], ["M9", 265.480, 93.700], ["M9", 258.280, 79.700], ["M9", 258.280, 86.700], ["M9", 258.280, 93.700], ["M9", 251.080, 79.700], ["M9", 251.080, 86.700], ["M9", 251.080, 93.700], ["M9", 265.480, 114.700], ["M9", 265.480, 121.700], ["M9", 265.480, 128.700], ["M9", 258.280, 114.700], ["M9", 258.280, 121.700], ["M9", 258.280, 128.700], ["M9", 251.080, 114.700], ["M9", 251.080, 121.700], ["M9", 251.080, 128.700], ["M9", 265.480, 149.700], ["M9", 265.480, 156.700], ["M9", 265.480, 163.700], ["M9", 258.280, 149.700], ["M9", 258.280, 156.700], ["M9", 258.280, 163.700], ["M9", 251.080, 149.700], ["M9", 251.080, 156.700], ["M9", 251.080, 163.700], ["M9", 294.280, 9.700], ["M9", 294.280, 16.700], ["M9", 294.280, 23.700], ["M9", 287.080, 9.700], ["M9", 287.080, 16.700], ["M9", 287.080, 23.700], ["M9", 294.280, 44.700], ["M9", 294.280, 51.700], ["M9", 294.280, 58.700], ["M9", 287.080, 44.700], ["M9", 287.080, 51.700], ["M9", 287.080, 58.700], ["M9", 294.280, 79.700], ["M9", 294.280, 86.700], ["M9", 294.280, 93.700], ["M9", 287.080, 79.700], ["M9", 287.080, 86.700], ["M9", 287.080, 93.700], ["M9", 294.280, 114.700], ["M9", 294.280, 121.700], ["M9", 294.280, 128.700], ["M9", 287.080, 114.700], ["M9", 287.080, 121.700], ["M9", 287.080, 128.700], ["M9", 294.280, 149.700], ["M9", 294.280, 156.700], ["M9", 294.280, 163.700], ["M9", 287.080, 149.700], ["M9", 287.080, 156.700], ["M9", 287.080, 163.700], ["M9", 330.280, 9.700], ["M9", 330.280, 16.700], ["M9", 330.280, 23.700], ["M9", 323.080, 9.700], ["M9", 323.080, 16.700], ["M9", 323.080, 23.700], ["M9", 330.280, 44.700], ["M9", 330.280, 51.700], ["M9", 330.280, 58.700], ["M9", 323.080, 44.700], ["M9", 323.080, 51.700], ["M9", 323.080, 58.700], ["M9", 330.280, 79.700], ["M9", 330.280, 86.700], ["M9", 330.280, 93.700], ["M9", 323.080, 79.700], ["M9", 323.080, 86.700], ["M9", 323.080, 93.700], ["M9", 330.280, 114.700], ["M9", 330.280, 121.700], ["M9", 330.280, 128.700], ["M9", 323.080, 114.700], ["M9", 323.080, 121.700], ["M9", 323.080, 128.700], ["M9", 330.280, 149.700], ["M9", 330.280, 156.700], ["M9", 330.280, 163.700], ["M9", 323.080, 149.700], ["M9", 323.080, 156.700], ["M9", 323.080, 163.700]]
sources.VSS = [["M9", 31.880, 27.200], ["M9", 31.880, 34.200], ["M9", 31.880, 41.200], ["M9", 24.680, 27.200], ["M9", 24.680, 34.200], ["M9", 24.680, 41.200], ["M9", 31.880, 62.200], ["M9", 31.880, 69.200], ["M9", 31.880, 76.200], ["M9", 24.680, 62.200], ["M9", 24.680, 69.200], ["M9", 24.680, 76.200], ["M9", 31.880, 97.200], ["M9", 31.880, 104.200], ["M9", 31.880, 111.200], ["M9", 24.680, 97.200], ["M9", 24.680, 104.200], ["M9", 24.680, 111.200], ["M9", 31.880, 132.200], ["M9", 31.880, 139.200], ["M9", 31.880, 146.200], ["M9", 24.680, 132.200], ["M9", 24.680, 139.200], ["M9", 24.680, 146.200], ["M9", 31.880, 167.200], ["M9", 31.880, 174.200], ["M9", 31.880, 181.200], ["M9", 24.680, 167.200], ["M9", 24.680, 174.200], ["M9", 24.680, 181.200], ["M9", 67.880, 27.200], ["M9", 67.880, 34.200], ["M9", 67.880, 41.200], ["M9", 60.680, 27.200], ["M9", 60.680, 34.200], ["M9", 60.680, 41.200], ["M9", 67.880, 62.200], ["M9", 67.880, 69.200], ["M9", 67.880, 76.200], ["M9", 60.680, 62.200], ["M9", 60.680, 69.200], ["M9", 60.680, 76.200], ["M9", 67.880, 97.200], ["M9", 67.880, 104.200], ["M9", 67.880, 111.200], ["M9", 60.680, 97.200], ["M9", 60.680, 104.200], ["M9", 60.680, 111.200], ["M9", 67.880, 132.200], ["M9", 67.880, 139.200], ["M9", 67.880, 146.200], ["M9", 60.680, 132.200], ["M9", 60.680, 139.200], ["M9", 60.680, 146.200], ["M9", 67.880, 167.200], ["M9", 67.880, 174.200], ["M9", 67.880, 181.200], ["M9", 60.680, 167.200], ["M9", 60.680, 174.200], ["M9", 60.680, 181.200], ["M9", 103.880, 27.200], ["M9", 103.880, 34.200], ["M9", 103.880, 41.200], ["M9", 96.680, 27.200], ["M9", 96.680, 34.200], ["M9", 96.680, 41.200], ["M9", 103.880, 62.200], ["M9", 103.880, 69.200], ["M9", 103.880, 76.200], ["M9", 96.680, 62.200], ["M9", 96.680, 69.200], ["M9", 96.680, 76.200], ["M9", 103.880, 97.200], ["M9", 103.880, 104.200], ["M9", 103.880, 111.200], ["M9", 96.680, 97.200], ["M9", 96.680, 104.200], ["M9", 96.680, 111.200], ["M9", 103.880, 132.200], ["M9", 103.880, 139.200], ["M9", 103.880, 146.200], ["M9", 96.680, 132.200], ["M9", 96.680, 139.200], ["M9", 96.680, 146.200], ["M9", 103.880, 167.200], ["M9", 103.880, 174.200], ["M9", 103.880, 181.200], ["M9", 96.680, 167.200], ["M9", 96.680, 174.200], ["M9", 96.680, 181.200], ["M9", 139.880, 27.200], ["M9", 139.880, 34.200], ["M9", 139.880, 41.200], ["M9", 132.680, 27.200], ["M9", 132.680, 34.200], ["M9", 132.680, 41.200], ["M9", 139.880, 62.200], ["M9", 139.880, 69.200], ["M9", 139.880, 76.200], ["M9", 132.680, 62.200], ["M9", 132.680, 69.200], ["M9", 132.680, 76.200], ["M9", 139.880, 97.200], ["M9", 139.880, 104.200], ["M9", 139.880, 111.200], ["M9", 132.680, 97.200], ["M9", 132.680, 104.200], ["M9", 132.680, 111.200], ["M9", 139.880, 132.200], ["M9", 139.880, 139.200], ["M9", 139.880, 146.200], ["M9", 132.680, 132.200], ["M9", 132.680, 139.200], ["M9", 132.680, 146.200], ["M9", 139.880, 167.200], ["M9", 139.880, 174.200], ["M9", 139.880, 181.200], ["M9", 132.680, 167.200], ["M9", 132.680, 174.200], ["M9", 132.680, 181.200], ["M9", 175.880, 27.200], ["M9", 175.880, 34.200], ["M9", 175.880, 41.200], ["M9", 168.680, 27.200], ["M9", 168.680, 34.200], ["M9", 168.680, 41.200], ["M9", 161.480, 27.200], ["M9", 161.480, 34.200], ["M9", 161.480, 41.200], ["M9", 175.880, 62.200], ["M9", 175.880, 69.200], ["M9", 175.880, 76.200], ["M9", 168.680, 62.200], ["M9", 168.680, 69.200], ["M9", 168.680, 76.200], ["M9", 161.480, 62.200], ["M9", 161.480, 69.200], ["M9", 161.480, 76.200], ["M9", 175.880, 97.200], ["M9", 175.880, 104.200], ["M9", 175.880, 111.200], ["M9", 168.680, 97.200], ["M9", 168.680, 104.200], ["M9", 168.680, 111.200], ["M9", 161.480, 97.200], ["M9", 161.480, 104.200], ["M9", 161.480, 111.200], ["M9", 175.880, 132.200], ["M9", 175.880, 139.200], ["M9", 175.880, 146.200], ["M9", 168.680, 132.200], ["M9", 168.680, 139.200], ["M9", 168.680, 146.200], ["M9", 161.480, 132.200], ["M9", 161.480, 139.200], ["M9", 161.480, 146.200], ["M9", 175.880, 167.200], ["M9", 175.880, 174.200], ["M9", 175.880, 181.200], ["M9", 168.680, 167.200], ["M9", 168.680, 174.200], ["M9", 168.680, 181.200], ["M9", 161.480, 167.200], ["M9", 161.480, 174.200], ["M9", 161.480, 181.200], ["M9", 211.880, 27.200], ["M9", 211.880, 34.200], ["M9", 211.880, 41.200], ["M9", 204.680, 27.200], ["M9", 204.680, 34.200], ["M9", 204.680, 41.200], ["M9", 197.480, 27.200], ["M9", 197.480, 34.200], ["M9", 197.480, 41.200], ["M9", 211.880, 62.200], ["M9", 211.880, 69.200], ["M9", 211.880, 76.200], ["M9", 204.680, 62.200], ["M9", 204.680, 69.200], ["M9", 204.680, 76.200], ["M9", 197.480, 62.200], ["M9", 197.480, 69.200], ["M9", 197.480, 76.200], ["M9", 211.880, 97.200], ["M9", 211.880, 104.200], ["M9", 211.880, 111.200], ["M9", 204.680, 97.200], ["M9", 204.680, 104.200], ["M9", 204.680, 111.200], ["M9", 197.480, 97.200], ["M9", 197.480, 104.200], ["M9", 197.480, 111.200], ["M9", 211.880, 132.200], ["M9", 211.880, 139.200], ["M9", 211.880, 146.200], ["M9", 204.680, 132.200], ["M9", 204.680, 139.200], ["M9", 204.680, 146.200], ["M9", 197.480, 132.200], ["M9", 197.480, 139.200], ["M9", 197.480, 146.200], ["M9", 211.880, 167.200], ["M9", 211.880, 174.200], ["M9", 211.880, 181.200], ["M9", 204.680, 167.200], ["M9", 204.680, 174.200], ["M9", 204.680, 181.200], ["M9", 197.480, 167.200], ["M9", 197.480, 174.200], ["M9", 197.480, 181.200], ["M9", 247.880, 27.200], ["M9", 247.880, 34.200], ["M9", 247.880, 41.200], ["M9", 240.680, 27.200], ["M9", 240.680, 34.200], ["M9", 240.680, 41.200], ["M9", 233.480, 27.200], ["M9", 233.480, 34.200], ["M9", 233.480, 41.200], ["M9", 247.880, 62.200], ["M9", 247.880, 69.200], ["M9", 247.880, 76.200], ["M9", 240.680, 62.200], ["M9", 240.680, 69.200], ["M9", 240.680, 76.200], ["M9", 233.480, 62.200], ["M9", 233.480, 69.200], ["M9", 233.480, 76.200], ["M9", 247.880, 97.200], ["M9", 247.880, 104.200], ["M9", 247.880, 111.200], ["M9", 240.680, 97.200], ["M9", 240.680, 104.200], ["M9", 240.680, 111.200], ["M9", 233.480, 97.200], ["M9", 233.480, 104.200], ["M9", 233.480, 111.200], ["M9", 247.880, 132.200], ["M9", 247.880, 139.200], ["M9", 247.880, 146.200], ["M9", 240.680, 132.200], ["M9", 240.680, 139.200], ["M9", 240.680, 146.200], ["M9", 233.480, 132.200], ["M9", 233.480, 139.200], ["M9", 233.480, 146.200], ["M9", 247.880, 167.200], ["M9", 247.880, 174.200], ["M9", 247.880, 181.200], ["M9", 240.680, 167.200], ["M9", 240.680, 174.200], ["M9", 240.680, 181.200], ["M9", 233.480, 167.200], ["M9", 233.480, 174.200], ["M9", 233.480, 181.200], ["M9", 276.680, 27.200], ["M9", 276.680, 34.200], ["M9", 276.680, 41.200], ["M9", 269.480, 27.200], ["M9", 269.480, 34.200], ["M9", 269.480, 41.200], ["M9", 276.680, 62.200], ["M9", 276.680, 69.200], ["M9", 276.680, 76.200], ["M9", 269.480, 62.200], ["M9", 269.480, 69.200], ["M9", 269.480, 76.200], ["M9", 276.680, 97.200], ["M9", 276.680, 104.200], ["M9", 276.680, 111.200], ["M9", 269.480, 97.200], ["M9", 269.480, 104.200], ["M9", 269.480, 111.200], ["M9", 276.680, 132.200], ["M9", 276.680, 139.200], ["M9", 276.680, 146.200], ["M9", 269.480, 132.200], ["M9", 269.480, 139.200], ["M9", 269.480, 146.200], ["M9", 276.680, 167.200], ["M9", 276.680, 174.200], ["M9", 276.680, 181.200], ["M9", 269.480, 167.200], ["M9", 269.480, 174.200], ["M9", 269.480, 181.200], ["M9", 312.680, 27.200], ["M9", 312.680, 34.200], ["M9", 312.680, 41.200], ["M9", 305.480, 27.200], ["M9", 305.480, 34.200], ["M9", 305.480, 41.200], ["M9", 312.680, 62.200], ["M9", 312.680, 69.200], ["M9", 312.680, 76.200], ["M9", 305.480, 62.200], ["M9", 305.480, 69.200], ["M9", 305.480, 76.200], ["M9", 312.680, 97.200], ["M9", 312.680, 104.200], ["M9", 312.680, 111.200], ["M9", 305.480, 97.200], ["M9", 305.480, 104.200], ["M9", 305.480, 111.200], ["M9", 312.680, 132.200], ["M9", 312.680, 139.200], ["M9", 312.680, 146.200], ["M9", 305.480, 132.200], ["M9", 305.480, 139.200], ["M9", 305.480, 146.200], ["M9", 312.680, 167.200], ["M9", 312.680, 174.200], ["M9", 312.680, 181.200], ["M9", 305.480, 167.200], ["M9", 305.480, 174.200], ["M9", 305.480, 181.200], ["M9", 348.680, 27.200], ["M9", 348.680, 34.200], ["M9", 348.680, 41.200], ["M9", 341.480, 27.200], ["M9", 341.480, 34.200], ["M9", 341.480, 41.200], ["M9", 348.680, 62.200], ["M9", 348.680, 69.200], ["M9", 348.680, 76.200], ["M9", 341.480, 62.200], ["M9", 341.480, 69.200], ["M9", 341.480, 76.200], ["M9", 348.680, 97.200], ["M9", 348.680, 104.200], ["M9", 348.680, 111.200], ["M9", 341.480, 97.200], ["M9", 341.480, 104.200], ["M9", 341.480, 111.200], ["M9", 348.680, 132.200], ["M9", 348.680, 139.200], ["M9", 348.680, 146.200], ["M9", 341.480, 132.200], ["M9", 341.480, 139.200], ["M9", 341.480, 146.200], ["M9", 348.680, 167.200], ["M9", 348.680, 174.200], ["M9", 348.680, 181.200], ["M9", 341.480, 167.200], ["M9", 341.480, 174.200], ["M9", 341.480, 181.200]]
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
