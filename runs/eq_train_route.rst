eq_train routing
================

Runs ``eq_train_route_1`` and ``eq_train_route_2``. The clock tree of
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

Unfinished
----------

The partition needs fewer wires across its height or more area. The
route, ECO, finish and views stages and sign-off have not run on it.
