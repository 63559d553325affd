# Bojnice-EQ

Bojnice-EQ is one slice of a lookup-table equalizer for a dual-polarization 16QAM receiver, built
in ASAP7 at 1.0554 GHz. In every cycle it takes eight symbols as 3-bit I and Q codes, reads each
code pair's contribution from SRAM tables, sums and slices the results and sends out 8-bit soft
values, and a faster grade runs it at 1.1082 GHz. Four lane partitions hold 64 replica tables, and a training partition adapts eight master
tables by leaky decision-directed LMS and broadcasts every new entry to the replicas. The design
has 72 `fakeregfile_64x64` SRAMs.

![The top level with its four lanes and the training partition](doc/img/bojnice_eq.png)

**Release 1.5 (commit `eae9f03`)** mends the short derivative's top and changes nothing else: the
nominal and faster tops are laid out from the same settings as in release 1.4, their ECO-stage
DEFs are byte-identical to 1.4's, and their sign-off figures equal 1.4's. On the derivative's top, the layout flow now keeps the clock tree where
the tree stage leaves it, aligns the partitions' registers at FF with delay cells, and holds every
partition port to 580 ps of its 600 ps budget in its repairs (flow guide, section Clock tree and
routing of the top). There the partition budgets now hold (worst 489.6 ps, where u_train's
`cfg_ack` took 714.1 ps in release 1.4), flat hold at FF passes at +2.6 ps (-2.8 ps in 1.4), and
the crossings on the update word into the lanes come to 29.1 to 39.4 ps against 30 ps (9.8 to
22.9 ps in 1.4). Two of those promises and eq_train's update outputs (-3.2 ps against 0) stay
open with the lane channels (see Open items).

**Release 1.4 (commit `de1ff5a`)** adds the AXI reset mend and the short derivative to release
1.3. While `aresetn` is low, the AXI slave now holds `axi_bvalid` and `axi_rvalid` low at every
`aclk` edge, as the AXI standard asks of a slave during reset. This changes the top's netlist, so
the top of every grade, revision and outline was laid out again. The lanes and eq_train are
built from the inputs that gave release 1.3's layouts and gave release 1.3's sign-off figures
exactly; their files were not compared with 1.3's, which this machine no longer holds. The short
derivative is the slice in a slot 375 um wide and 200 um high, built by `make signoff
OUTLINE=short` at the nominal grade with revision 2's function at full layers and one revision
(specification, section Short derivative; run record `runs/short_derivative.rst`); its levels
are `eq_lane_short`, `eq_train_short` and `bojnice_eq_short`.

Commit `eae9f03` was built by `make signoff`, `make signoff GRADE=fast` and `make signoff
OUTLINE=short` side by side, each with an empty `HOME` in the clone of a run of release 1.4,
whose layouts it took over where their inputs had the same content, since make redoes a stage
only when its inputs' content changes; the three tops were laid out again (runs `release_26`,
`release_26_fast` and `release_26_short`; `runs/whole_signoff.rst`, section Release 1.5). In both
released grades every level of both revisions gave SIGNOFF PASS, every own check passed, both
hand-off views were written and agreed with sign-off, and each run ended "PASS signoff: every
level signed off and every check passed" (1 hour 38 minutes each). The derivative's run ended "OPEN signoff:
every level signed off, and the checks above are open": its three levels gave SIGNOFF PASS, and
three of its own checks stay open as listed in `tb/pending` (see Open items). Later commits
change only records, documents, the derivative's picture and the reasons of the pending rows, and
take out the row of the derivative's flat timing, which passed in its run; no build or check of
the release reads them, and `make signoff` reads `tb/pending` only to call a failed step open.

Release 1.4 differs from 1.3 in these points:

- The AXI slave holds `axi_bvalid` and `axi_rvalid` low at every `aclk` edge while `aresetn` is
  low, as the AXI standard asks of a slave during reset: `aresetn` masks both in front of the
  ports (Bojnice-EQ interface, section Resets). This changes the top's netlist, so the top of
  every grade, revision and outline is laid out again; the lanes and eq_train are unchanged. The path from
  `aresetn` to the two outputs is timed with the port budgets like any other port path, and
  `make reset-valids` reports it by name at SS and FF (`make reset-valids-test` sees it fail on a
  raised budget).
- The top reads its pins from the lists in `flow/pins` at every outline, where the nominal grade
  let the placer choose within each interface's stretch, and on the global routes it buffers a
  net that breaks a slew or capacitance limit halfway, where it ran repair_design over the whole
  top; the faster top leaves setup misses down to -70 ps and hold down to -10 ps on the global
  routes to the ECO stage, as the derivative does (flow guide, section Routing).
- `OUTLINE=short` builds the short derivative under `build/short` with per-outline settings in
  each level's layout settings, its own pin lists (`flow/pins/*_short.tsv`), sign-off files written
  by `scripts/short_files.py` and its own hand-off tables in the integration notes.
