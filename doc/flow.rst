Implementation flow
===================

Each hardened level (eq_lane, eq_train and the top bojnice_eq) is built by
the same sequence of Tcl scripts, one for each stage. The partitions go on
from placement through the clock tree, routing and a timing ECO to a
filled layout, its GDS and the views that the top reads. Make drives the stages and redoes a stage only when the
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
   make LEVEL=eq_lane layout           # on to the final layout, GDS, views and picture
   make LEVEL=eq_lane signoff          # the same, then the whole sign-off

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
``cts``        ``flow/cts.tcl``                ``cts.odb``, ``cts.def``, tree and path reports
``route``      ``flow/route.tcl``              ``route.odb``, ``route.def``, ``route.spef``, congestion
``eco``        ``flow/eco.tcl``                ``eco.odb``, ``eco.def``, ``eco.v``, ``eco.spef``
``finish``     ``flow/finish.tcl``             ``final.odb``, ``final.def``, ``final.v``
``gds``        ``scripts/def_to_gds.py``       ``final.gds``
``views``      ``flow/views.tcl``              ``views/LEVEL.lef``, ``views/LEVEL_CORNER.lib``, SPEF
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
line up with the tracks. The SRAMs of a lane column stand at least
0.072 um apart, because their M4 obstructions are wide metal and need that
spacing. Abutted, they left 12 spacing violations in the router, one
between each pair. The rounding of the core height absorbs the gaps.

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
(``BUFx3_ASAP7_75t_L``), which joins the strip of its port's registers,
repair fixes slew, load and fanout, setup is repaired, and detailed
placement legalizes. Without the strip the lane's update buffers landed
west of the east SRAM column, so that each update bit crossed the column
three times and global routing overflowed there. Hold waits for the clock tree.
The stage fails on a constraint warning from ``check_setup`` (an
unconstrained endpoint, a missing delay, an unclocked register), on an SRAM
that is not fixed inside the core, on a cell without a supply connection,
and on a grid with unconnected shapes. It reports timing twice: as the flow
sees it, with ``scan_en`` free, and in the functional mode, with
``scan_en`` at 0. Clocks are still ideal at this stage.

==========================  ==========  ==========
Placed, ideal clocks        eq_lane     eq_train
==========================  ==========  ==========
Setup WNS, func (ps)        +84.2       +7.8
Setup TNS, func (ps)        0           0
Setup WNS, flow (ps)        +56.5       -1.9
Hold WNS (ps)               +18.6       +18.6
Cells with taps             10,768      26,365
SLVT share of cells         15.2%       8.1%
Utilization                 45.4%       50.0%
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

Clock tree
----------

From the clock tree on, every stage times two corners in one session: the
slow Liberty for setup and the fast one for hold, each with the SRAM's
typical view. The register tree is built from a ``BUFx16f_ASAP7_75t_L``
root and ``BUFx12f_ASAP7_75t_L`` buffers at most 40 um apart, with its skew
bounded to 15 ps and its leaves aiming at 45 ps of slew. Then you see the
registers within a few ps of their mean arrival, which is what the port
budgets count from. The settings are in the ``Clock tree`` group of
``flow/LEVEL.cfg.tcl``.

The SRAM clock pins and the SRAM write gates are taken off the clock net
before the tree is built, since the tree builder would put the SRAMs on a
macro tree of their own. Once the register tree stands they get a branch
of two levels: a buffer for each SRAM column, which also clocks the
column's write gates, and a buffer beside each SRAM's read clock pin. The
column buffer is fed from the tree net that is nearest to it and arrives
about 160 ps before the registers' mean at the slow corner
(``sram_clock_lead`` plus ``sram_branch_delay``). The SRAMs are then clocked
ahead of the registers, which meets their 50 ps hold on every input
without padding and gives the read data more of its stage. Each write gate
is sized to ``ICGx4_ASAP7_75t_L`` and moved beside its SRAM's write clock
pin, which it drives alone.

The constraints are then read again with ``clock_tree_built`` set, so that
the port budgets count from the mean arrival of the tree. Repair fixes
slew and load, repairs setup in the functional mode (``scan_en`` held at
0) and hold with ``scan_en`` free, which covers the shift paths too. Hold
repair may use the kit's delay cells (``HB1xp67``, ``HB2xp67``), which the
platform keeps from every other use. In a trial on the lane they cut the
hold cells at the tree from 1,658 to 944.

================================  ==============  ==============
After the tree, estimated wires   eq_lane         eq_train
================================  ==============  ==============
Mean register arrival, SS (ps)    207.1           308.7
Registers about the mean (ps)     -3.4 to +6.1    -13.0 to +10.5
SRAM read clocks, SS (ps)         -66 to -51      -70 to -43
SRAM write clocks, SS (ps)        -42 to -27      -46 to -19
Clock pin slew, SS (ps)           52.9            63.7
Setup WNS, SS, func (ps)          +41.7           +30.1
Hold WNS, FF (ps)                 +10.0           +9.5
================================  ==============  ==============

