eq_train routing
================

Runs ``eq_train_route_1`` to ``eq_train_route_7`` and ``eq_train_signoff_1``. The clock tree of
eq_train closes: after it, setup at SS is +30.1 ps in the functional mode
and hold at FF +9.5 ps, with the registers from -13.0 to +10.5 ps of
their mean. Global routing does not::

    M3              443833        260256           58.64%             0 / 37 / 8663
    M5              371448        240973           64.87%             0 / 12 / 8413
    Total          1713876        823999           48.08%            13 / 49 / 18804
    [INFO GRT-9011] Tightest area (28.5, 183.5) (30.8, 185.8) um: 338% of what detailed routing can fill; 56.6% of the die is above 100%.
    [WARNING GRT-1285] 3725 nets must cross the edge of the area from (0.0, 113.4) to (42.8, 185.2) um, but at these settings the router counts 2912 tracks across it

Cause
-----

The vertical layers are short of tracks in the rows of the SRAMs, where
both SRAM columns block M1 to M4 over 16.7 um of the 40.6 um core. About
1,500 nets cross each of these rows, counted from the placed cells. About
510 are new entries (``s3_data``), each of which reaches the four update
copies at the corners of the partition. 150 to 190 are old entries
(``s2_old``) on their way to the host read multiplexer at the south edge,
and about 200 run from update copy registers to pins far from them. The
update copy pins of a lane are packed two tracks apart into 49 um of its
124 um edge.

Trial
-----

A trial build, not adopted, staggered the two SRAM columns in height
(62.4 um apart, the east column 31.2 um lower), fenced each lane's copy and
samples into its own half of the edge and kept pins three tracks apart.
Global routing then left 192 gcell edges short of tracks, from 18,804, but
still reported 69% of the die above what detailed routing can fill.
Detailed routing fell from 69,000 violations to 24,370 in 25 minutes and
went no lower. Setup at placement also fell, from +7.8 to -20.9 ps.

==================================  ============  ============
Global route of the placed layout   As planned    Trial
==================================  ============  ============
Gcell edges short of tracks         18,804        192
Die above detailed routing's fill   56.6%         69.4%
Router violations after 25 min      127,470 (1)   24,370
==================================  ============  ============

(1) Detailed routing stopped after its first pass.

Floorplan from the data flow
----------------------------

The next floorplan follows the data. The top turns the south lanes over (``u_lane1`` MX,
``u_lane3`` R180), and each lane's update and sample pins stand in one row at the south end of
its east edge, so all four rows meet ``u_train`` within 70 um of the middle of its height.
``u_train`` repeats each row on its own edge in the same order, mirrored about its middle, and
its eight SRAMs stand in a group of four at each end, two columns of two on the west and east
core edges with their pins facing a channel of about 24 um. The band between the groups holds the
accept register, the pipeline and the four update copies.

Run ``eq_train_route_3`` fenced each lane's copy and sample registers into the quarter of the
band beside its pins. The quarters covered the whole band, and cells that belong to no fence
stayed out of them. The rest of the logic went to the SRAM rows at the ends, and the clock
tree's leaf buffers stood up to 72 um from their registers::

    [INFO CTS-0901]  Latency 272.0 - 467.8 ps, skew 195.8 ps, largest slew at a register 165.6 ps, wire 8986 um
    flow: cts slow setup wns -193.1 ps, tns -16330.7 ps, hold wns -150.9 ps

The run stopped at the tree. The fences are now strips 8 um deep along the edge beside each
row of pins, which leaves the middle of the band to the other logic. The clock gates are also
moved to the centre of their registers before the tree is built, because placement had left
the four copies' gates at the north end, up to 150 um from their registers. The tree then
kept the registers within -5.6 to +3.6 ps of their mean at SS.

Run ``eq_train_route_4`` then routed. Global routing ended without overflow and detailed
routing without a violation, in 90 seconds::

    M3              445649        189894           42.61%             0 /  0 /  0
    M5              373660        144391           38.64%             0 /  0 /  0
    Total          1710012        531698           31.09%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (18.2, 94.6) (20.5, 96.9) um: 119% of what detailed routing can fill; 25.4% of the die is above 100%.

