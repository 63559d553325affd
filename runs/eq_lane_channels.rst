eq_lane macro channels
======================

Runs ``eq_lane_channels_0`` to ``eq_lane_channels_5``, ``eq_lane_signoff_4`` and
``eq_lane_signoff_5``. Each channel run took the lane from the floorplan through routing
(``make LEVEL=eq_lane route PNR_THREADS=4``) and was judged with ``make check-channels``.
``eq_lane_channels_0`` is the routing stage of ``eq_lane_signoff_3`` run again with the new
reports, and it gave the same routed DEF byte for byte.

Judging each gcell
------------------

The specification asks for global-route usage under 90% on every layer in the lane's macro
channels. The earlier check averaged each layer over a whole channel and passed at 34.2%. The
router's gcell grid, read gcell by gcell, gave 209 to 451 gcells of a layer at 90% or more
(M2, M4, M5 and M6), but those gcells were not crowded. They lie in rows and columns:

- every M6 gcell row under a strap pair (two 0.288 um straps 0.096 um apart every 5.4 um)
  reads 9 of 9 tracks used with no wire in it, because the router counts blocked tracks as
  used,
- the M2 and M4 gcells at the pin edge of each east SRAM column read 15 of 15 and 12 of 12,
  because the edge into the SRAM is blocked but for the pin tracks,
- the M5 column at x = 12.0 um holds the core straps and their via stacks.

``check-channels`` now counts the nets whose global routes cross each gcell edge
(``route.segments``) and sets them against the edge's free tracks, which are its tracks
(``route.gcells.rpt``) less those that the router counts as used but no route crosses. Edges
into an SRAM carry only the wires to its pins and are not judged. On the layout of
``eq_lane_signoff_3`` it fails with 12 edges at 90% or more, all in the east channel::

    check-channels: 100.0% M2 x 54.72 y 53.58 um east edge, 4 routes on 4 free of 14 tracks
    check-channels: 100.0% M2 x 69.54 y 21.66 um east edge, 3 routes on 3 free of 15 tracks
    check-channels: 100.0% M3 x 71.25 y 79.23 um north edge, 12 routes on 12 free of 16 tracks
    FAIL check-channels: 12 gcell edges in the macro channels reach 90%, worst 100.0% (M2 x 54.72 y 53.58 um east edge)

The M2 edges have 2 to 4 free tracks of 15, where the tree's adders and registers are packed
at up to 0.65 of the area. The placement picture shows the cause. The cells take about
1,250 um2 of the 6,250 um2 between the SRAM keep-outs (20%), yet the density target of 0.65
let the tree logic heap in the south half of each channel, near the ports.

.. image:: img/eq_lane_channels_0.png
   :width: 300

Attempts
--------

The pictures show the worst share of each channel gcell over its layers, from blue (empty)
through yellow to red (90% or more), with the SRAMs in grey (``scripts/check_channels.py
BUILD SETTINGS --picture PNG``).

1. ``eq_lane_channels_1``: ``place_density`` from 0.65 to 0.40. The logic spreads along
   the SRAM pin columns over the whole height, and 11 of the 12 edges clear. The one left,
   M2 at x = 71.25 um and y = 45.60 um (4 routes on 4 free tracks), lies in front of the east
   SRAM column of position 1. The first core M5 strap pair stands at x = 71.58 um, 1.1 um from
   that column's pin edge, and its via stacks take most of M2 there, right where the adders
   that read the SRAMs stand against the keep-out.
2. ``eq_lane_channels_2``: as 1, with the SRAM keep-out widened from 1.08 to 1.62 um so that
   it covers the strap column. That edge clears, but a cluster of six scan flops of the tree
   registers at x = 64.41 um and y = 54.15 um leaves M2 with 2 free tracks (2 routes). The
   narrower east strip and longer paths cost setup: -3.2 ps at SS after routing.
3. ``eq_lane_channels_3``: as 2, with every cell padded by one site on each side in placement
   and legalization. Two edges reach 90% (M2 at 100% with 3 free tracks, M3 at 90.0%), and
   hold at FF after routing falls to -0.9 ps.

.. image:: img/eq_lane_channels_1.png
   :width: 300

Each fix moves the last hot edge to another heap of cells, and none gives a clean grid. The
first gives the best timing and changes only one setting of the lane, so the lane keeps
``place_density`` 0.40 with the keep-out and padding as before. The target stays missed by
one edge (``signoff/pending``): M2 at x = 71.25 um, where the strap vias meet the adders at the
pin edge.

