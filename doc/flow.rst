Implementation flow
===================

Each hardened level (eq_lane, eq_train and the top bojnice_eq) is built by
the same sequence of Tcl scripts, one for each stage, from its RTL to a
placed database. Make drives the stages and redoes a stage only when the
content of one of its inputs has changed. The tools that run each stage,
and their versions, are listed in ``tools/README.rst``.

Running the flow
----------------

Choose the level with ``LEVEL`` (``eq_lane`` by default). Every result and
log goes to ``build/flow/LEVEL/``.

.. code-block:: sh

   make LEVEL=eq_lane place            # synthesis through placement
   make LEVEL=eq_lane check-floorplan  # floorplan and scan targets
   make LEVEL=eq_lane lec              # placed netlist against the RTL
   make LEVEL=eq_lane early            # sign-off's early constraint check
   make ci-flow                        # all four on the lane, as CI runs them

=============  ==============================  ==================================================
Target         Script                          Saves in ``build/flow/LEVEL/``
=============  ==============================  ==================================================
``synth``      ``tools/synth.tcl``             ``synth.v``, ``synth/`` (hints, counts)
``floorplan``  ``flow/floorplan.tcl``          ``floorplan.odb``, ``floorplan.def``
``pins``       ``flow/pins.tcl``               ``pins.odb``, ``pins.def``
``pdn``        ``flow/pdn.tcl``                ``pdn.odb``, ``pdn.def``
``scan``       ``flow/scan.tcl``               ``scan.odb``, ``scan.def``, ``scan_chains.txt``
``place``      ``flow/place.tcl``              ``place.odb``, ``place.def``, ``place.v``, reports
``picture``    ``scripts/layout_picture.tcl``  ``place.png``
=============  ==============================  ==================================================

Each stage keeps a stamp (``STAGE.sum``) with the SHA-256 of its scripts,
the level's settings and the stamp of the stage before it. A stage runs
again when its stamp changes, so editing a comment in ``flow/pins.tcl``
redoes pins, grid, scan and placement but not synthesis or the floorplan.
A stage that fails prints the end of its log, and the log stays in
``build/flow/LEVEL/STAGE.log``.

The settings of a level are in two files. ``flow/LEVEL.mk`` names the RTL
files, the reset inputs and the clock ports for synthesis and the
equivalence check. ``flow/LEVEL.cfg.tcl`` holds the layout settings,
grouped by stage.

Constraints
-----------

Each level has one constraint file, ``constraints/LEVEL.sdc``, and a short
file for each sign-off mode (``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``)
that sets ``sdc_mode`` and reads it. Synthesis and layout read the level's
file directly. ``scan_en`` is then free, so the layout times the shift paths
at the functional clock as well and repairs their hold. The functional mode
holds ``scan_en`` at 0 and the shift mode at 1, with every clock at 10 ns.

