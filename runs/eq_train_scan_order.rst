eq_train scan chain order
=========================

Runs ``eq_train_scan_1`` to ``eq_train_scan_4``, ``eq_train_scan_fast_1``
and ``eq_train_scan_fast_2``, and ``eq_lane_scan_1`` to ``eq_lane_scan_4``,
each from synthesis to the final layout with ``PNR_THREADS=4``. The figures come from the flow's own logs and from
``make scan-hops`` on the final netlist. Sign-off was not run.

Cause
-----

Release 1.2's eq_train carried 937 delay cells of hold repair on the hops
of its scan chains, on 759 of its 5,164 flop to flop hops, where a lane
carried 59. The unchanged flow rebuilt here (``eq_train_scan_1``) gives the
same netlist. The scan stage stitches each chain through a stripe of the
placed flops before the clock tree exists, so a chain runs across clock
gate branches and leaves at will. The tree has seven clock gates near its
root (``u_s1_gate`` to ``u_s3_gate`` and the four ``g_update`` gates) and 127
leaves, and 1,641 hops joined flops on different leaves.

The nominal clock arrivals of the two flops of a hop lie close together.
In sign-off's fast corner (``sta.tsv``) a hop across gate branches has its
flops 3.5 ps apart on average and 13 ps at most, against 0.3 ps within a
leaf. What separates them is the shared part of their clock paths. With the
derates, the early launch clock and the late capture clock of a hop differ
by about 28 ps at FF even where the nominal arrivals agree (158.7 against
187.1 ps at ``update_data[2030]`` and ``update_data[2033]``, whose nominal
arrivals are 172.3 and 173.4 ps). The common path credit gives back only
the part that the two paths share: 22.1 ps for these two sibling leaves,
and about 3 ps for a hop that parts at the root. Such a hop has about 25 ps
less hold slack than one within a leaf, which is more than a direct QN to
SI hop has in hand (about 15 ps).
Location played no part (hops with delay cells are 2.7 um long on average,
against 1.8 um). No register is clocked early or late on purpose in the
nominal grade, and the SRAMs are not on the chains.

========================================  =====  =====================  ===========
Hops of release 1.2, eq_train             Hops   Hops with delay cells  Delay cells
========================================  =====  =====================  ===========
Same leaf                                 3,523  3                      3
Same clock gate, another leaf             814    103                    103
Between a gate branch and the ungated     423    347                    446
Between two gate branches                 404    306                    385
========================================  =====  =====================  ===========

Counted by the number of clock cells that the two paths do not share, the
hops with 11 or 12 such cells (638 hops) carry 668 of the 937. The pairs
``u_s2_gate`` with ``u_s3_gate`` (229), the ungated tree with ``u_s2_gate``
(148) and with ``u_s1_gate`` (119) carry the most.

Fix
---

The tree stage stitches eq_train's chains again once the tree and any late
registers are in place and before repair (``flow/scan_order.tcl``, enabled
by ``scan_order tree`` in the level's settings). It walks the tree from the
clock port depth first and takes at each net the nearest flop or subtree,
so a chain finishes a leaf before it moves to a sibling. The walk is cut
into the chains' own lengths, and the chains are matched to their ports in
the order and direction with the shortest port wires. Repair buffers left
without load are removed, and ``scan_chains.txt`` is written in the new
order::

    flow: clk chains take their flops along the tree, 1609 um of port wire
    flow: scan hops across clock nets 1641 before, 126 after, flop to flop wire 10091 um before, 8655 um after
    flow: 18 chain buffers removed

The first attempt (``eq_train_scan_2``) moved the chain's last hop onto the
load nearest the old last flop, so the old repair buffers toward
``scan_out`` stayed and the new last flop reached them across the core.
The ``scan_out`` paths then missed setup by up to 135 ps before repair. The
chain now ends on the input of the ``scan_out`` port buffer and starts on
the output of the ``scan_in`` one, so the buffers in between are removed
and repair sizes the new wires. The first attempt's final figures (+21.3 ps
after routing, 1,639 delay cells) lie within the spread shown below.

=====================================  ====================  ===============
eq_train                               Before (scan_1)       After (scan_3)
=====================================  ====================  ===============
Delay cells on flop to flop hops       937 on 759 hops       22 on 22 hops
Delay cells on ``scan_in`` hops        11                    4
Delay cells in the netlist             2,510                 1,695
Hops between leaves                    1,641                 126
Flop to flop chain wire (um)           10,091                8,655
Hold cells inserted at the tree        1,480                 940
Setup WNS at the tree, SS (ps)         +44.7                 +50.8
Hold WNS at the tree, FF (ps)          +9.3                  +10.0
Setup WNS after routing, SS (ps)       +34.6                 +6.2
Hold WNS after routing, SS / FF (ps)   +26.1 / +8.3          +28.0 / +10.0
Cells                                  24,948                24,416
Utilization after routing              50.7%                 50.4%
Design area, final (um2)               5,576                 5,543
=====================================  ====================  ===============