================================  ===========  ===========  ===========  ===========
Channel run                       channels_0   channels_1   channels_2   channels_3
================================  ===========  ===========  ===========  ===========
Worst edge, M2                    100.0%       100.0%       100.0%       100.0%
Worst edge, M3                    100.0%       83.3%        81.8%        90.0%
Worst edge, M4                    90.0%        87.5%        85.7%        85.7%
Worst edge, M5                    83.3%        75.0%        75.0%        66.7%
Worst edge, M6                    66.7%        66.7%        77.8%        66.7%
Edges at 90% or more              12           1            1            2
Setup WNS, SS, routed (ps)        +20.2        +28.1        -3.2         +33.8
Hold WNS, FF, routed (ps)         +5.1         +2.3         +7.9         -0.9
Design area over the core         45%          45%          45%          45%
================================  ===========  ===========  ===========  ===========

The timing in this table is the routing stage's, on extracted wires before the timing ECO.

Two more attempts
-----------------

Two later runs, on commit ``8734ee8`` with the settings below added in a scratch copy and the
same commands at ``PNR_THREADS=4``, went after the causes that the first three had shown.

4. ``eq_lane_channels_4``: as 1, with the core M5 strap pairs started 1.2 um into the core
   (``add_pdn_stripe -offset 1.2`` in place of 0.3, same pitch), so that no pair stands in the
   last 1.5 um before an SRAM keep-out on its pin side. The pair at x = 71.58 um had stood
   0.16 um before the keep-out of the east column of position 1; with the new offset the pairs
   nearest the pin edges stand inside the SRAM halos or 2 um and more away. The edge at
   x = 71.25 um clears, and two others reach 100%: M2 at x = 61.56 um, y = 38.76 um (3 routes on
   3 free tracks) and at x = 68.40 um, y = 59.28 um (2 on 2), each in front of four
   ``SDFHx1`` scan flops side by side.
5. ``eq_lane_channels_5``: as 4, with two sites of placement padding on each side of every
   ``SDFHx*`` and ``FAx1`` cell, the only masters of the lane with pins or obstructions on M2
   (a scan flop has D, SE and SI on M2, so a row of them leaves 2 to 3 of a gcell edge's 15 M2
   tracks free). Three edges reach 90%: M2 at 100% at x = 60.42 and x = 66.12 um, y = 21.09 um
   (3 routes on 3 free tracks, scan flops and AO32 gates by the south port strip), and M3 at
   90.9% at x = 29.07 um, y = 76.38 um.

.. image:: img/eq_lane_channels_5.png
   :width: 300

==============================  ===========  ===========
Channel run                     channels_4   channels_5
==============================  ===========  ===========
Worst edge, M2                  100.0%       100.0%
Worst edge, M3                  83.3%        90.9%
Worst edge, M4                  70.0%        75.0%
Worst edge, M5                  75.0%        83.3%
Worst edge, M6                  66.7%        77.8%
Edges at 90% or more            2            3
Setup WNS, SS, routed (ps)      +31.7        +28.2
Hold WNS, FF, routed (ps)       +4.9         +9.0
==============================  ===========  ===========

The worst edges left are always M2 edges with two to four free tracks, where cells with M2
pins stand side by side; each change moves them to another such group. Neither setting was
kept: the lane stays as in attempt 1, so that its layout, its records and the top built on its
views stay those of the sign-off runs.

Sign-off
--------

The final layout of the first attempt (``make LEVEL=eq_lane layout PNR_THREADS=4``) passed
every check of ``eq_lane_signoff_4`` but the record, because the wires grew by 5.0%::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 1.3227e+05, recorded as 1.2602e+05 (within 2.52e+03)

The spread logic is the reason, so the figures were recorded again in ``eq_lane_signoff_5``
(``signoff run signoff/eq_lane.toml --record``), which ended with the same figures::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================================  ======================  ======================
Sign-off run                      eq_lane_signoff_3       eq_lane_signoff_4
================================  ======================  ======================
Setup WNS, func, SS (ps)          +25.6                   +29.5
Setup WNS, func, TT / FF (ps)     +125.6 / +162.7         +113.3 / +155.8
Hold WNS, FF / TT / SS (ps)       +5.1 / +16.1 / +29.1    +10.0 / +18.4 / +32.5
Setup WNS, shift, SS (ns)         +5.70                   +5.68
Static IR drop                    0.64%                   0.61%
Utilization                       46.7%                   46.6%
Cells (no taps or fill)           10,159                  10,044
Wire length (um)                  126,020                 132,269
Power (mW)                        58.5                    58.5
Port register skew (ps)           5.3                     3.7
SLVT share of cells               8.5%                    10.0%
================================  ======================  ======================

``make check-floorplan`` passes (utilization 45.3% after placement against 46%), and
``make LEVEL=eq_lane check-vt`` on the final DEF gives 10.0%.

Release 1.3: M2 relief
----------------------

Release 1.3 takes most hold repair off the lane's update inputs (specification, section
Partition hold budgets), and the placement that follows put two full adders (``FAx1``) in the
two rows of one gcell row against the keep-out of the west SRAM column of position 0. The
nominal lane, which passed in release 1.2 (worst edge 83.3%), then kept one M2 edge at 100%,
and the faster lane one as in release 1.2. Runs on the lane from synthesis to the final layout
(``make LEVEL=eq_lane layout``, both grades), judged with ``make check-channels``:

