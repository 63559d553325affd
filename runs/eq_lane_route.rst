eq_lane routing
===============

Runs ``eq_lane_route_1`` to ``eq_lane_route_4`` and ``eq_lane_eco_1``.

Port buffers outside their strip
--------------------------------

Global routing of the first routed lane failed at the east strip, which
holds the 560 update registers beside the ``upd_*`` pins::

    [WARNING GRT-1285] 1534 nets must cross the edge of the area from (81.5, 31.9) to (88.6, 101.5) um, but at these settings the router counts 1499 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The input buffers that placement puts on every port stood at x = 69.9 to
72.4 um, west of the east SRAM column, so each update bit crossed the
column from its pin to its buffer, back to its register and again to the
SRAMs. Placement now adds each port buffer to the fence of its port's
registers. The buffers then stand at x = 83.4 to 87.2 um, and global
routing ends without overflow, with 32.1% or less of every layer used in
both macro channels.

Abutted SRAMs
-------------

Detailed routing then left 12 violations, one between each pair of
stacked SRAMs, on their M4 obstructions 0.032 um apart::

    violation type: Metal Spacing srcs: inst:g_position\[0\].u_position.g_bank\[2\].u_sram.u_macro inst:g_position\[0\].u_position.g_bank\[3\].u_sram.u_macro bbox = (1.3960, 38.9920) - (9.5560, 39.0240) on Layer M4

Both obstructions are wide metal, which needs 0.072 um. ``sram_gap`` went
from 0 to 0.072 um, and the core height stays 127.44 um.

Slew after extraction
---------------------

Extracted, the routed lane had 112 slew violations, up to 420 ps on the
nets from ``upd_*`` input buffers that hold repair had turned into
``HB1xp67`` cells. Slew, setup and hold are now repaired once more on the
global routes before detailed routing, which leaves none.

================================  =========  =========  =========  =========
Run                               route_1    route_2    route_3    eco_1
================================  =========  =========  =========  =========
Global-route overflow (edges)     408        0          0          0
Router violations                 failed     12         0          0
Setup WNS, SS, extracted (ps)                           +8.9       +24.5
Hold WNS, FF, extracted (ps)                            +6.5       +6.3
Slew violations                                         112        0
================================  =========  =========  =========  =========

The last routing run ended at -6.3 ps of setup at SS, on one path. The
timing ECO repaired it on the extracted wires with 9 buffers and 19 hold
cells, and routed 56 nets again without a violation.
