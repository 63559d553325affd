Partition budgets at the top
============================

Runs ``top_budgets_1`` to ``top_budgets_3``: ``make budgets`` on the top, with the
partitions' routed views, before and after the top's layout stages were given the partitions'
budgets.

Cause
-----

Each partition was signed off with 600 ps of the 947.5 ps cycle outside its pins, counted from
its registers. The top's placement and repair saw only the partitions' timing models, in which
a path at a partition pin also has the slack that the partition left inside. Repair therefore
stopped at the top's own setup figure and left single-bit wires between the partitions and the
top's registers on chains of small buffers. On the signed-off top (``top_signoff_2``) the check
fails::

    budgets: u_lane2 output  645.6 ps of 600.0  u_lane2/soft_data[58] -> u_soft_out.soft_data[186]$_DFF_P_/D
    budgets: u_lane2 output  615.4 ps of 600.0  u_lane2/soft_data[54] -> u_soft_out.soft_data[182]$_DFF_P_/D
    FAIL budgets: final, u_lane2 output 645.6 ps over 600.0 at u_lane2/soft_data[58] (2 pins over)

The path from ``u_lane2/soft_data[58]`` runs through seven ``BUFx2`` and ``load_slew`` buffers
of 44 to 126 ps each. On the placed layout of that run, measured with estimated wires and ideal
clocks, the window ready bit arrived at ``u_lane2/win_ready`` and ``u_lane3/win_ready`` 630.5
and 630.9 ps after the edge. The soft valid bits that placement run ``place_top_5`` found at
641 ps on the placed abstracts were at 476 to 499 ps on the signed-off layout.

The scan pins of the partitions are wired straight to the top's scan ports, which have the
top's own 379 ps budget. The west lanes sit about 230 um from those ports on the east edge, so
their scan pins used up to 649.3 ps. These paths pass no register of the top, and the check
lists them apart.

Fix
---

Placement and the clock tree of the top read ``constraints/bojnice_eq.flow.sdc``. It sets an
input delay on every partition output and an output delay on every partition input of 319.5 ps
(947.5 - 28 - 600) from the top's mean register arrival, so repair sees the budget. Sign-off's
constraints are unchanged, and so is the RTL.

The first attempt (``top_budgets_2`` and ``top_budgets_3``) also read the file in routing and
the ECO stage and held the scan pins. The
scan pins could not meet it (the flow's setup figure was -108.9 ps after the clock tree), so the
routing stage repaired on global routes, which moved the lanes' clock pins to 61 to 88 ps behind
the top's mean and ended with 998 extraction faults in the ECO stage::

    flow: route.repaired slow setup wns -351.8 ps, tns -30959.6 ps, hold wns -1.6 ps
    [ERROR RCX-0577] 998 faults of the layout; no parasitics are kept.

The file is now read by placement and the clock tree only, and leaves the scan pins out.

Figures
-------

The worst functional path per partition and direction, in ps of 600. ``top_budgets_1`` is the
signed-off top. ``top_budgets_2`` is the placement and clock tree of the first attempt, which
also held the scan pins, measured with estimated wires (``BUDGET_STAGE=place`` and ``cts``).
Both of its stages pass the check.

===========  ==========  ==================  ==================  ==================
Instance     Direction   top_budgets_1,      top_budgets_2,      top_budgets_2,
                         final               place               clock tree
===========  ==========  ==================  ==================  ==================
u_lane0      input       516.2               486.4               549.0
u_lane0      output      496.6               549.6               497.3
u_lane1      input       517.2               486.7               549.3
u_lane1      output      499.1               562.8               479.2
u_lane2      input       528.9               535.5               547.1
u_lane2      output      645.6               509.8               467.0
u_lane3      input       543.3               536.0               547.6
u_lane3      output      476.4               514.3               469.0
u_train      input       319.0               309.6               346.7
u_train      output      514.7               445.1               458.0
===========  ==========  ==================  ==================  ==================

The budgets cost the top's own paths. With the first attempt's clock tree, timed with the
functional constraints that sign-off reads and estimated wires, the statistics adders miss::

    budgets: cts func setup wns -69.8 ps tns -1296.4 ps hold 31.0 ps
    u_stats.lane_sum[3][0][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1392.15 1461.92  -69.77 (VIOLATED)

At placement the functional figure fell from -17.6 to -86.1 ps on the same adders. Repair
stopped on the scan paths, which could not meet the budget, so the attempt without them may
recover this. If it does not, the adders need a repair of their own before the budgets.

Routed attempt and withdrawal
-----------------------------

The whole sign-off ``release_2`` (clean checkout of commit ``f001eda``) ran the final flow
constraint, which leaves the scan pins out, through the top's placement and clock tree. The
clock tree met timing (+13.2 ps at SS, hold +9.9 ps at FF), but global routing stopped with
congestion::

    M7              1500607        242374           16.15%             0 /  2 / 1022
    Total          4441662       1227805           27.64%             9 /  6 / 29862
    [WARNING GRT-1285] 1730 nets must cross the edge of the area from (92.9, 19.9) to
    (104.3, 86.1) um, but at these settings the router counts 1205 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The routed top of ``top_route_5`` asked for 594,979 units of the same 4.44 M with no
overflow. The lanes meet ``u_train`` straight across the channels on one M4 track a pin, and
repair on the budgets placed buffers on those nets inside the channel between ``u_lane1`` and
``u_train``, so their wires left their tracks and detoured over every layer. The constraint is
withdrawn: the top's layout stages read the top's own constraints again. A fix would keep repair cells
out of the channels (a placement blockage over them during repair) or register the soft valid
bits per lane, and neither was tried.

Unchecked
---------

No attempt that holds the budgets reached a routed top. The top routed again without the
constraint, on the lane of ``eq_lane_signoff_5`` (run ``top_release_3``), keeps every boundary
path within its budget, so the check passes there::

    PASS budgets: final, every boundary path within its partition's budget: u_lane0 in 504.7 out 425.3,
    u_lane1 in 505.1 out 487.0, u_lane2 in 457.2 out 558.6, u_lane3 in 458.1 out 512.2,
    u_train in 290.3 out 473.4 ps

The flow still does not hold the budgets, so this rests on the layout and must be checked on
every new one, which ``make signoff`` does.