- ``lane_chan_13_1``: commit ``2d4d461`` at ``PNR_THREADS=4``. Nominal: M2 at x = 10.26 um,
  y = 39.90 um (east edge) at 100%. Faster: M2 at x = 55.29 um, y = 61.56 um at 100%.
- ``lane_chan_13_2``: as 1, with two sites of padding on each side of every movable ``FAx1``,
  ``SDFHx1``, ``XOR2x1`` and ``XNOR2x1``. Nominal: one M2 edge at 100% (x = 15.39 um,
  y = 50.16 um); faster: five edges (M2 two, M4 one, M6 two). Not kept.
- ``lane_chan_13_3``: as 1, with the global router's M2 capacity adjusted by 0.3. The check
  takes an edge's free tracks from the router's own capacity, so 39 edges reached 90%. Not kept.
- ``lane_chan_13_4``: commit ``2d4d461`` at ``PNR_THREADS=8``, the release's thread count: the
  same edges as in 1, nominal 5 routes on 5 free of 15 tracks, faster 2 on 2.

The cells in the two gcells of each edge show the cause. A scan flop (``SDFHx1``), a full adder
(``FAx1``) and a clock gate (``ICGx4``) have pins and obstructions on M2 in long horizontal bars
(a scan flop's span 1.27 um of its 1.35 um on 5 of the row's 7 tracks), and the router takes a
bar's track from the edges of every gcell that the bar touches. At the faster edge two scan flops
stand in the two rows of the gcell row, over the boundary (``pair[94]`` and ``sum[22]``). At the
nominal one two full adders stand just east of the boundary, at the keep-out's edge, and still
take 10 of its 15 tracks, so the router also takes the edge west of a bar's first gcell. The
global routes then fill the tracks that are left. Padding spreads such cells along a row but
not across the rows, and lower densities and a wider keep-out moved the group elsewhere.

- ``lane_chan_13_5``: commit ``2d4d461`` with a first M2 relief at ``PNR_THREADS=8``: after the
  repair on the global routes, every M2 edge that cell bars crossing its boundary take at least
  7 tracks of, and that the global routes fill to within one track, has one of its movable cells
  moved sideways, clear of the others' bars, then legalized and routed again incrementally,
  three passes. Faster: PASS, M2 worst 75.0% (the passes moved 67, 32 and 24 cells). Nominal:
  the edge stayed, since the adders' bars do not cross its boundary (51, 18 and 14 cells
  moved; setup +40.6 ps at SS and hold +9.0 ps at FF after the ECO stage).
- ``lane_chan_13_6``: commit ``e59893f``, the relief that counts a bar against every edge of
  the gcells that it touches and the edge west of its first one, and moves the cell off both
  gcells of the edge. Nominal: PASS, worst edge 85.7% (M2 at x = 10.26 um, y = 38.19 um); the
  passes moved 101, 71 and 52 cells. Faster: PASS, worst 81.8% (M3), M2 62.5%; 119, 71 and 50
  cells. This is the flow of release 1.3.

=============================  =================  =================  =================  =================
Lane channels                  13_4 nominal       13_4 faster        13_6 nominal       13_6 faster
=============================  =================  =================  =================  =================
Worst edge, M2                 100.0%             100.0%             85.7%              62.5%
Worst edge, M3                 83.3%              81.8%              83.3%              81.8%
Worst edge, M4                 77.8%              75.0%              77.8%              75.0%
Worst edge, M5                 83.3%              75.0%              83.3%              75.0%
Worst edge, M6                 66.7%              66.7%              66.7%              77.8%
Edges at 90% or more           1                  1                  0                  0
Setup / hold WNS after ECO,    not read           not read           +35.2 / +9.0       +25.2 / +10.5
SS / FF, flow (ps)
=============================  =================  =================  =================  =================

The pictures show the worst share of each channel gcell over its layers in ``lane_chan_13_6``,
nominal on the left and faster on the right.

.. image:: img/eq_lane_channels_relief.png
   :width: 300

.. image:: img/eq_lane_channels_relief_fast.png
   :width: 300

The relief passes do not converge: each moves fewer cells, and the third still moves 52 and 50,
all but 3 of them in the update strip by the east edge, outside the channels, where the port
registers stand in every row. The release runs judge
the result.

Not checked
-----------

The top level was not run again with the new lane views, so flat timing, the top's sign-off
and the top's port skew still rest on the lane of ``eq_lane_signoff_3``. The training
partition's routing stage was run again from the main build's clock tree database with the
new reports, and its routed DEF came out byte for byte the same. The router's allowance for
pin access is counted with the blocked tracks, so an edge's free tracks depend on the cells
that stand in its gcells.