``make scan-sim LEVEL=eq_train`` shifts through the six chains of the final
netlist in order and polarity, ``make LEVEL=eq_train check-floorplan``
passes on the placed layout, and the equivalence check of the final netlist
against the RTL passes.

Setup after routing
-------------------

The worst setup path after routing is the same as in release 1.2, from
``cfg_req`` into ``u_regs.request``. Routing repair padded its hold with a
second delay cell, which took 28 ps of setup. That path is independent of
the chains, and its margin moves from run to run with the repair.
Started from another point (``eq_train_scan_4``, the chains taking other
stripes of the same walk), the fix gives +33.2 ps after routing with 1,724
delay cells and 20 on the hops.

Lanes
-----

The lanes keep the chains of the scan stage. With the walk they lost their
scan hop delay cells as well (59 to 2), but the lanes' other hold cells,
almost all on the input port paths, moved by more than that:

=========================  ==========  ===============  ==============
eq_lane run                Chains      Delay cells      Setup WNS, SS
=========================  ==========  ===============  ==============
``eq_lane_scan_1``         placed      1,584 (59 hops)  +32.3 ps
``eq_lane_scan_2``         placed (1)  1,518 (56 hops)  +28.4 ps
``eq_lane_scan_3``         tree        1,603 (2 hops)   +23.0 ps
``eq_lane_scan_4``         tree (1)    1,649 (2 hops)   +7.2 ps
=========================  ==========  ===============  ==============

(1) The chains take the stripes or the walk's pieces in another order,
which leaves the hops as they were.

Two runs of each do not show whether the lower setup WNS with the walk is
its own effect or the repair's spread, so the lanes were left as they are.
Their layout is the same as in release 1.2.

Faster grade
------------

In the faster grade the walk took eq_train's delay cells on scan hops from
941 to 14 and the inserted hold cells from 2,146 to 1,498. The setup WNS
after the ECO stage went from +7.3 to +17.8 ps and the design area from
5,597 to 5,526 um2. Routing repair, however, sized 2,288 of the output port
buffers down to ``HB`` delay cells, so the netlist held 4,185 delay cells
against 2,533. The top's partition budgets have not been timed with those
drivers, so the faster grade keeps the chains of the scan stage
(``scan_order placed``) and its layout is the same as in release 1.2.

Revision 2
----------

The ECO starts from revision 1's routed database and copies its
``scan_chains.txt``, now in the tree order. ``make eco-train eco-lec
eco-finish`` ran on the new database: the ECO took its 256 spares, the
proof passed, ``make check-spares`` with ``SPARE_USED=256`` passed on its
final layout, and its chains trace through as listed.

Top
---

The top was built on eq_train's views three times (``top_scan_1`` to
``top_scan_3``). With release 1.2's eq_train it gives release 1.2's layout
again. With eq_train stitched along the tree it came out worse, and worse
again with the walk started elsewhere:

=======================  ================  ==============  ===========  ======
Top run                  eq_train          Setup WNS, SS   Delay cells  Cells
=======================  ================  ==============  ===========  ======
``top_scan_1``           release 1.2       +9.3 ps         851          14,110
``top_scan_2``           tree (scan_3)     -5.5 ps         1,876        22,361
``top_scan_3``           tree (scan_4)     -3.9 ps         5,979        28,041
=======================  ================  ==============  ===========  ======

The failing paths are the top's own (``ovl_in`` into
``u_align.overlap_codes`` in ``top_scan_2``, and ``u_stats`` in
``top_scan_3``), and neither touches eq_train's chains. The new eq_train
changes the timing arcs of its views, though: 644 of its 2,722 pins moved
by more than 20 ps at SS, most of them on the port paths, whose hold cells
repair placed anew. The top's placement and tree then differ (the partitions'
registers moved by up to 16 ps against the top's mean), global routing
left setup negative, and the top's routing repair inserted 7,601 buffers.
``make LEVEL=bojnice_eq scan-sim`` passes on ``top_scan_2`` (26 chains).

Not run
-------

Sign-off, the GDS and the spread of the top's layout under other eq_train
layouts.
