# Bojnice-EQ

Bojnice-EQ is one slice of a lookup-table equalizer for a dual-polarization 16QAM receiver, built
in ASAP7 at 1.0554 GHz. In every cycle it takes eight symbols as 3-bit I and Q codes, reads each
code pair's contribution from SRAM tables, sums and slices the results and sends out 8-bit soft
values. Four lane partitions hold 64 replica tables, and a training partition adapts eight master
tables by leaky decision-directed LMS and broadcasts every new entry to the replicas. The design
has 72 `fakeregfile_64x64` SRAMs.

![The top level with its four lanes and the training partition](doc/img/bojnice_eq.png)

**Release 1.0 is commit `e61904a`.** One `make signoff` from a clean checkout of it (run
`release_5`, 62 minutes, `runs/whole_signoff.rst`) gave SIGNOFF PASS in the release runs
(`signoff run --release`) of every level of both revisions, and every project check passed but
one, on which the release is not signed off. Run `release_4`, at `8734ee8` (the commits from
there to `e61904a` changed only records, documents, a pending row's text and one more check
step), gave the same verdicts and the same figures but one mutant score. The open item:

- The lane's macro channels: one gcell edge on M2 reaches 100% of its free tracks (4 routes on
  4 free tracks, beside the via stacks of a core M5 strap at an SRAM pin edge), where the
  target is under 90%; every other edge is at 87.5% or less. Five attempts are in the run
  record "eq_lane macro channels"; each moved the hot edge to another group of cells with M2
  pins. It is listed in `signoff/pending`.

Later commits add only records and documents. The release holds two revisions.
Revision 1 is the design frozen at RTL freeze (commit `36f5659`, see the specification, section
RTL freeze; one assertion, which synthesis does not read, changed after it, as the table of RTL
changes in `runs/` says). Revision 2 is its functional ECO: eq_train discards a sample whose
error is over a programmable limit (register `ERR_LIMIT`, see the interface specification,
section Revision 2), made by a script on revision 1's routed eq_train database
(`flow/eco_err_limit.tcl`), with the RTL and bench changes as patches in `eco/`. `make signoff`
builds both revisions at every level, runs a release sign-off of each, the project's own checks
and the hand-off views.

The tool-specific parts of the flow are in `tools/` (see `tools/README.rst`).

## Targets and results

Every figure is from the release sign-off runs of `release_4` and `release_5`, which agree
(`runs/whole_signoff.rst`, table of runs `runs/runs.csv`), on the extracted final layout of its level, but for flat timing, port
skew, budgets and the SLVT share, which the project's own scripts take from those runs. A
figure that is the same in both revisions is given once.

