bojnice_eq clock tree and routing
=================================

Runs ``top_cts_1`` to ``top_cts_3``, ``top_route_1`` to ``top_route_4`` and
``top_eco_1``, all from the partitions' routed views
(``PARTITION_VIEWS=routed``) on 8 to 10 threads. A stage takes one to two
minutes, so each run went from the floorplan to GDS.

With the routed views the placed top reads -118.6 ps of setup at SS in
the functional mode, because each view's clock-to-output holds the
partition's inner latency (about 178 ps for eq_lane and 312 ps for
eq_train at SS) and the clocks are still ideal. The tree takes that back.

aclk against clk
----------------

The first tree ended aclk about 320 ps ahead of clk. clk waits for the
inner latency of ``u_train``, while the 115 aclk registers got a short
tree of their own::

    [INFO CTS-0901]  Latency 95.4 - 97.4 ps, skew 1.9 ps, largest slew at a register 26.4 ps
    flow: cts.built slow clock arrival mean 417.8 ps, registers from -15.5 to +6.2 ps of it

The handshake between the AXI side and the registers is timed as
synchronous, so hold failed by 256.8 ps (``u_regs.cfg_wdata[28]``) and
repair added 1,092 hold cells. The clock stage now adds buffers at the
root of aclk one at a time until its registers meet those of clk. It took
21 buffers, and aclk ended 2.3 ps before clk. Hold before repair went to
-59.2 ps and the hold cells to 738.

Repair on the global routes
---------------------------

The first global route of the top ended with no overflow and 12.5% of
the tracks in use. Repair on those routes then put cells into the
channels, where the lanes meet ``u_train`` straight across on one M4
track for each pin, and the incremental route failed::

    [INFO GRT-0752] Incremental routing of 2 nets left an overflow of 12318.
    [WARNING GRT-1285] 1798 nets must cross the edge of the area from (91.2, 86.1) to (102.0, 220.6) um, but at these settings the router counts 1696 tracks across it
    [ERROR GRT-0232] Routing congestion too high.

The routing stage now repairs on global routes only when setup misses by
more than ``route_repair_slack`` (20 ps), hold misses or a limit is
broken, and then routes every net afresh. A few ps of setup are left to
the ECO stage, which times the extracted wires.

Partition registers against the top's own
-----------------------------------------

The tree builder drives each partition's clock pin early by its inner
latency, but after repair the partitions' registers still ended 16 to
32 ps after the top's registers at SS. The hierarchical timing counts port
budgets from the mean of the top's registers alone, while flat timing
counts them from the mean of every register, most of them inside the
partitions. Flat timing then failed at SS::

    flat-timing: slow setup WNS -3.6 ps, TNS -6.1 ps, 2 failing endpoints
    Startpoint: ovl_in[32] (input port clocked by clk)
    Endpoint: u_align.overlap_codes[32]$_DFF_P_

The clock stage now puts a buffer on each branch that leaves the way from
the root to a partition's clock pin, one stage at a time, until the
partitions' registers meet the top's. Two stages of 2 buffers were needed.

East margin
-----------

``u_train`` was rebuilt twice during these runs, 42.768 um, then 43.200 um
and 43.632 um wide, which moved the east lanes. With the last one the
2.16 um margin east of ``u_lane3`` filled up, since the outer lanes send
their soft outputs south along the margins::

    [INFO GRT-1286] Routing has little room in the area from (243.4, 19.9) to (247.5, 148.2) um: 360 nets must cross its edge, and at these settings the router counts 362 tracks across it.
    [ERROR GRT-0116] Global routing finished with congestion.

Both margins are now 4.32 um, and the die is 251.856 um wide.

Results
-------

The figures are the flow's on extracted wires, the flat ones with each
partition's view parasitics (``TIMING_SOURCE=flow``).

======================================  ==========  ==========  ==========
Run                                     cts_1       cts_2       cts_3
                                        route_1     route_2     route_4
                                                    eco_1
======================================  ==========  ==========  ==========
eq_train width (um)                     42.768      42.768      43.632
aclk registers against clk, SS (ps)     -320        -2.3        -2.1
Partitions against the top, SS (ps)     +15 to +24  +16 to +32  -12 to +6
Hold cells after the tree               1,092       738         782
Global-route overflow (edges)           6,867       0           0
Router violations                       failed      0           0
Setup WNS, func, SS (ps)                            +5.7        +5.4
Hold WNS, FF (ps)                                   +8.2        +6.1
Flat setup WNS, func, SS (ps)                       -3.6        +13.9
Flat hold WNS, FF (ps)                                          +2.9
Port register skew, flat (ps)                       20.7        17.9
Cells (no taps or fill)                             14,452      16,139
SLVT share                                          17.0%       5.8%
======================================  ==========  ==========  ==========