The first lane tree hung each SRAM's read clock on the leaf net of its
write gate. That net then carried 25 fF more for each pin, the window
registers behind it arrived 50 ps late, and hold repair stopped at its
buffer limit with 66 ps still missing on the window inputs.

Routing
-------

Global routing uses M2 to M6, and M4 to M6 for the clock. The wires that
it finds around the strips and SRAMs can leave a small driver over its
slew limit, so slew, setup and hold are repaired once more on the global
routes, and the touched nets are routed again incrementally. The stage
then reports the overflow and the usage of every layer in each macro
channel (``route.congestion.rpt``), and stops if a layer of a channel
reaches ``channel_usage_limit`` (90%). A channel is the space that a
column of SRAM pins faces, up to the next column or the core edge, over
the height of the column.

Detailed routing uses M2 to M6. The kit's technology LEF has no antenna
rules, so the antenna check finds nothing; a violation would be repaired
with metal bridges, as the kit has no diode cell. The stage saves its
database before it extracts, because extraction drops the router's patches
from the database. The extracted parasitics go to the timer through
``route.spef``, which is read once for each corner.

Timing ECO
----------

``flow/eco.tcl`` times the routed layout on ``route.spef``. If setup in
the functional mode or hold misses ``eco_setup_margin`` or
``eco_hold_margin`` (5 ps), it repairs both on the extracted wires with
every placed cell locked, so that only new and resized cells move. It then
destroys the wires of every net whose pins changed or moved, routes them
again globally and in detail, and extracts the result. Otherwise it saves
the layout unchanged. On the lane it took setup at SS from -6.3 ps to
+24.5 ps with 9 buffers and 19 hold cells, and routed 56 nets again.

Final layout and views
----------------------

``flow/finish.tcl`` fills every gap in the rows with ``FILLER`` and
``FILLERxp5`` cells of all three threshold flavours, since each flavour
has its own implant, keeps the taps, checks the placement and writes
``final.odb``, ``final.def`` and ``final.v``. ``scripts/def_to_gds.py``
streams ``final.def`` in KLayout with the kit's layer map and replaces each
cell's abstract with its layout from the kit's GDS. The fakeregfile has no
layout, so it stays an empty cell, which sign-off takes as a black box at
its LEF pins.

``flow/views.tcl`` writes the partition's views for the top, one corner in
each session, because with several corners loaded every timing model
would get the slow clock-to-output. It reads a copy of the level's
constraints without ``set_driving_cell``, which the model would otherwise
count into every arc, extracts the final layout and writes
``views/LEVEL_CORNER.lib`` and ``views/LEVEL_CORNER.spef`` for the slow,
fast and typical corners. The slow session also writes ``views/LEVEL.lef``,
whose pins are those placed on the edges and whose supply pins are the M6
straps. Every layer from M1 to M6 is blocked over the block, so the top
crosses it on M7.

Results
-------

The lane signs off in every item of the layout and timing groups. The
figures are sign-off's, on the extracted final layout.

==============================  ============================
eq_lane, sign-off               Value
==============================  ============================
Setup WNS, func, SS (ps)        +29.3
Setup WNS, func, TT / FF (ps)   +109.8 / +152.4
Hold WNS, FF / TT / SS (ps)     +10.2 / +18.5 / +30.8
Setup WNS, shift, SS (ns)       +5.68
Clock pin slew, TT (ps)         42.4
Port register skew (ps)         5.4
Router and DRC violations       0
Static IR drop                  0.62%
Utilization                     46.5%
Cells (no taps or fill)         9,802
SLVT share                      12.8%
Global-route usage in channels  32.1% or less on every layer
==============================  ============================

Not yet done
------------

eq_train does not route. Global routing of the placed partition ends with
18,804 gcell edges short of tracks, and reports 57% of the die above what
detailed routing can fill. The vertical layers carry most of it (M3 59%
and M5 65% of their capacity over the whole die), and about 1,500 nets
cross each SRAM row, where the two SRAM columns block M1 to M4 over 16.7 um
of the 40.6 um core. About 510 of them are the new entries
(``s3_data``), each of which reaches the four update copies at the
corners, 150 to 190 are old entries (``s2_old``) on their way to the host
read multiplexer at the south edge, and about 200 run from update copy
registers to pins far from them. A trial with the two SRAM columns
staggered in height, a fence for each lane's copy and samples in its own
half of the edge, and pins three tracks apart left 192 gcell edges short
and 69% of the die above what detailed routing can fill, and detailed
routing still stood at about 24,000 violations after 25 minutes. The
partition needs fewer wires across its height or more area before its
back end can go on.

The lane's gate-level runs in sign-off stop at time 0 when every register
starts at 1, on the assertion that the register window of the top checks
training register accesses with (``eq_regs.sv``, line 192), with the
synthesized and the final netlist alike. The RTL runs pass.