| Target | Required | Revision 1 | Revision 2 |
|---|---|---|---|
| Setup at SS, main clock 0.9475 ns | WNS >= 0, TNS 0 | lane +29.5 ps, eq_train +38.8 ps, top +2.9 ps; flat +10.0 ps | eq_train +39.2 ps, top +2.9 ps; flat +9.5 ps |
| Hold at FF | WNS >= 0 | lane +10.0 ps, eq_train +9.3 ps, top +6.2 ps; flat +6.4 ps | eq_train +9.3 ps, top +6.2 ps; flat +6.3 ps |
| Setup at FF, hold at SS | WNS >= 0 | lane +155.8 / +32.5 ps, eq_train +172.3 / +17.9 ps, top +162.2 / +30.6 ps | eq_train +171.8 / +17.8 ps, top +162.2 / +30.6 ps |
| Scan shift at 100 MHz, setup at SS | WNS >= 0 | lane +5.68 ns, eq_train +5.69 ns, top +5.41 ns; flat +5,413.9 ps | eq_train +5.69 ns, top +5.41 ns |
| Throughput, latency | 8 symbols a cycle, at most 8 cycles | 8.000, 8 | 8.000, 8 |
| Master read to write | at most 4 cycles | 3 edges, held by an assertion | 3 edges |
| SLVT share | at most 35% | lane 10.0%, eq_train 4.2%, top 5.9% | eq_train 4.9% |
| Utilization | lane 46%, eq_train 50% | lane 46.6%, eq_train 50.6% | eq_train 50.8% |
| Die | outline at RTL freeze | lane 11,477 um2, eq_train 11,686 um2, top 74,529 um2 | the same |
| Channels between partitions | at most 12 um | 10.08 to 10.10 um and 8.62 um | the same layout |
| Lane macro channels, global-route usage | under 90% on every layer | **open**: 1 gcell edge at 100% (M2), all others 87.5% or less | the same layout |
| Partition budgets at the top | 600 ps outside each partition | worst 558.6 ps (u_lane2 output) | worst 558.6 ps; u_train in 288.3 / out 475.5 ps (runs `budgets_eco_1`, `release_5`) |
| Static IR drop, VDD / VSS | 1.0% a partition, 2.0% at the top | lane 0.61 / 0.49%, eq_train 0.41 / 0.43%, top 1.34 / 1.46% at the bumps | eq_train 0.41 / 0.43%, top 1.34 / 1.46% |
| SRAM power in the IR analysis | at least 3 mW each | 3.221 mW and more | the same SRAMs |
| Port-register skew | 5% of the period | lane 3.7 ps, eq_train 8.4 ps, top 18.7 ps | eq_train 8.7 ps |
| DRC, LVS, router violations | none | 0, pass, 0 at every level | 0, pass, 0 at every level |
| Gate-level bench | every run passes | pass at every level (top: 24 of 24) | pass at every level |
| ECO size | at most 300 cells added or moved | | 197 added, 0 moved, 0 removed (sign-off's frozen check) |
| Frozen at the ECO | SRAMs, pins, pin order, outline, clock tree, lanes | | held: eq_train 5 of 5 items (6 new flops on existing clock leaves), lane 0 changes, top 0 changes (6 of 6 items) |
| Power | reported | 278.0 mW (4 x 58.5 mW lanes, 31.4 mW eq_train) | 278.1 mW |
| Cells as placed | about 115,000 | lanes 4 x 10,044, eq_train 25,445, top own 14,589: 80,210 | eq_train 25,642: 80,407 |
| Scan chains | at most 1,000 flops | 26 chains shift clean, 9,925 bits | 26 chains, 10,075 bits (eq_train chain 3 gains the 6 ERR_LIMIT flops) |
| Coverage, mutants (all / control) | 90%; 26 of 30 and 14 of 20 | 100%; top 96.7 / 90% (95% in `release_5`, see the bench notes), lane 96.7 / 90%, eq_train 90 / 95% | 100%; eq_train 93.3 / 95% |
| Logic | equal to the RTL | sign-off equiv and rtl pass, every output, register and macro input proved; equivalence proof of the top passes | ECO netlist proved equal to the patched RTL (`make eco-lec`) |

The cell count is below the requirement's figure because the lane needs about a quarter of the
logic that was planned for it (see the trial synthesis record in `runs/`); no logic was added to
reach a size, and `TAPS` stays 4, so the required pins and 72 SRAMs hold.

Known weaknesses:

- The open check above.
- Power is an estimate: the SRAM model has only typical timing and its power is the Liberty's,
  and glitches are not counted.
- Sign-off's logic check of the top rested on random cycles for 551 of 9,824 compare points, in
  the statistics squares and sums, up to run `release_3`, with an earlier version of `signoff`.
  In `release_4` and `release_5` (signoff 1.6d) it proved all 334 outputs, 2,177 registers and 2,959 macro
  inputs of the top, with scan_en at 0. The project's own equivalence proof of the top's final
  netlist, with the partitions as black boxes (`make LEVEL=bojnice_eq lec`), proves every compare
  point as well (runs `release_3` to `release_5`).
- DRC ran on the windows that sign-off draws; other draws have not run.
- Surviving mutants are listed in `tb/README.rst`. The SRAM checker that catches lane mutant
  102 runs as an extra bench, which a release run does not count.

## Running

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulator,
equivalence checker), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on every level of both
revisions, the lane partition's flow through placement with its equivalence proof, `signoff run
--early` on every level, the four-state reset run and the scan shift simulation. On a clean clone of
`e61904a` with an empty `HOME` it took 19.8 minutes and passed 16 of 16 steps (run `ci_14`).

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both revisions at every level from RTL to GDS, a release sign-off of each, the project's own checks and the hand-off views |
| `make LEVEL=eq_lane place` | one level from RTL through placement (`eq_lane`, `eq_train`, `bojnice_eq`) |
| `make LEVEL=eq_lane signoff-level` | one level to GDS and views, and its whole sign-off |
| `make flat-timing`, `make port-skew` | flat timing of the whole design, skew at the port registers |
| `make model` | the two Murphi models of the table update protocol (outside CI) |
| `make xcheck` | four-state run of the top: no control output unknown after reset |
| `make scan-sim LEVEL=...` | shift through every scan chain of a stitched netlist |
| `make check-vt` | SLVT share of a placed level |
| `make eco-layout`, `make signoff-eco` | revision 2: the ECO on eq_train's routed database, its views and GDS, and the sign-off of revision 2 at every level |
| `make budgets` | time that each path at a partition pin of the top uses outside the partition |
| `make LEVEL=bojnice_eq lec` | equivalence proof of the top's netlist with the partitions as black boxes |
| `make handoff` | hand-off views of both revisions at every level, with pin order and manifest (see the integration notes) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file (revision 1) |
| `eco/` | revision 2's changes to the RTL and to the bench, as patches |
| `sim/` | the SRAM simulation model |
| `tb/` | the reference model and the top-level testbench |
| `tests/` | unit benches and the project's own check benches |
| `model/` | Murphi models of the table update protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage and settings by level |
| `mk/` | make targets beyond the flow, such as the hand-off |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration by level, locked limits and open items |
| `doc/` | specification, interface, flow guide and review table |
| `runs/` | table of runs and records of the runs that decided something |