All times are in ps and all loads in fF. Every mode has 28 ps of setup
uncertainty and 8 ps of hold uncertainty, and 5% early and late derates on
cells and nets. The SRAM has only a typical view, so its delays are derated
by 10% either way and its setup and hold times are raised by 10%. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. Port
delays count from the mean clock arrival at the registers
(``at_mean_arrival`` of sign-off's SDC helper).

===============  ======================================  ==========  =========
Level            Ports                                   Func        Shift
===============  ======================================  ==========  =========
eq_lane          every port, scan included               600         4000
eq_train         every port, scan included               600         4000
bojnice_eq       ``code_*`` in                           426         4000
bojnice_eq       ``ovl_in``, ``ovl_out``                 616         4000
bojnice_eq       ``soft_*`` out                          379         4000
bojnice_eq       ``axi_*`` (on ``aclk``)                 853         4000
bojnice_eq       ``rst_n``, ``scan_*`` (on ``clk``)      379         4000
bojnice_eq       ``aresetn``, bit 24 of ``scan_*``       758         4000
===============  ======================================  ==========  =========

The partitions register every port, so 600 ps of the 947.5 ps cycle go to
the other side and to the wire between partitions, and about 347 ps stay
inside at each end. Scan ports need only 40% of the period and get the
same 600 ps. Minimum delays are 0 everywhere.

Floorplan of the lane
---------------------

The lane holds two positions. Each position's eight SRAMs stand in two
columns of four, with their pins facing a channel between the columns that
holds the position's read registers and adder tree. Banks 0 to 3 form the
west column and banks 4 to 7 the east column, north to south. The
fakeregfile_64x64 has all its signal pins on its west edge, so a west
column is mirrored (``MY``) and an east column is not (``R0``). The two
positions' groups stand side by side, so the four columns run pins east,
pins west, pins east, pins west, and the middle two columns stand back to
back.

Three strips between the SRAMs and the core edge hold the port registers,
fenced so that the placer keeps them beside their pins. A register belongs
to a strip when it reads or drives one of the strip's ports, directly or
through buffers and inverters:

=========  ==============================  ==============================  ===========
Strip      Registers                       Pins                            Size (um)
=========  ==============================  ==============================  ===========
North      window codes (60)               ``win_*``                       86.4 x 4.9
East       update address and data (560)   ``upd_*``                       4.2 x 127.4
South      soft values, errors, samples    ``soft_*``, ``err_*``,          86.4 x 9.4
           (235)                           ``samp_*``
=========  ==============================  ==============================  ===========

The east edge faces eq_train for lanes 0 and 1. Lanes 2 and 3 are the same
block placed mirrored at the top, so their update pins face eq_train too.
Clock, reset and scan pins are on the south edge. Each bus is placed as one
group in bit order (``set_io_pin_constraint -group -order``), on M4 on the
east edge and on M5 on the north and south edges, two tracks apart.

The outline follows from the synthesized netlist. The core height is the
stack of four SRAMs (4 x 28 = 112 um) with the north strip (5.4 um) and the
south strip (8.1 um), rounded up to 2.16 um, which is a whole number of
rows (0.27 um) and of M4 tracks (0.048 um): 127.44 um. The core area is the
synthesized cell area times a growth factor, plus the SRAMs, divided by the
target utilization (46% for the lane, 50% for eq_train). The growth factor
covers scan flops (0.3645 um2 against 0.2916 for the plain flop), port
buffers, taps and repair. It is 1.45 for the lane and 1.35 for eq_train,
which has fewer ports for its size, and both were set so that the placed
utilization lands within half a point of the target. The width follows from
area and height, rounded up to 0.432 um (whole sites and M5 tracks). What
the SRAM columns and the 6 um east strip leave of the width is shared
equally by the two channels.

=================================  ====================  ====================
Quantity                           eq_lane               eq_train
=================================  ====================  ====================
Synthesized cells                  5,892                 16,650
Registers                          1,694                 5,154
Clock gates                        17                    15
Synthesized cell area (um2)        905.4                 2,578.0
SRAMs (234.1 um2 each)             16                    8
Core area needed (um2)             10,996                10,706
Core (um)                          86.400 x 127.440      40.608 x 265.680
Die, 1.08 um margin (um)           88.560 x 129.600      42.768 x 267.840
Channel width (um)                 23.48                 11.94
Utilization after placement        45.4%                 49.8%
=================================  ====================  ====================

The SRAMs keep 1.08 um of rows clear on their sides and 0.54 um above and
below, and their y positions are on the M4 track grid, so that their pins
line up with the tracks.

Note that the lane was planned at about 21,000 cells and synthesizes to
about 5,900, so at 46% utilization it comes out narrower than planned
(86 um against about 120 um). eq_train, planned at about 20,000 cells,
synthesizes to about 16,700 and comes out at 41 um against about 37 um.

Floorplan of eq_train
---------------------

eq_train stands between the lane columns and spans the height of two lane
dies (129.6 um each) and the 8.64 um channel between them, so its die is
267.84 um tall (core 265.68 um) rather than derived from its SRAMs. Its
eight SRAMs form two columns of four that stand back to back in the middle,
banks 0 to 3 with their pins west towards lanes 0 and 1 and banks 4 to 7
with their pins east towards lanes 2 and 3. The SRAMs of a column are
spread 44 um apart, so that each bank's read-modify-write logic lies beside
its own pins. The samples of lane N and the update copy for lane N
(``sampN_*`` and ``updN_*``) are placed on the edge that faces that lane,
in the half of the height where that lane stands. The sample registers and
update copies of lanes 0 and 1 are fenced into the west channel and those
of lanes 2 and 3 into the east channel. The register bus, tables-ready,
clock, reset and scan pins are on the south edge.

Power grid
----------

Every partition carries M1 and M2 rails along the rows, M5 straps north to
south and M6 straps east to west, both at a pitch of 5.4 um, with VDD and
VSS side by side. The M6 straps are the partition's supply pins, which the
top joins from M7. The SRAM supply pins are M4 bars across the whole macro.
A grid of its own over each SRAM adds M5 straps every 2.4 um, which land on
the bars and meet the core's M6 straps. Without them the core's M5 straps
stop at the SRAM and only the bars at its pin edge are fed.

Scan
----

After the grid, each plain flop is replaced by its scan twin
(``DFFHQNx1`` by ``SDFHx1``, and likewise by size and threshold), with its
enable on ``scan_en``. Synthesis maps only LVT ``DFFHQN`` flops, so every
flop has a twin. A first global placement then gives positions, and the
flops of each clock are cut into vertical stripes of equal count, one for
each chain, and each stripe is walked in a serpentine of 5 um rows. The
chain starts at its ``scan_in`` bit and ends at its ``scan_out`` bit, whose
constant driver from the RTL is removed. The scan flops have only an
inverted output, so the shifted data inverts at every stage.

========  =======  =====  ===================
Level     Clock    Bits   Flops in each chain
========  =======  =====  ===================
eq_lane   clk      0-3    424, 424, 424, 422
eq_train  clk      0-5    859 in each
========  =======  =====  ===================

``scan_en`` reaches every scan flop and every SRAM port gate. Repair builds
its buffer tree at placement, so that the port drives a single buffer.

Placement
---------

Placement is timing driven at the slow corner. Every port gets a buffer
(``BUFx3_ASAP7_75t_L``), repair fixes slew, load and fanout, setup is
repaired, and detailed placement legalizes. Hold waits for the clock tree.
The stage fails on a constraint warning from ``check_setup`` (an
unconstrained endpoint, a missing delay, an unclocked register), on an SRAM
that is not fixed inside the core, on a cell without a supply connection,
and on a grid with unconnected shapes. It reports timing twice: as the flow
sees it, with ``scan_en`` free, and in the functional mode, with
``scan_en`` at 0. Clocks are still ideal at this stage.

==========================  ==========  ==========
Placed, ideal clocks        eq_lane     eq_train
==========================  ==========  ==========
Setup WNS, func (ps)        +54.6       +22.8
Setup TNS, func (ps)        0           0
Setup WNS, flow (ps)        +54.6       -0.8
Hold WNS (ps)               +25.2       +14.8
Cells with taps             10,779      26,306
SLVT share of cells         14.1%       8.5%
Utilization                 45.4%       49.8%
==========================  ==========  ==========

In the lane the worst functional paths run from the tap sum (``sum`` in
``eq_lane_position``) through the slicer to the sample error register
(``samp_err``). In eq_train they run from the last flop of a chain to its
``scan_out`` pin on the south edge, and from the step register of stage 2
(``s2_step``) to the new entry of stage 3 (``s3_data``). The first eq_train
RTL missed by 119 ps at this stage, and by 15 ps once setup repair was
added, on the path from the leak register of stage 2 (``s2_leak``, which
reaches every field of every bank) through the leaky update and its
saturation to ``s3_data``. The present RTL, with that update split into
``eq_lms_leak`` and ``eq_lms_round``, meets the clock.

Checks
------

``scripts/check_floorplan.py`` holds a placed level and its settings to the
floorplan and scan targets. It prints one line for each item and exits 1 on
any failure:

- utilization within 2 points of the target,
- each SRAM in its column, with the column's orientation, inside the core,
  on the M4 track grid and overlapping no other,
- no cell in the SRAM keep-outs,
- every port pattern on the edge that its pin region names,
- signal routing and signal pins within the level's top layer, supply pins
  on M6,
- SLVT at most 35% of the cells,
- each chain at most 1,000 flops, stitched from its ``scan_in`` to its
  ``scan_out`` bit through buffers and inverters, every scan flop on a
  chain, and the planned number of chains for each clock.

To see it fail, give it settings that no longer match the layout. With the
first lane column turned to ``R0`` it reports four failures, one for each
SRAM of that column ("faces its channel (R0)"), and exits 1.

``make lec`` proves the placed netlist equal to the RTL with ``scan_en``
held at 0, the scan outputs taken off both sides and the SRAMs compared at
their pins. Both partitions pass.

Not yet done
------------

The flow ends at placement. Clock tree, routing, extraction and the views
of the partitions are not written yet, so the figures above rest on ideal
clocks and estimated wires, and the SRAM timing on its typical view. The
top level has constraints and synthesis settings but no floorplan yet.
