# Bojnice-EQ

Bojnice-EQ is one slice of a lookup-table equalizer for a dual-polarization 16QAM receiver, built
in ASAP7 at 1.0554 GHz. In every cycle it takes eight symbols as 3-bit I and Q codes, reads each
code pair's contribution from SRAM tables, sums and slices the results and sends out 8-bit soft
values. Four lane partitions hold 64 replica tables, and a training partition adapts eight master
tables by leaky decision-directed LMS and broadcasts every new entry to the replicas. The design
has 72 `fakeregfile_64x64` SRAMs.

![The top level with its four lanes and the training partition](doc/img/bojnice_eq.png)

**Status: not signed off.** Every level passes the whole sign-off (SIGNOFF PASS): the lane
partition in run `eq_lane_signoff_5`, the training partition in `eq_train_signoff_3` and the top in
`top_signoff_2`, and flat timing, port skew and the scan shift test of the whole design pass on
those runs. The lane's macro channels miss the specification's usage target by one gcell edge
(see the run record "eq_lane macro channels"), and the top has not yet been run with the lane of
`eq_lane_signoff_5`. RTL freeze is declared at commit `36f5659` (see the specification, section
RTL freeze). The functional ECO has not started. The open items and known weaknesses are listed
below and in `signoff/pending`. The tool-specific parts of the flow are in `tools/` (see
`tools/README.rst`).

## Targets and results

Figures name the run that made them (`runs/runs.csv`, with a record in `runs/` for each run that
decided something). Every figure is sign-off's, on the extracted final layout of its level, but
for flat timing and port skew, which the project's own scripts take from those runs.

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock at SS, setup | 0.9475 ns, WNS >= 0 | lane +29.5 ps, eq_train +38.8 ps, top +11.1 ps; flat +24.5 ps | `eq_lane_signoff_5`, `eq_train_signoff_3`, `top_signoff_2`, `make flat-timing` |
| Hold at FF | WNS >= 0 | lane +10.0 ps, eq_train +9.3 ps, top +7.2 ps; flat +6.1 ps | as above |
| Scan shift at 100 MHz | WNS >= 0 | top setup +5.46 ns at SS; flat setup +5,454.5 ps, hold +6.1 ps | `top_signoff_2`, `make flat-timing` |
| Throughput | 8 symbols a cycle | 8.000 | bench `workload` in every run |
| Latency, code to soft output | at most 8 cycles | 8 | bench `workload` in every run |
| Master read to write | at most 4 cycles | 3 edges, held by an assertion | bench, all runs |
| SLVT share | at most 35% | lane 10.0%, eq_train 4.2%, top 5.8% of cells | `make check-vt` on the final layouts of the sign-off runs |
| Utilization | lane 46%, eq_train 50% | lane 46.6%, eq_train 50.6% | `eq_lane_signoff_5`, `eq_train_signoff_3` |
| Die | outline at RTL freeze | lane 88.56 x 129.60 um, eq_train 43.632 x 267.84 um, top 251.856 x 295.92 um | as above |
| Channels between partitions | at most 12 um | 10.08 to 10.10 um between columns, 8.62 um between lanes (`make check-top-floorplan`) | `top_route_5` |
| Lane macro channels, global-route usage | under 90% on every layer | not met: 1 gcell edge at 100% (M2), all others 87.5% or less | `make check-channels` on `eq_lane_channels_1` |
| Static IR drop | 1.0% in a partition, 2.0% at the top | lane 0.61%, eq_train 0.43%, top VDD 1.34% and VSS 1.46% fed at the bumps | `eq_lane_signoff_5`, `eq_train_signoff_3`, `top_signoff_2` |
| SRAM power in the IR analysis | at least 3 mW each | 3.221 mW and more, all 24 SRAMs of the lane and eq_train | `make check-sram-power` on `eq_lane_signoff_3`, `eq_train_signoff_3` |
| Port-register skew | 5% of the period or 30 ps | lane 3.7 ps, eq_train 8.4 ps, top 27.7 ps (flat, all levels' registers) | `make port-skew` on the sign-off runs |
| DRC, LVS, router violations | none | 0, pass, 0 at every level | sign-off runs above |
| Routing layers | partitions M6, top M7 | lane and eq_train M1 to M6, top M2 to M7 | as above |
| Power | reported | 279.2 mW (4 x 58.5 mW lanes, 31.4 mW eq_train, 13.7 mW own) | `top_signoff_2` |
| Cells | about 115,000 as placed | lanes 4 x 10,044, eq_train 25,445, top own 16,214: 81,835 | as above |
| Scan chains | at most 1,000 flops | lanes 422 to 424, eq_train 859, top 686 (clk) and 111 (aclk); 26 chains shift clean | scan stage of each level, `make scan-sim LEVEL=bojnice_eq` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | sign-off runs above |

The cell count is below the requirement's figure because the lane needs about a quarter of the
logic that was planned for it (see the trial synthesis record in `runs/`); no logic was added to
reach a size, and `TAPS` stays 4, so the required pins and 72 SRAMs hold.

Known weaknesses:

- The lanes' soft valid bits use up to 641 ps of the 600 ps that the lanes leave outside them;
  flat timing, which is what counts across the partitions, passes.
- Power is an estimate: the SRAM model has only typical timing and its power is the Liberty's,
  and glitches are not counted.
- One gcell edge of the lane's east macro channel reaches 100% on M2 (4 routes on 4 free
  tracks), where a core M5 strap's via stacks meet the adders at an SRAM pin edge. Three
  attempts moved it but did not clear it.
- The top's figures and flat timing rest on the lane of `eq_lane_signoff_3`, whose placement
  density was 0.65.
- Sign-off's logic check of the top is not a full proof: 551 of 9,824 compare points, in the
  statistics squares and sums, rest on 20,000 random cycles. Lowering that arithmetic ahead of
  synthesis (`STATS_LOWERED=1`) proves all of them, but the placed top then misses the clock
  by 2.1 ns (run `proof_top_1`), so the setting is off.
- DRC ran on the windows that sign-off draws (156 of 780 at the top); other draws have not run.
- Surviving mutants are listed in `tb/README.rst`.
- The routing and clock tree scripts of the top repeat about 30 lines of the partitions' scripts.

## Running

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulator,
equivalence checker), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on every level, the lane
partition's flow through placement with its equivalence proof, `signoff run --early` on every
level, the four-state reset run and the scan shift simulation.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from RTL to GDS and its whole sign-off, then the project's own checks |
| `make LEVEL=eq_lane place` | one level from RTL through placement (`eq_lane`, `eq_train`, `bojnice_eq`) |
| `make LEVEL=eq_lane signoff-level` | one level to GDS and views, and its whole sign-off |
| `make flat-timing`, `make port-skew` | flat timing of the whole design, skew at the port registers |
| `make model` | the two Murphi models of the table update protocol (outside CI) |
| `make xcheck` | four-state run of the top: no control output unknown after reset |
| `make scan-sim LEVEL=...` | shift through every scan chain of a stitched netlist |
| `make check-vt` | SLVT share of a placed level |
| `make handoff` | hand-off views of both revisions at every level, with pin order and manifest (see the integration notes) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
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
