Top placement with the turned lanes
===================================

Runs ``place_top_2`` to ``place_top_5``: ``make LEVEL=bojnice_eq place`` with ``u_lane0`` R0,
``u_lane1`` MX, ``u_train`` R0, ``u_lane2`` MY and ``u_lane3`` R180. Each lane stands at the
height where its first sample pin meets the partner pin of ``u_train``, and the floorplan
checks the rest of the row::

    flow: u_lane1 meets u_train on 657 pins, 0 of them off their partner's height
    flow: channel u_lane1 to u_lane0 8.616 um high

The first attempt stopped on three constraint warnings. The top has had three ``clk`` chains
and its ``aclk`` chain on bit 25 since its chains were split, but the constraints still timed
bit 24 on ``aclk`` and left ``scan_in[25]`` and ``scan_out[25]`` without a delay. Bit 25 is now
the ``aclk`` chain in the constraints and the flow guide.

Budgets between partitions
--------------------------

Each partition's constraints allow 600 ps outside it, so a signal must reach a partition's
input pin within 600 ps of the clock, and a partition's output must leave 600 ps for the wire
and the receiving register. The table gives the latest arrival at any partition input and
the longest time after any partition output, at placement with ideal clocks.

================================  ============  ============  ============  ============
Run                               place_top_1   place_top_2   place_top_3   place_top_5
================================  ============  ============  ============  ============
Lanes                             all upright   south turned  south turned  south turned
Window pins of a lane             north edge    north edge    south edge    south edge
Setup WNS, func, SS (ps)          +35.3         +51.1         +57.3         +41.8
Setup WNS, flow (ps)              +29.2         +39.3         +55.4         +32.0
Hold WNS (ps)                     +6.4          +7.0          +8.9          +4.7
Latest input arrival (ps)         518.6         679.2         627.1         581.3
Longest time after output (ps)    572.3         567.6         620.1         641.2
================================  ============  ============  ============  ============

In ``place_top_2`` the south lanes' window pins faced the die's south edge, and the window
codes of ``u_lane3`` crossed both lanes of the column to arrive at 679 ps. The lane's window
pins then moved to its south edge (see the lane's record of its pins), so every lane's signal
pins face the channel between the two lanes of its column, and codes and soft values each cross
one lane on M7, about 140 um.

In ``place_top_3`` two single-bit nets that all four lanes share still passed 600 ps. The
window valid bit leaves one register in the south strip for both columns and arrived at 624
to 627 ps, and the soft valid bits of the lanes meet in one gate on their way to the soft
output register at the east end of the south strip, 579 to 620 ps after the lanes' outputs.
Run ``place_top_5`` placed the top again on the final partitions, with eq_train 0.864 um wider
(see its routing record). The window valid bit then arrived within 581 ps, and the soft valid
bits took 595 to 641 ps. They meet the lanes' own timing models with 173 ps or more to spare,
so repair left them on chains of small buffers. Every other signal between partitions stays
within its 600 ps. The die is 247.536 x 295.920 um, 2.16 um taller than before, because the
north strip now keeps its whole 6.48 um.

Routed views
------------

Run ``place_top_4`` placed the top on the views that the partitions' own flows write from
their routed layouts (``PARTITION_VIEWS=routed``)::

    flow: layout setup wns -274.2 ps, tns -2445.4 ps, hold wns 3.8 ps
    flow: func setup wns -118.6 ps, tns -1689.0 ps, hold wns 3.8 ps

The flow's own timing leaves ``scan_en`` free, and the routed model of ``u_train`` asks for
``scan_en`` 195 ps after an ideal clock edge, which no placement can meet. Setup repair spent
itself on that path and left the statistics adders at -118.6 ps. A trial that held ``scan_en``
at 0 during this repair placed at +55.8 ps. It was not adopted, and the top's layout stages
use the placed abstracts until the top has its clock tree.

Unchecked
---------

The top has not been through its clock tree or routing. All figures here rest on abstracts of
the partitions and on the SRAM's typical-only view, so they are estimates.