- `make crossings-test` shows the crossings check failing on a raised minimum-delay budget and on
  a weakened promise, each FAIL line naming the pin and its class, and runs in every sign-off.
- `make check-pins` also holds `ovl_in` and `ovl_out` at one height at the top.
- The ECO stage can take delay cells off setup misses where hold has room; only where a level's
  settings ask for it (the derivative's top).
- `scripts/install.sh` installs python3-tk where python3 lacks tkinter, which the channel,
  floorplan and spare checks use.
- The run record of hold repair gives the cause of the faster lane's 499 inside delay cells.
- Documents: the interface's request rule 2, resweep during a sweep, strobes outside the map,
  statistics writes, the leak's truncation and the resets table; the specification's rule on
  discarded samples; every timing figure of a path through an SRAM is marked as an estimate.

Release 1.3 (commit `7eea27b`) took back the hold repair that the partitions' budgets and
eq_train's scan order caused, at both grades and both revisions, and changed nothing at the
slice's own pins. Commit
`7eea27b` was built by one `make signoff` and one `make signoff GRADE=fast`, each from a clean
clone with an empty `HOME`, side by side (runs `release_11` and `release_11_fast`,
`runs/whole_signoff.rst`, section Release 1.3): every level of both revisions of both grades gave
SIGNOFF PASS, every own check passed, both grades' hand-off views were written and agreed with
sign-off, and each run ended "PASS signoff: every level signed off and every check passed", in
2 hours 17 and 2 hours 16 minutes. The
comparison with 1.2 is in `runs/hold_repair.rst`.

Release 1.3 differs from 1.2.1 in these points:

- Every partition input fed by another partition or by the top's registers takes the minimum delay
  that the outside gives, less a margin, where every port had 0 (specification, section Partition
  hold budgets; integration notes, section Partition minimum-delay budgets). The chip's own pins
  keep 0. `make budgets` now also runs `make crossings`, which times every partition pin flat and
  fails where the outside or the driving partition's promise gives less than the pin's budget.
- eq_train's scan chains are stitched again along the clock tree in both grades, with the same
  chain lengths, clocks and scan pins, so the hand-off's scan tables keep every figure and only
  the order of the flops changes (specification, section Partition hold budgets, Scan order).
- eq_train and the top repair hold only at the ends that miss the margin, the top repairs hold on
  its global routes to 0 ps, and the ECO stage gives setup back from delay cells that hold no
  longer needs; the faster eq_train repairs hold after routing to 10 ps like the other levels
  (design review, row F4). See the flow guide, sections Clock tree, Routing and Timing ECO.
- The lane's routing moves cells with M2 bars off the M2 gcell edges that they and the global
  routes fill, so the faster lane's channel check passes and the nominal one stays under 90%
  (the run record of the lane's macro channels, section Release 1.3).
- `make hold-buffers` reports the delay cells of each level by class.
- In the faster grade, revision 2 takes the limit register's reset from a buffered copy of the
  reset register's output, so that its six new loads stay off the register window's read path,
  and the ECO stops on a setup miss (flow guide, section Revision 2 ECO of eq_train).
- Outlines, pins, pin order, the partition arrangement and the spare plan stay as in release 1.2
  (`make check-pins`, the locked die areas), and so do the hand-off constraints' budgets at the
  slice's own pins.

Releases 1.3 (`7eea27b`), 1.2.1 (`5d7e036`), 1.2 (`0afe55a`), 1.1 (`b5269fa`) and 1.0
(`e61904a`) remain at their commits. A first candidate of 1.3, `6eca0ed` (runs `release_10` and `release_10_fast`),
failed the faster top's revision 2 slack by 0.57 ps and the `crossings` step on two unread pins;
both are fixed in `7eea27b`.
Release 1.2.1 is release 1.2 with the faster grade's hand-off views delivered (runs `release_8`
and `release_8_fast`, `runs/whole_signoff.rst`, section Release 1.2.1): its clock arrival check
compares the measured mean arrival with sign-off's mean, where 1.2 compared it with sign-off's
reference register, and its agreement check times both sides in OpenROAD on sign-off's layout
database (`tools/README.rst`). Release 1.2's runs were `release_7` on `ec87ca1` and
`release_7_fast` on `0afe55a`.

Release 1.2 differs from 1.1 in these points:

- The faster grade: the same RTL, revisions, outlines, pins and pin order, partition arrangement
  and spare plan, built by the same flow with per-grade settings (the specification and the
  flow guide, sections Faster grade; the run record of the faster grade in `runs/`). Its
  register trees are SLVT, the top clocks its overlap input registers about 25 ps early, and
  eq_train keeps slack in hand for the paths that revision 2 extends.
- Every level's pins stand at the places of release 1.1 in both grades, and `make check-pins`
  compares each final layout with the lists in `flow/pins`.
- The hand-off constraints' output delays now take the reference register's early arrival for
  setup and its late one for hold. Release 1.1's took the other way round and read outputs up
  to 56 ps better than sign-off, which `make handoff-agreement` found when it first ran. That
  check now times every level, revision and grade under both sets of constraints.
- `make LEVEL=bojnice_eq` builds the top from the partitions' routed views by default, and the
  top's clock-tree stage refuses the placed abstracts with a message in place of stopping.
- The layout stops when the router leaves a violation, and `make signoff` prints the worst paths
  of every run and the hold buffers of every level.

The release holds two revisions. Revision 1 is the design frozen at RTL freeze (commit
`36f5659`, see the specification, section RTL freeze) with the AXI reset mend of release 1.4
(`0b6abbf`); one assertion, which synthesis does not read, also changed after the freeze, as the
table of RTL changes in `runs/` says. Revision 2 is its
functional ECO: eq_train discards a sample whose error is over a programmable limit (register
`ERR_LIMIT`, see the interface specification, section Revision 2), made of spare cells on
revision 1's routed eq_train database, with the RTL and bench changes as patches in `eco/`.
`make signoff` builds both revisions at every level, runs a release sign-off of each, the
project's own checks and the hand-off views.

The tool-specific parts of the flow are in `tools/` (see `tools/README.rst`).

## Targets and results

### Nominal grade, 1.0554 GHz

Every figure is from run `release_24` (`runs/whole_signoff.rst`, section Release 1.4; table of
runs `runs/runs.csv`), which `release_26` repeated on release 1.5's byte-identical layouts, on
the extracted final layout of its level, but for flat timing, port skew, budgets, crossings, the AXI valids in reset, delay cells and the SLVT share, which the
project's own scripts take from that run. A figure that is the same in both revisions is given
once. The lanes and eq_train give release 1.3's figures; where a
figure of the top or of the whole slice changed, release 1.3's (run `release_11`) stands after
the arrow. `runs/hold_repair.rst` sets each level of 1.3 against 1.2.

A figure marked * is an estimate: its paths include SRAM reads or writes, which are timed with
the SRAM's only view, a typical one, taken 10% slower at SS and 10% faster at FF. The top's own
figures time the partitions by their timing models, whose pins are registered, and the worst
path of every crossing class runs from register to register, so neither passes an SRAM.

| Target | Required | Revision 1 | Revision 2 |
|---|---|---|---|
| Setup at SS, main clock 0.9475 ns | WNS >= 0, TNS 0 | lane +36.1 ps*, eq_train +50.6 ps*, top +16.7 ps <- +14.3; flat +29.8 ps* <- +28.1 | eq_train +49.9 ps*, top +16.7 ps; flat +29.8 ps* |
| Hold at FF | WNS >= 0 | lane +9.7 ps*, eq_train +6.8 ps*, top +4.0 ps <- +6.9; flat +0.1 ps* <- +3.2 | eq_train +6.8 ps*, top +4.0 ps; flat +0.3 ps* |
| Setup at FF, hold at SS | WNS >= 0 | lane +151.1 / +19.7 ps*, eq_train +168.5 / +13.5 ps*, top +162.6 / +26.3 ps <- +167.6 / +27.9 | eq_train +168.7 / +12.5 ps* |
| Hold at every partition crossing, flat | at least each pin's minimum-delay budget at FF and SS | every class at or above its budget in both modes at FF and SS; worst hold slack at FF: update word +22.4 ps, update enables +29.8, samples +27.2, sample errors +25.9, register bus +30.7, windows +88.3, errors to the top +67.9, soft values +71.6 ps | every class at or above its budget; update word +22.7 ps, update enables +30.7, samples +25.8, sample errors +24.9, register bus +31.3 ps, the rest as revision 1 |
| AXI valids while `aresetn` is low | 0 at every `aclk` edge: `aresetn` (40% of the period outside) to `axi_bvalid` and `axi_rvalid` (0.853 ns outside) | setup at SS +30.7 ps, hold at FF +11.9 ps (`make reset-valids`); the bench checks the valids at every edge | the same top |
| Delay cells of hold repair (inputs / outputs / scan hops / inside) | each partition at most half of 1.2's; eq_train at most 100 on scan hops | lane 574 (383 / 0 / 69 / 122), eq_train 547 (412 / 0 / 15 / 120), top 886 (601 / 3 / 160 / 122) <- 796 | eq_train 547, as revision 1 (no cell added) |
| Scan shift at 100 MHz, setup at SS | WNS >= 0 | lane +5.69 ns*, eq_train +5.71 ns*, top +1.82 ns <- +5.31; flat +1,746.7 ps* <- +5,276.2 (in shift `aresetn` and the AXI outputs take 40% of the period each, and the new path from one to the other sets the worst slack) | eq_train +5.71 ns* |
| Throughput, latency | 8 symbols a cycle, at most 8 cycles | 8.000, 8 | 8.000, 8 |
| Master read to write | at most 4 cycles | 3 edges, held by an assertion | 3 edges |
| SLVT share | at most 35% | lane 11.1%, eq_train 8.1%, top 4.7% <- 6.5% | the same cells as revision 1 |
| Utilization | lane 46%, eq_train 50%, within 1 point | lane 45.8%, eq_train 49.6% | eq_train 49.6% |
| Cell area (no SRAMs) | reported | lane 1,220.2 um2, eq_train 3,525.2, top own 2,026.5 <- 2,023.9 | the same cells |
| Spare cells | a planned mix on a grid; revision 2 uses at most half of eq_train's | lane 192, eq_train 560, top 300, none used | eq_train 256 of 560 used (45.7%) |
| Die | outline at RTL freeze | lane 11,477 um2, eq_train 11,686 um2, top 74,529 um2 | the same |
| Channels between partitions | at most 12 um | 10.08 to 10.10 um and 8.62 um | the same layout |
| Lane macro channels, global-route usage | under 90% on every layer | worst edge M2 85.7%, M3 83.3%, M4 77.8%, M5 83.3%, M6 66.7% | the same layout |
| Partition budgets at the top | 600 ps outside each partition | worst 584.5 ps (u_lane1 output) <- 549.0; u_train in 275.3 / out 476.6 ps | u_train in 274.8 / out 477.0 ps; the lanes as revision 1 |
| Static IR drop, VDD / VSS | 1.0% a partition, 2.0% at the top | lane 0.68 / 0.50%, eq_train 0.38 / 0.40%, top 1.34 / 1.46% at the bumps | eq_train 0.38 / 0.40%, top 1.34 / 1.46% |
| SRAM power in the IR analysis | at least 3 mW each | 3.221 mW and more | the same SRAMs |
| Port-register skew | 5% of the period | lane 6.2 ps, eq_train 10.1 ps, top 22.0 ps <- 18.9 | eq_train 9.9 ps (sign-off's figure) |
| DRC, LVS, router violations | none | 0, pass, 0 at every level | 0, pass, 0 at every level |
| ECO size, frozen | metal only, at most half of the spares | | eq_train: 256 of 560 spares; 0 cells added, moved, removed or resized; 1,478 nets rerouted; frozen base_layers, pins, pin_order, outline and clock_tree with 0 changes and no exception; eco-lec EQUIVALENT |
| Power (leakage / logic / total) | reported | lane 2.07 / 6.50 / 58.55 mW, eq_train 1.07 / 5.38 / 31.19 mW; the slice 277.7 mW <- 277.5 | eq_train 1.07 / 5.76 / 31.58 mW; the slice 278.1 mW |
| Wire length | reported | lane 130,245 um, eq_train 286,177, top 295,028 <- 294,441 | eq_train 297,582 um |
| Cells as placed | about 115,000 | lanes 4 x 8,489, eq_train 23,198, top own 14,335 <- 13,985: 71,489 | the same cells |
| Scan chains | at most 1,000 flops | 26 chains shift clean; eq_train's along its clock tree | the same chains |
| Coverage, mutants (all / control) | 90%; 26 of 30 and 14 of 20 | 100%; top 96.7 / 90%, lane 96.7 / 90%, eq_train 90 / 95% | 100%; eq_train 93.3 / 95% |
| Logic | equal to the RTL | sign-off equiv and rtl pass; equivalence proof of the top passes (EQUIVALENT) | ECO netlist proved equal to the patched RTL (`make eco-lec`, EQUIVALENT) |

### Faster grade, 1.1082 GHz

Every figure is from run `release_24_fast` (`make signoff GRADE=fast`; `release_26_fast` gave the
same on release 1.5), on the same terms as the
table above, with the same marking of estimates; release 1.3's figure (run `release_11_fast`)
stands after the arrow where the top or the slice changed. The run record of the faster grade in
`runs/` sets each level of 1.2 against the nominal grade and names the means that closed each
class of path.

| Target | Required | Revision 1 | Revision 2 |
|---|---|---|---|
| Setup at SS, main clock 0.9024 ns | WNS >= 0, TNS 0 | lane +33.4 ps*, eq_train +22.4 ps*, top +13.7 ps <- +27.7; flat +22.0 ps* | eq_train +22.1 ps*, top +13.7 ps; flat +21.8 ps* |
| Hold at FF | WNS >= 0 | lane +10.9 ps*, eq_train +8.9 ps*, top +8.7 ps <- +6.9; flat +5.8 ps* <- +3.3 | eq_train +9.6 ps*, top +8.7 ps; flat +5.8 ps* |
| Setup at FF, hold at SS | WNS >= 0 | lane +141.3 / +30.3 ps*, eq_train +170.5 / +16.4 ps*, top +132.5 / +31.1 ps <- +141.1 / +32.3 | eq_train +164.2 / +14.8 ps* |
| Hold at every partition crossing, flat | at least each pin's minimum-delay budget at FF and SS | every class at or above its budget in both modes at FF and SS; worst hold slack at FF: update word +23.2 ps, update enables +33.0, samples +41.9, sample errors +41.3, register bus +37.0, windows +114.9, errors to the top +82.8, soft values +93.9 ps | every class at or above its budget; update word +23.4 ps, update enables +33.7, samples +41.1, sample errors +40.4, register bus +37.4 ps, the rest as revision 1 |
| AXI valids while `aresetn` is low | as the nominal grade, at the faster grade's periods | setup at SS +27.7 ps, hold at FF +8.6 ps (`make reset-valids`) | the same top |
| Delay cells of hold repair (inputs / outputs / scan hops / inside) | each partition at most half of 1.2's; eq_train at most 100 on scan hops | lane 1,124 (530 / 0 / 95 / 499), eq_train 144 (1 / 0 / 12 / 131), top 800 (496 / 2 / 203 / 99) <- 746 | eq_train 144, as revision 1 (no cell added) |
| Hold margin after routing | 10 ps at every level (design review, row F4) | lane, eq_train and top repaired to 10 ps | |
| Scan shift at 100 MHz, setup at SS | WNS >= 0 | lane +5.69 ns*, eq_train +5.72 ns*, top +1.85 ns <- +5.49; flat +1,797.8 ps* <- +5,482.7 (the path from `aresetn` to the AXI outputs, as in the nominal grade) | eq_train +5.72 ns* |
| SLVT share | at most 35% | lane 7.7%, eq_train 8.1%, top 19.1% <- 16.5% | the same cells as revision 1 |
| Utilization | lane 46%, eq_train 50%, within 1 point | lane 46.0%, eq_train 49.7% | eq_train 49.7% |
| Cell area (no SRAMs) | reported | lane 1,236.7 um2, eq_train 3,532.4, top own 2,150.6 <- 2,060.5 | the same cells |
| Outlines, pins, pin order | the nominal grade's | equal (locked die areas; `make check-pins` on every level) | the same |
| Channels between partitions | at most 12 um | 10.08 to 10.10 um and 8.62 um | the same layout |
| Lane macro channels, global-route usage | under 90% on every layer | worst edge M2 62.5%, M3 81.8%, M4 75.0%, M5 75.0%, M6 77.8% | the same layout |
| Partition budgets at the top | 560 ps outside each partition | worst 530.8 ps (u_lane2 input) <- 545.2; u_train in 258.0 / out 441.3 ps | u_train in 256.0 / out 443.3 ps; the lanes as revision 1 |
| Static IR drop, VDD / VSS | 1.0% a partition, 2.0% at the top | lane 0.67 / 0.52%, eq_train 0.50 / 0.53%, top 1.41 / 1.54% at the bumps <- 1.41 / 1.53% | eq_train 0.50 / 0.53%, top 1.41 / 1.54% |
| Port-register skew | 5% of the period, 45.1 ps | lane 4.3 ps, eq_train 4.4 ps, top 28.1 ps <- 21.7 (the overlap registers, clocked early on purpose) | eq_train 4.5 ps (sign-off's figure) |
| DRC, LVS, router violations | none | 0, pass, 0 at every level | 0, pass, 0 at every level |
| ECO size, frozen | metal only, at most half of the spares | | eq_train: 256 of 560 spares; 0 cells added, moved, removed or resized; 1,496 nets rerouted (limit register's reset from a buffered copy); frozen base_layers, pins, pin_order, outline and clock_tree with 0 changes and no exception; eco-lec EQUIVALENT |
| Power (leakage / logic / total) | reported | lane 2.08 / 6.82 / 61.45 mW, eq_train 1.08 / 5.76 / 32.84 mW; the slice 293.0 mW <- 292.3 | eq_train 1.08 / 6.17 / 33.25 mW; the slice 293.4 mW |
| Wire length | reported | lane 132,958 um, eq_train 289,393, top 313,661 <- 310,894 | eq_train 301,657 um |
| Cells as placed | | lanes 4 x 8,888, eq_train 23,400, top own 15,728 <- 14,629: 74,680 | the same cells |
| Logic | equal to the RTL | sign-off equiv and rtl pass; equivalence proof of the top passes | ECO netlist proved equal to the patched RTL (`make eco-lec`, EQUIVALENT) |

### Short derivative, 1.0554 GHz in a 375 x 200 um slot

Figures from run `release_26_short` (`make signoff OUTLINE=short`), against the nominal grade's
revision 2 in run `release_26`, with estimates marked as above. The run record
`runs/short_derivative.rst` holds the trials and the comparison.

| Target | Required | Short derivative | Nominal grade, revision 2 |
|---|---|---|---|
| Die | lane and eq_train at most their released area; top at most 375.0 x 200.0 um | lane 136.080 x 84.240 um, eq_train 64.800 x 177.120 um, top 368.064 x 198.720 um | 88.560 x 129.600, 43.632 x 267.840, 251.856 x 295.920 um |
| Utilization | lane 46%, eq_train 50%, within 1 point | lane 46.1%, eq_train 49.7% | 45.8%, 49.6% |
| Cells, cell area | reported | lane 8,692 / 1,246.1 um2, eq_train 22,421 / 3,477.1 um2, top own 16,392 / 2,245.0 um2 | 8,489 / 1,220.2, 23,198 / 3,525.2, 14,335 / 2,026.5 |
| Setup SS / setup FF | WNS >= 0 | lane +38.3 / +159.5 ps*, eq_train +42.6 / +184.2 ps*, top +19.7 / +159.4 ps | lane +36.1 / +151.1*, eq_train +49.9 / +168.7*, top +16.7 / +162.6 ps |
| Hold FF / hold SS | WNS >= 0 | lane +9.6 / +10.8 ps*, eq_train +8.7 / +10.9 ps*, top +9.0 / +29.3 ps | lane +9.7 / +19.7*, eq_train +6.8 / +12.5*, top +4.0 / +26.3 ps |
| Flat timing, func | setup and hold >= 0 | setup +21.3 ps*, hold at FF +2.6 ps* | setup +29.8, hold +0.3 ps* |
| Crossings | every class at or above its minimum-delay budget | **at FF: update promise 29.1 ps and update-enable promise 29.3 ps against 30.0 ps, eq_train's update outputs -3.2 ps against 0: FAIL**; update inputs 31.6 and 39.4 ps; func at SS PASS | every class PASS |
| Partition budgets at the top | 600 ps outside each partition | worst 489.6 ps (u_train's `cfg_ack`), lanes up to 491.1 ps | worst 584.5 ps |
| AXI valids while `aresetn` is low | as the released grades | setup at SS +21.3 ps, hold at FF +16.0 ps | +30.7 / +11.9 ps |
| Delay cells of hold repair | reported; scan hops stitched along the tree | lane 636, eq_train 182, top 658 (`make hold-buffers`); 0, 24 and 5 on scan hops | 574, 547, 886 |
| Port-register skew | 5% of the period, 47.4 ps | lane 5.6, eq_train 14.4, top 31.8 ps | 6.2, 9.9, 22.0 ps |
| SLVT share | at most 35% | lane 7.9%, eq_train 8.0%, top 13.6% | 11.1%, 8.1%, 4.7% |
| Static IR drop, VDD / VSS | 1.0% a partition, 2.0% at the top | lane 0.52 / 0.40%, eq_train 0.47 / 0.49%, top 1.53 / 1.64% | 0.68 / 0.50, 0.38 / 0.40, 1.34 / 1.46% |
| Lane macro channels | under 90% on every layer | **M3 and M4 100% at 20 edges: open** | worst 85.7% |
| Channels between partitions | at most 12 um | 10.08 to 10.10 um and 8.62 um | the same |
| Power (leakage / total) | reported | lane 2.07 / 58.78 mW, eq_train 1.07 / 31.26 mW, the slice 280.1 mW | 2.07 / 58.55, 1.07 / 31.58, 278.1 mW |
| Wire length | reported | lane 148,046 um, eq_train 265,165 um, top 307,800 um | 130,245, 297,582, 295,028 um |
| Spares | the plan at every level | lane 12 clusters (288), eq_train 16 (560), top 12 (300), none used | 8 (192), 16 (560), 12 (300) |
| Pins | chip pins keep edges and bit order; ovl_in and ovl_out at one height | PASS (`make check-pins` with the lists in `flow/pins/*_short.tsv`) | PASS |
| Scan | at most 1,000 flops a chain | 26 chains shift clean, 9,935 bits | 26 chains |
| Latency, throughput, coverage, mutants | 8 cycles, 8.000, 90% | 8, 8.000; lines 100%; top 96.7 / 90% | the same |

### Open items

No target of either released grade is open in runs `release_26` and `release_26_fast`, and no
check was skipped or waived there. Three of the short derivative's own checks fail in
`release_26_short` and are open in `tb/pending` with their figures:

- Crossings at FF on the update word (run by `make budgets` after the budgets, which pass): the
  update promise into the lanes 29.1 ps and the update-enable promise 29.3 ps against 30.0 ps,
  both at u_lane3, and eq_train's update outputs -3.2 ps against 0. On the routed top, lanes 2 and
  3 end 4.2 and 4.8 ps after u_train at FF, because the partition alignment's third delay cell
  took them past the other lanes (run record of the derivative, section Partition clocks and
  budgets of the top). The crossings test fails with them, since its unedited case does not pass.
- Global-route usage in the lane's pin channels: 100% on M3 and M4 at 20 edges against under
  90%; five different fixes were each worse (run record of the derivative, section Lane
  channels).

Weaknesses of release 1.5 (those of 1.4 below them stay):

- The derivative's partition alignment steps one delay cell at a time and judges each step by
  the last one's delay, which varied from 2.4 to 9.4 ps once placed; it left lanes 2 and 3 about
  4 ps past its target at the tree stage, which the two open crossings at FF pay.
- The derivative's limits that hold the partition budgets skip a partition input whose worst
  path starts at a top port (the scan pins), as `make budgets` does; such a pin's other paths
  then go without a limit.
- `duplicates` lists one more pair: the partition alignment and the branch delay of the top's
  tree stage insert a clock buffer in front of a pin alike (`flow/top_cts.tcl`).
- The three whole sign-offs of release 1.5 ran in the clones of release 1.4's runs, as those did;
  no clean clone of `eae9f03` was built from empty.
- The main bench, which is locked, passes a statistics read that finds `STAT_SEQ` at 0 or moving
  during all four attempts without a check, and does not check that the window read is the
  latest: with eq_stats' `active` held at 0 no window is published and all twelve runs pass. The
  statistics bench (`make stats-bench`) checks this beside it in CI, but sign-off's bench and
  mutant checks do not run it, and it cannot tell the components or polarizations apart (every
  error is +64 or -64 with the identity table).
- `duplicates` lists the statistics bench's port declarations, clocks and DUT instance beside
  those of the four-state bench and of the main bench (`tests/stats/stats_tb.sv`,
  `tests/xcheck/xcheck_tb.sv`, `tb/bojnice_eq_tb.sv`), and its AXI write-response and read-data
  loops as alike.

Weaknesses of release 1.4:

- The nominal grade's flat hold at FF is +0.1 ps in revision 1 and +0.3 ps in revision 2
  (release 1.3: +3.2 and +3.3), and the top's own hold at FF +4.0 ps (+6.9): both pass with
  almost no margin on the new top layout.
- The three whole sign-offs ran in clones that earlier runs of this release had built, and took
  over their layouts where the inputs had the same content; no clean clone of `de1ff5a` was
  built from empty. In the faster clone a stopped run had left eq_train's ECO stage without its
  parasitics, and that stage was run again before `release_24_fast`.
- The faster revision 2 top's recorded power in `runs/signoff.csv` is still release 1.3's
  293.9 mW: the record run could not read eq_train's revision 2 report yet. `release_24_fast`
  gave 293.4 mW, within the 2% of the record check.
- With `aresetn` low for fewer than three `aclk` edges, below the specified 8 cycles, a held
  response would show again after `aresetn` rises, because the response registers clear only on
  the synchronized reset.
- A partition built from the top's make (its views rule) inherits the top's `BLACKBOXES`, which
  gave eq_train another netlist in a check build; sign-off builds each level on its own and is
  not affected.
- `duplicates` lists three pairs: `scripts/short_files.py` repeats the write-and-compare loop of
  `scripts/grade_files.py`, the ECO's two delay-cell passes collect their paths alike, and the
  crossings test builds its two edited cases alike.

The weaknesses of release 1.3 below stay.

The cell count is below the requirement's figure because the lane needs about a quarter of the
logic that was planned for it (see the trial synthesis record in `runs/`); no logic was added to
reach a size, and `TAPS` stays 4, so the required pins and 72 SRAMs hold.

Known weaknesses:

- Power is an estimate: the SRAM model has only typical timing and its power is the Liberty's,
  and glitches are not counted.
- eq_train's spares stand over the middle of its logic band, where revision 2 needed them. The
  read-modify-write logic between the SRAMs at its ends lies up to 105 um from a cluster, so a
  fix there pays for that wire.
- Revision 2 leaves eq_train's XOR2 and AO22 spares at 16 and 18 free of 48 and 144. A second
  change of the same kind would not fit.
- The faster grade's top carries 746 delay cells (984 in release 1.2), 242 of them on scan hops:
  its chains were not stitched again along its tree as eq_train's were. The early clock of the
  overlap registers cut the hold delay on the overlap inputs, and the derated spread of the top's
  insertion delay still asks for hold delay at its ports (``code_data`` 286, ``ovl_in`` 71).
- The nominal top's scan hops carry 187 delay cells (172 in release 1.2), for the same reason.
- The lane's M2 relief moves cells in up to three passes and does not converge: the third pass
  still moves about 50 cells, all but 3 of them in the update strip by the east edge, outside the
  macro channels that the check judges.
- The partition hold budgets rest on the outside minimum delays of release 1.2's flat timing less
  a margin; ``make crossings`` holds them on every new layout, and a partition replaced alone must
  keep them (integration notes, section Partition minimum-delay budgets).
- The faster top keeps 20 ps in hand at its response registers for eq_train's output budget, by
  a setting of its flow, and the nominal top's flow does not see the partition budgets at all:
  only `make budgets` does. The derivative's top holds every partition port to 580 ps in its
  repairs (`partition_budget`), which the released tops do not use; its path delay limits need a
  hook of the layout tool (`tools/hooks/top/budget_limit.tcl`), and the flow stops without one.
- The hand-off constraints cannot credit an output with the clock path that it shares with
  sign-off's reference register, so outputs read up to 65.8 ps worse under them than in sign-off (the top at SS in
  `release_11`; 58.0 ps in `release_11_fast`)
  (`make handoff-agreement`). Registers agree within 1 ps.
- DRC ran on the windows that sign-off draws; other draws have not run.
- Mutant scores vary between runs: the top's control score was 90% in `release_6` and 95% in
  `signoff_spares_1` on the same layout. Surviving mutants are listed in `tb/README.rst`. The SRAM checker that catches lane mutant
  102 runs as an extra bench, which a release run does not count.

## Running

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulator,
equivalence checker), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. The test command, which CI runs, is:

    make ci

It checks the lock, checks that the faster grade's and the short derivative's design files and
sign-off configurations still follow the nominal grade's and validates them, runs `signoff run
--only lock,design,bench,mutants,coverage` on every level of both revisions (lock and design for
the derivative), the lane partition's flow through placement with its equivalence proof in both
outlines, synthesis and `signoff run --early` on every level, the statistics bench and its six
hand-made faults, the four-state reset run, the hand-off agreement's own test and the scan shift
simulation. On a clean clone of `982c415`, with an empty `HOME` and the machine otherwise idle,
it passed 38 of 38 steps in 18 minutes (run `ci_33`).

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both revisions at every level from RTL to GDS, a release sign-off of each, the project's own checks and the hand-off views |
| `make LEVEL=eq_lane place` | one level from RTL through placement (`eq_lane`, `eq_train`, `bojnice_eq`) |
| `make LEVEL=eq_lane signoff-level` | one level to GDS and views, and its whole sign-off |
| `make flat-timing`, `make port-skew` | flat timing of the whole design, skew at the port registers |
| `make model` | the two Murphi models of the table update protocol (outside CI) |
| `make xcheck` | four-state run of the top: no control output unknown after reset |
| `make stats-bench`, `make stats-mutants` | the error statistics at the top's ports: window count, symbol count and sums against the bench's own codes; six hand-made faults of eq_stats that it must catch (`tb/README.rst`, section Statistics bench) |
| `make reset-valids` | the path from `aresetn` to `axi_bvalid` and `axi_rvalid` at SS and FF on sign-off's netlists; `make reset-valids-test` sees it fail on a raised output budget |
| `make scan-sim LEVEL=...` | shift through every scan chain of a stitched netlist |
| `make scan-hops LEVEL=...` | delay cells of hold repair on the hops of every scan chain of a final netlist |
| `make check-vt` | SLVT share of a placed level |
| `make eco-layout`, `make signoff-eco` | revision 2: the ECO on eq_train's routed database, its views and GDS, and the sign-off of revision 2 at every level |
| `make budgets` | time that each path at a partition pin of the top uses outside the partition, and then `make crossings` |
| `make crossings` | flat minimum delay outside every partition pin, at one corner a session, held to the pin's minimum-delay budget and, for a pin fed by another partition, to what that partition's constraints promise; the worst hold path of each crossing class with its clock arrivals |
| `make LEVEL=bojnice_eq lec` | equivalence proof of the top's netlist with the partitions as black boxes |
| `make check-spares LEVEL=...` | spare cells of a final layout against the plan, and their list; `make check-spares-test` sees it fail on 14 altered copies |
| `make eco-wire-changes` | nets and layers that revision 2 rewires |
| `make handoff` | hand-off views of both revisions at every level, with pin order, resolved constraints, spare lists and manifest (see the integration notes) |
| `make handoff-agreement` | every level and revision timed under the project's and the hand-off constraints, endpoint by endpoint |
| `make check-pins` | every final layout's pins against the lists of release 1.1 in `flow/pins`; `make check-pins-test` sees it fail on three altered lists |
| `make hold-buffers LEVEL=...`, `make worst-paths` | delay cells of hold repair by class (inputs and outputs by port class, scan hops, inside) and those on setup-critical paths; the worst path of each sign-off run with its clock arrivals |

The faster grade takes the same targets with `GRADE=fast`, and writes under `build/fast/` and
`build/signoff/LEVEL_fast/`:

| Target | What it does |
|---|---|
| `make signoff GRADE=fast` | both revisions of the faster grade at every level, their release sign-off, the project's own checks and the hand-off views |
| `make LEVEL=eq_lane layout GRADE=fast` | one level of the faster grade to GDS, views and picture |
| `make eco-layout GRADE=fast`, `make eco-lec GRADE=fast` | revision 2 on the faster grade's routed eq_train, and its proof |
| `make handoff GRADE=fast` | the faster grade's views in `build/fast/handoff`, whose pin and scan tables must equal the nominal grade's |
| `python3 scripts/grade_files.py` | writes the faster grade's design files and sign-off configurations from the nominal grade's (`--check` compares) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file (revision 1) |
| `eco/` | revision 2's changes to the RTL and to the bench, as patches |
| `sim/` | the SRAM simulation model |
| `tb/` | the reference model, the top-level testbench and the list of open items (`tb/pending`) |
| `tests/` | unit benches and the project's own check benches |
| `model/` | Murphi models of the table update protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage, settings by level with a block for the faster grade, and pin lists (`flow/pins`) |
| `mk/` | make targets beyond the flow, such as the hand-off |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration by level and grade, and locked limits |
| `designs/` | design descriptions for sign-off, by level, revision and grade |
| `doc/` | specification, interface, flow guide and review table |
| `runs/` | table of runs and records of the runs that decided something |