Counted from the placed cells of run ``eq_train_route_7``, 336 and 33 nets cross the two north
SRAM rows and 758 and 350 the two south rows, against about 1,500 in every SRAM row before. The
south group carries more, because placement put the register window, the host data and the
sweep logic at the south end, next to the ``cfg_`` pins. About 720 to 830 nets cross each edge
of the band.
The channels between the SRAM columns stay almost empty, since placement put the banks'
read-modify-write logic in the band next to each group.

In run ``eq_train_route_5`` the cells on each port's path joined its strip as well (see the
lane's record of its pins). Routing ended at +4.1 ps, under the ECO's 5 ps margin, and the ECO
repair took setup to -4.0 ps on the path from the step register of stage 2 (``s2_step``) to
the new entries (``s3_data``). That register feeds the field updates of all eight banks, at
both ends of the partition, and its paths lost about 15 ps between global routing and
extraction. Repair after the tree and on the global routes now keeps 25 ps in hand
(``setup_margin``), and run ``eq_train_route_6`` needed no ECO.

That layout came to 51.3% utilization against the 50% target. The tree, hold cells and repair
add about 2.5 points after placement, and the growth factor had been set for the placed
layout. Run ``eq_train_route_7`` has a core of 41.472 um instead of 40.608 um (``cell_growth``
1.40), which places at 48.6% and ends at 50.6%. Its ECO repaired a hold margin of 0.3 ps at FF
and routed 626 nets again without a violation.

==================================  ==============  ==============  ==============  ==============
Run                                 route_1         route_3         route_4         route_7
==================================  ==============  ==============  ==============  ==============
Gcell edges short of tracks         18,804          not run         0               0
Die above detailed routing's fill   56.6%           not run         25.4%           18.7%
M3 / M5 usage, global route         58.6 / 64.9%    not run         42.6 / 38.6%    42.7 / 37.7%
Router violations                   127,470 (1)     not run         0               0
Register arrivals about the mean    -13 / +10 ps    -58 / +131 ps   -6 / +4 ps      -7 / +8 ps
Setup WNS, SS, extracted (ps)                                       +25.3           +10.1
Hold WNS, FF, extracted (ps)                                        +9.4            +9.6
Macro channel usage, worst layer                                    44.8%           45.0%
==================================  ==============  ==============  ==============  ==============

(1) Detailed routing stopped after its first pass.

The final layout has 25,445 cells besides 2,251 taps, 50.6% utilization and 8.8% SLVT cells.
Its worst path runs from a register of the register window to its ``cfg_rdata`` pin. The
accept path keeps 143 ps of setup slack at SS. Floorplan to GDS and views took 2 minutes 40
seconds on 8 threads.

Sign-off
--------

Run ``eq_train_signoff_1`` is ``signoff run signoff/eq_train.toml`` on the ``route_7`` layout,
23 minutes. Every check of timing, layout, power and the benches passes, the gate-level runs
included. It fails in six checks, none of them on the layout::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], cfg_addr[1]
    fail pending/*: nothing fails under the pending row eq_train:placement: remove the row
    error run: runs/signoff.csv has no row for eq_train: run once with --record, and commit it

The pending rows of ``placement``, ``routing``, ``drc`` and ``lvs`` now pass and are to be
removed, the two low address bits of the register bus are never read, since its accesses are
word aligned, and the partition has no recorded figures yet.

==================================  =======================
Figure                              Value
==================================  =======================
Setup WNS, func, SS / TT / FF (ps)  +38.8 / +127.0 / +172.3
Hold WNS, FF / TT / SS (ps)         +9.3 / +15.5 / +17.9
Setup WNS, shift, SS (ns)           +5.69
Clock pin slew (ps)                 34.5
Clock skew (ps)                     17.0
Port register skew (ps)             8.5
Static IR drop                      0.43%
Router violations, DRC markers      0, 0
Utilization                         50.6%
Power (mW)                          31.4
==================================  =======================
