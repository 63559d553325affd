Trial synthesis
===============

Runs ``synth_lane_1``, ``synth_train_1`` and ``synth_top_1``: the first synthesis of every level
at full size, at the slow corner with LVT, RVT and SLVT cells, before scan insertion (``make
LEVEL=NAME synth``).

====================  =============  =================  =========
Level                 Cells planned  Cells synthesized  Registers
====================  =============  =================  =========
``eq_lane``           21,000         5,892              1,694
``eq_train``          20,000         16,650             5,154
``bojnice_eq`` (own)  11,000         9,183              2,177
====================  =============  =================  =========

The lane comes out at about a quarter of its planned size. Its logic is what the specification
asks for: 16 replica read ports, two trees of eight 16-bit fields, the slicer and the sample
delay registers, and most of its area is the 16 SRAMs. The cell count grows in layout with scan
flops, port buffers, taps and hold buffers (the routed lane has 9,802 cells without taps and
fill). The plan allows ``TAPS`` to move within 3 to 5 after trial synthesis. At 5 taps a lane
would hold 20 SRAMs and about a quarter more logic, which is still far below the plan, and the
overlap link and the macro count would then depart from the required 36 bits and 72 SRAMs. So
``TAPS`` stays 4, and the outlines follow from the measured cell area at the utilization
targets (lane 86.4 x 127.4 um, eq_train 40.6 x 265.7 um, see the flow guide, section Floorplan).
No logic was added to reach a size.

The first eq_train RTL missed the clock by 119 ps at placement on the leaky update, from the leak
register of stage 2 through the update and its saturation to the new entry of stage 3. The leak
shift and the rounding of the step were moved into the stage before, in their own modules, at
a cost of about 570 flops; the cycle timing of the interface is unchanged.
