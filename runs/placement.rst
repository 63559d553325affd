Placement of every level
========================

Runs ``place_lane_2``, ``place_train_3`` and ``place_top_1``: each level from RTL through
placement at 0.9475 ns, at the slow corner with scan flops, clock gates, 5% derates and 28 ps of
setup uncertainty, with ideal clocks (``make LEVEL=NAME place``). The top places the partitions
as blocks from abstracts of their placed databases, so its figures are estimates.

=========================  ==========  ==========  ==============
Placed, ideal clocks       eq_lane     eq_train    bojnice_eq
=========================  ==========  ==========  ==============
Setup WNS, func (ps)       +84.2       +7.8        +35.3
Setup TNS, func (ps)       0           0           0
Hold WNS (ps)              +18.6       +18.6       +6.4
Utilization                45.4%       50.0%       not set
SLVT share of cells        15.2%       8.1%        4.7%
=========================  ==========  ==========  ==============

Every level meets the plan's bar of -47 ps at placement.

Worst paths
-----------

Before the fixes, eq_train missed by 119 ps on the leaky update (see the trial synthesis record)
and, with setup repair added to the placement stage, by 15 ps. After the leak and rounding moved
a stage earlier, its worst paths run from the last flop of a chain to its ``scan_out`` pin and
from the step register of stage 2 to the new entry of stage 3.

In the lane the worst functional paths run from the tap sum through the slicer to the sample
error register. An earlier lane run had its port buffers west of the east SRAM column, so that
every update bit crossed the column three times; the buffers now join their port's strip.

The top's worst paths are the statistics adders (855 ps of logic from the squares to the lane
sums), ``scan_en`` into ``u_lane2``, and ``u_lane0`` to ``scan_out[0..3]``.

Not checked at this stage
-------------------------

Clocks are ideal, so skew and hold at the SRAMs are open until the clock tree. The top's scan
chains were first two of 1,029 flops each, over the limit of 1,000, and are now three.