``route_4`` left setup at -0.8 ps on the global routes to the ECO stage,
and extraction gave +5.4 ps, so the ECO stage had nothing to repair. The
channels used at most 42.8% of a layer (vertical) and 48.5% (horizontal).
``check-top-floorplan`` passes, with every channel at most 12 um.

Sign-off, part
--------------

``signoff run signoff/bojnice_eq.toml -j 4 --only`` with the layout,
timing, power and IR groups ran on the ``route_4`` layout in 9 minutes,
while the training partition had a sign-off of its own running::

    FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    PASS  slack        48 of 48 items passed
    FAIL  routing      fail pending/*: nothing fails under the pending row bojnice_eq:routing: remove the row
    PASS  macros       11 of 11 items passed
    FAIL  ir           fail drop/VDD: 2.0726 % (at most 2), 14.5 mV at u_lane2 (202.34, 228.79)
    FAIL  levels       fail eq_train: no run of its own has judged this GDS
    figures: die_area_um2=74529 cell_area_um2=2176.6 power_mw=247.56 setup_slack_ns=0.005693 hold_slack_ns=0.006878

The register window decodes word addresses only, so bits 1 and 0 of
both AXI addresses are never read. The run on the ``route_2`` layout,
2.16 um narrower and with the 42.768 um ``u_train``, had read 1.63% of
drop. The M8 and M9 mesh keeps its 10.8 um pitch, so the wider die moves
``u_lane2`` against the M9 supply pins that feed it, and the new
``u_train`` view changes the load. Which of the two raised the drop was
not checked. A mesh pitch of 5.4 um would double the M9 supply pins.

Not checked
-----------

The DRC, LVS, logic and bench groups have not run on the last layout. A
whole run on the ``route_2`` layout was stopped during DRC, because
``u_train`` had been rebuilt under it (``macros`` failed on 1,418 differences from the LEF that
the top was made with). Until then it had failed ``structure``, on the
unread low bits of ``axi_araddr`` and ``axi_awaddr``, and ``routing``, only
on a pending row that no longer fails. Its IR drop was 1.63% and every
timing check passed. Flat timing and port skew have not run on sign-off's
own extraction.

Supply grid and bump feeds (``route_5``)
----------------------------------------

The drop of ``route_4`` lay in the M7 straps and in their vias onto the
partitions' M6 pins, not in the mesh. The routed database was given other
grids in a scratch session and analysed with the sign-off run's instance
powers, each grid fed over its whole M9 straps as sign-off fed it:

==========================  ==========  ==========
M7 pitch, M8 and M9 pitch   VDD drop    Change
==========================  ==========  ==========
10.8 um, 10.8 um            2.07%       ``route_4``
10.8 um, 7.2 um             1.81%       mesh only
10.8 um, 5.4 um (1.2 wide)  1.85%       mesh only
5.4 um, 10.8 um             1.22%       M7 only
5.4 um, 7.2 um              1.02%       both
==========================  ==========  ==========

The top's signals use 3.5% of M7, so ``route_5`` takes both: M7 straps
at 5.4 um and the M8 and M9 mesh at 7.2 um, the least pitch that 1.6 um
straps allow (6.4 um). Nothing else changed, and the top was rebuilt from
its floorplan in 10 minutes:

==================  ===========  ===========
Figure              ``route_4``  ``route_5``
==================  ===========  ===========
Setup at SS         +5.4 ps      +9.9 ps
Hold at FF          +6.1 ps      +6.6 ps
Router violations   0            0
Global overflow     0            0
Own cells           16,139       16,214
==================  ===========  ===========

Feeding whole M9 straps stands for a bump on every strap along its full
length. The top is now fed at its bumps instead: each rail has 56 bumps
on a 35 um grid, the two rails offset by 17.5 um, each on a 16 um pad
over the M9 straps of its net (Bojnice-EQ integration notes, section
Bump positions). ``make bump-sources`` writes 408 feed points for each
rail into the top's sign-off configuration, three along each strap under
each pad. ``signoff run --only power,ir`` on ``route_5`` (run
``top_ir_1``), with the training partition now counted at the 31.4 mW of
its own run::

    PASS  power        4 of 4 items passed, 155 s
    note: static, with ideal supplies: VDD at the 408 points of power.sources; VSS at the 408 points of power.sources
    figures: power_mw=279.19 ... ir_drop_pct=1.462

VDD dropped 1.34% (9.4 mV) and VSS 1.46% (10.2 mV), against 2.0%.
