# Bojnice-EQ

Bojnice-EQ is one slice of a lookup-table equalizer for a dual-polarization 16QAM receiver, built
in ASAP7 at 1.0554 GHz. In every cycle it takes eight symbols as 3-bit I and Q codes, reads each
code pair's contribution from SRAM tables, sums and slices the results and sends out 8-bit soft
values. Four lane partitions hold 64 replica tables, and a training partition adapts eight master
tables by leaky decision-directed LMS and broadcasts every new entry to the replicas. The design
has 72 `fakeregfile_64x64` SRAMs.

![The top level with its four lanes and the training partition](doc/img/bojnice_eq.png)

**Status: not signed off.** The lane partition passes the whole sign-off (SIGNOFF PASS, run
`eq_lane_signoff_3`). The training partition is routed and its whole run passed every layout,
timing, deck and function check; it failed only on configuration items that are fixed since, and
on its first record. The top is routed to GDS, and its partial run fails the static IR drop on
VDD (2.07% against its share of 2.0%); its DRC and LVS have not run yet. The open items are in
`signoff/pending`. RTL freeze has not been declared, and the functional ECO has not started. The
tool-specific parts of the flow are in `tools/` (see `tools/README.rst`).

## Targets and results

Figures name the run that made them (`runs/runs.csv`, with a record in `runs/` for each run that
decided something). Partition figures are from their own layouts; the top's are from its placed
layout with the partitions' routed views, so they are estimates until the top is routed.

| Target | Required | Measured | Run |
|---|---|---|---|
| Main clock at SS, setup | 0.9475 ns, WNS >= 0 | lane +25.6 ps, eq_train +38.8 ps, top +5.7 ps (sign-off); flat +13.9 ps | `eq_lane_signoff_3`, `eq_train_route_6` sign-off, `top_route_4` |
| Hold at FF | WNS >= 0 | lane +5.1 ps, eq_train +9.3 ps, top +6.9 ps; flat +2.9 ps | as above |
| Scan shift at 100 MHz | WNS >= 0 | flat setup +5,473 ps at SS, hold +2.9 ps | `top_route_4`, `make flat-timing` |
| Throughput | 8 symbols a cycle | 8.000 | bench `workload` |
| Latency, code to soft output | at most 8 cycles | 8 | bench `workload` |
| Master read to write | at most 4 cycles | 3 edges, held by an assertion | bench, all runs |
| SLVT share | at most 35% | lane 12.8%, eq_train 8.1%, top 5.8% | `eq_lane_signoff_1`, `place_train_3`, `top_route_4` |
| Utilization | lane 46%, eq_train 50% | lane 46.7%, eq_train 50.6% | `eq_lane_signoff_3`, `eq_train_route_6` |
| Channels between partitions | at most 12 um | at most 12 um (`make check-top-floorplan`) | `top_route_4` |
| Lane macro channels, global-route usage | under 90% on every layer | 33.7% at most (whole channel, per layer) | `make check-channels` on `eq_lane_pins_3` |
| Static IR drop | 1.0% in a partition, 2.0% at the top | lane 0.64%, eq_train 0.43%, top VDD 2.07% (fails), VSS 1.87% | `eq_lane_signoff_3`, `eq_train_route_6`, `top_route_4` |
| SRAM power in the IR analysis | at least 3 mW each | 3.23 to 3.28 mW in the lane | `make check-sram-power` on `eq_lane_signoff_1` |
| Port-register skew | 5% of the period or 30 ps | lane 5.3 ps, eq_train 8.5 ps, top 17.9 ps | sign-off and `make port-skew` |
| Routing layers | partitions M6, top M7 | lane and eq_train M1 to M6, top M2 to M7 | as above |
| Cells | about 115,000 as placed | lanes 4 x 10,159, eq_train 25,445, top own 16,139: 82,220 | as above |
| Scan chains | at most 1,000 flops | lanes 422 to 424, eq_train 859, top 686 (clk) and 111 (aclk) | scan stage of each level |

The top's power (247.6 mW) rests on the training partition's Liberty view and is an estimate.
The cell count is below the requirement's figure because the lane needs about a quarter of the
logic that was planned for it (see the trial synthesis record in `runs/`); no logic was added to
reach a size, and `TAPS` stays 4, so the required pins and 72 SRAMs hold.

## Running

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulator,
equivalence checker), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench` on every level, the lane partition's flow through
placement with its equivalence proof, `signoff run --early` on every level, the four-state reset
run and the scan shift simulation.

Other targets:

| Target | What it does |
|---|---|
| `make LEVEL=eq_lane place` | one level from RTL through placement (`eq_lane`, `eq_train`, `bojnice_eq`) |
| `make model` | the two Murphi models of the table update protocol (outside CI) |
| `make xcheck` | four-state run of the top: no control output unknown after reset |
| `make scan-sim LEVEL=...` | shift through every scan chain of a stitched netlist |
| `make check-vt` | SLVT share of a placed level |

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
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration by level, locked limits and open items |
| `doc/` | specification, interface, flow guide and review table |
| `runs/` | table of runs and records of the runs that decided something |
