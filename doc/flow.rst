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
   make LEVEL=eq_lane signoff-level    # the same, then the level's whole sign-off
   make signoff                        # every level, then the project's own checks
   make handoff                        # views of both revisions (Bojnice-EQ integration notes)
   make LEVEL=bojnice_eq doc/img/bojnice_eq.png  # picture of the top
   make signoff GRADE=fast             # the faster grade, see section Faster grade

=============  ==============================  ==================================================
Target         Script                          Saves in ``build/flow/LEVEL/``
=============  ==============================  ==================================================
``synth``      ``tools/synth.tcl``             ``synth.v``, ``synth/`` (hints, counts)
``floorplan``  ``flow/floorplan.tcl``          ``floorplan.odb``, ``floorplan.def``
``pins``       ``flow/pins.tcl``               ``pins.odb``, ``pins.def``
``pdn``        ``flow/pdn.tcl``                ``pdn.odb``, ``pdn.def``
``scan``       ``flow/scan.tcl``               ``scan.odb``, ``scan.def``, ``scan_chains.txt``
                                               and its copy ``scan_chains.placed.txt``
``place``      ``flow/place.tcl``              ``place.odb``, ``place.def``, ``place.v``, reports
``picture``    ``scripts/layout_picture.tcl``  ``place.png``
``cts``        ``flow/cts.tcl``                ``cts.odb``, ``cts.def``, tree and path reports,
                                               ``scan_chains.txt`` (eq_train)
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
bojnice_eq       ``aresetn``, bit 25 of ``scan_*``       758         4000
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

Two strips between the SRAMs and the core edge hold the port registers,
fenced so that the placer keeps them beside their pins. A register belongs
to a strip when it reads or drives one of the strip's ports, directly or
through buffers and inverters:

=========  ==============================  ==============================  ===========
Strip      Registers                       Pins                            Size (um)
=========  ==============================  ==============================  ===========
East       update words and samples (649)  ``upd_*``, ``samp_*``           5.0 x 127.4
South      window codes, soft values,      ``win_*``, ``soft_*``,          86.4 x 12.5
           errors (206)                    ``err_*``
=========  ==============================  ==============================  ===========

Every signal pin stands at the lane's south end. The top turns the south
lanes over, so each lane's south end faces the channel between the two
lanes of its column, in the middle of the die's height (see the top's
floorplan below). The 657 update and sample pins stand in one row on the
east edge, from 2.172 to 65.148 um above the south edge, two M4 tracks
apart. ``flow/partition_pins.tcl`` gives their order, which eq_train's rows
repeat: the sample valid, address and error bits first, then the banks row
by row from the south (banks 3 and 7, 2 and 6, 1 and 5, 0 and 4), each as
its enable, address and data bits. A bank's word thus enters the lane near
the row of its replicas. The window, soft value, error, clock, reset and
scan pins are on the south edge, each bus as one group in bit order
(``set_io_pin_constraint -group -order``) on M5, two tracks apart.

The outline follows from the synthesized netlist. The core height is the
stack of four SRAMs (4 x 28 = 112 um) with the north strip (2.16 um) and
the south strip (11.34 um), rounded up to 2.16 um, which is a whole number
of rows (0.27 um) and of M4 tracks (0.048 um): 127.44 um. The core area is
the synthesized cell area times a growth factor, plus the SRAMs, divided by
the target utilization (46% for the lane, 50% for eq_train). The growth
factor covers scan flops (0.3645 um2 against 0.2916 for the plain flop),
port buffers, taps and repair. It is 1.45 for the lane, set so that the
placed utilization lands within half a point of the target. eq_train gains
about 2.5 points after placement, from the tree, hold cells and repair, so
its factor of 1.40 places it at 48.6% and ends its final layout at 50.6%.
The width follows from area and height, rounded up to 0.432 um (whole sites
and M5 tracks). What the SRAM columns and fixed gaps of a row leave of the
width is shared equally by its channels (``column_gaps``, or
``column_rows`` for rows that stand at both ends of the core).

=================================  ====================  ====================
Quantity                           eq_lane               eq_train
=================================  ====================  ====================
Synthesized cells                  5,892                 16,650
Registers                          1,694                 5,154
Clock gates                        17                    15
Synthesized cell area (um2)        905.4                 2,578.0
SRAMs (234.1 um2 each)             16                    8
Core area needed (um2)             10,996                10,971
Core (um)                          86.400 x 127.440      41.472 x 265.680
Die, 1.08 um margin (um)           88.560 x 129.600      43.632 x 267.840
Channel width (um)                 23.48                 24.75
Utilization after placement        45.3%                 48.6%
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
synthesizes to about 16,700 and comes out at 41.5 um against about 37 um.

Floorplan of eq_train
---------------------

eq_train stands between the lane columns and spans the height of two lane
dies (129.6 um each) and the 8.64 um channel between them, so its die is
267.84 um tall (core 265.68 um) rather than derived from its SRAMs. Its
eight SRAMs stand in two groups, banks 0 to 3 at the north end and banks 4
to 7 at the south end. Each group is two columns of two on the west and
east core edges, the west one mirrored (``MY``), so that both face a
24.75 um channel with their pins. The band of about 140 um between the
groups holds the accept register, the pipeline stages, the register window
and the four update copies.

Each lane's sample and update pins stand on the edge that faces it, in a
row with the same order and pitch as the lane's own. The rows of lanes 0
and 2 run north from 140.412 um, those of lanes 1 and 3 south from
127.452 um, mirrored about the middle of the die (133.92 um), because the
south lanes are turned over at the top. The rows end at 203.388 and
64.476 um, inside the band. The register bus, tables-ready, clock, reset
and scan pins are on the south edge.

Each lane's sample registers and update copy are fenced into a strip 8 um
deep along the edge beside its row, 72 um long from the middle of the die.
The strips take about half of their area. Note that cells that belong to
no fence are kept out of a fence, so a fence that covers the whole band
keeps the clock tree's buffers and the rest of the logic out of it (see the
run record of eq_train's routing).

Floorplan of the top
--------------------

The partitions stand in three columns with 10.08 um channels between them:

============  ===========  ============================================
Instance      Orientation  Place
============  ===========  ============================================
``u_lane0``   ``R0``       west column, north
``u_lane1``   ``MX``       west column, south
``u_train``   ``R0``       middle column, on the south strip
``u_lane2``   ``MY``       east column, north
``u_lane3``   ``R180``     east column, south
============  ===========  ============================================

The east lanes are mirrored about the vertical axis, so that their east
edge faces ``u_train``, and the south lanes are turned over, so that their
south end faces the middle of the die. ``flow/top_floorplan.tcl`` stands
each lane at the height where its ``samp_valid`` pin meets the partner pin
of ``u_train`` (``partition_alignment``), which also puts its M4 pins on
the top's tracks. It then compares every update and sample pin of the lane
with its partner and stops if one is off its height. Each lane meets
``u_train`` on all 657 pins, so the top's wires cross the channel on one
M4 track each. The channel between the two lanes of a column comes out
8.616 um high. A partition mirrored about the vertical axis also gets an x
position that puts its M5 pins on the top's tracks.

Power grid
----------

Every partition carries M1 and M2 rails along the rows, M5 straps north to
south and M6 straps east to west, both at a pitch of 5.4 um, with VDD and
VSS side by side. The M6 straps are the partition's supply pins, which the
top joins from M7. The SRAM supply pins are M4 bars across the whole macro.
A grid of its own over each SRAM adds M5 straps every 2.4 um, which land on
the bars and meet the core's M6 straps. Without them the core's M5 straps
stop at the SRAM and only the bars at its pin edge are fed.

The top carries the same rails and M5 and M6 straps in its strips. M7
straps 0.544 um wide run north to south across the whole core at a 5.4 um
pitch and land on the partitions' M6 pins, and a mesh of M8 and M9 straps
1.6 um wide at a 7.2 um pitch (the least that such straps allow is 6.4 um)
takes the supply down from the bumps. The M9 straps are the top's supply
pins. The bumps and their pads are placed as the integration notes give
them (Bojnice-EQ integration notes, section Bump positions), and
``make bump-sources`` turns them into feed points on the M9 straps under
each pad for the top's IR analysis in sign-off. Most of the top's drop
lies in the M7 straps and their vias onto the partitions, so the M7 pitch
matters more than the mesh (see the run record of the top's routing).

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

==========  =======  =====  ===================
Level       Clock    Bits   Flops in each chain
==========  =======  =====  ===================
eq_lane     clk      0-3    426, 426, 426, 424
eq_train    clk      0-5    862, and 860 in the last
bojnice_eq  clk      22-24  690 in each
bojnice_eq  aclk     25     123
==========  =======  =====  ===================

The bits are the level's own. The top gives each lane bits ``4L`` to
``4L + 3`` and eq_train bits 16 to 21 of its ``scan_in`` and ``scan_out``.

A level whose settings set ``scan_order`` to ``tree`` has its chains
stitched again in the clock tree stage, after the tree is built and before
hold repair (``flow/scan_order.tcl``). eq_train does so in both grades
since release 1.3. The lanes and the top keep the chains of the scan
stage. The script walks each clock's
tree depth first from its port, taking at every net the nearest flop or
subtree next. A chain thus takes every flop of one leaf before it moves to
a sibling leaf, so most consecutive flops share all of the tree but the
wires to their clock pins. The walk is cut into the chains' own lengths,
and the chains keep their clock, their ``scan_in`` and ``scan_out`` bits
and their flop counts. Repair buffers that served only the old hops are
removed. The stage writes ``scan_chains.txt`` in the new order, which the
hand-off, the ECO and the scan shift simulation read. The scan stage's order stays in
``scan_chains.placed.txt``, which the tree stage and the checks of the
placed layout read.

This matters for hold. A hold check between two flops gets common path
credit only for the part of the tree that they share, and the derates on
the rest of both clock paths go against it. In release 1.2, 827 of
eq_train's hops crossed between the branches of its seven clock gates and
took 831 of the 937 delay cells on its chains, where a lane had 59 in all.
Stitched along the tree, eq_train has 126 hops between leaves and 22 delay
cells on its hops. ``make scan-hops LEVEL=eq_train`` counts the delay cells
on the hops of the final netlist, by the number of clock cells that the
two flops of a hop do not share.

``make scan-sim LEVEL=eq_lane`` shifts a random pattern through every chain
of the lane's netlist and compares each output bit with the one that
entered a chain length earlier. Once the clock tree stage has run, it takes
the final netlist, since only that one follows ``scan_chains.txt``, and
the placed one before. ``make scan-sim LEVEL=bojnice_eq``
does the same through the top's final netlist with the partitions' final
netlists inside it, all 26 chains at once. With two of a lane's chains
swapped in the chain list it fails on 8 chains.

``scan_en`` reaches every scan flop and every SRAM port gate. Repair builds
its buffer tree at placement, so that the port drives a single buffer.

Spare cells
-----------

``flow/spares.tcl`` adds the spare cells in the scan stage, after the first
global placement and before the chains are stitched, as the specification
plans them (Bojnice-EQ specification, section Spare cells). The settings
of each level give the grid (``spare_grid``, optionally over the band
``spare_area``), one cluster's masters and counts (``spare_cluster``), the
flavour, the tie cell, the clocks of the spare flops in turn
(``spare_clocks``), and the reach and cluster size that the check holds
them to. The script notes every fixed cell (macros with a 2 um margin,
taps), blockage and fence in each row, and for each grid point packs the
cluster into four adjacent rows at the free place nearest it. The cells
are fixed there, and gates, tie cells and tie nets are marked dont-touch.
A spare flop's clock and scan enable are connected here, so the flops are
stitched into the chains by place with the rest, and the clock tree takes
them as sinks. The chain lengths in the table of section Scan count them:
2 in each lane chain, up to 3 in each of eq_train's, 4 in each of the
top's ``clk`` chains and 12 in its ``aclk`` chain.

``make check-spares LEVEL=...`` reads the level's final DEF and its
settings, and fails when the count or mix of any cluster, the tie-off of
a free spare, the clock, scan enable or chain of a spare flop, the size of
a cluster or the reach over the core departs from them. It writes
``spares.csv`` beside the layout, with each spare's master, centre, cluster
and use. ``make check-spares-test`` alters a copy of the layout 14 ways (a
spare missing, a wrong master, an input on another net, a used spare not
expected, a flop off its clock, scan enable or chain, a cell or a cluster
moved, a cut file) and fails unless the check passes the good copy and
fails each bad one; ``make signoff`` runs it on the lane.

Placement
---------

Placement is timing driven at the slow corner. Every port gets a buffer
(``BUFx3_ASAP7_75t_L``), which joins the strip of its port's registers,
repair fixes slew, load and fanout, setup is repaired, and detailed
placement legalizes. Without the strip the lane's update buffers landed
west of the east SRAM column, so that each update bit crossed the column
three times and global routing overflowed there. Every later repair also
puts the buffers, inverters and delay cells that it adds on a port's path
into that port's strip, because the legalizer keeps cells that belong to no
fence out of it. Hold waits for the clock tree.
The placer's density target (``place_density``) is 0.40 in the lane and
0.65 in eq_train. The lane's cells fill about 20% of the room between its
SRAM keep-outs, and at 0.65 its tree logic heaped near the ports, where
the pins of the packed cells took most of M2.
The stage fails on a constraint warning from ``check_setup`` (an
unconstrained endpoint, a missing delay, an unclocked register), on an SRAM
that is not fixed inside the core, on a cell without a supply connection,
and on a grid with unconnected shapes. It reports timing twice: as the flow
sees it, with ``scan_en`` free, and in the functional mode, with
``scan_en`` at 0. Clocks are still ideal at this stage.

==========================  ==========  ==========
Placed, ideal clocks        eq_lane     eq_train
==========================  ==========  ==========
Setup WNS, func (ps)        +56.4       +25.3
Setup TNS, func (ps)        0           0
Setup WNS, flow (ps)        +56.4       +25.3
Hold WNS (ps)               +18.8       +18.6
Cells with taps             10,706      24,838
SLVT share of cells         12.8%       8.8%
Utilization                 45.3%       48.6%
==========================  ==========  ==========

In the lane the worst functional paths run from the tap pairs to the tap
sum (``pair`` and ``sum`` in ``eq_lane_position``). In eq_train they run
from the mu register of the register window (``train_mu``) through the
rounding of the error to the stage 1 sum (``s1_sum``), and from the step
register of stage 2 (``s2_step``) to the new entry of stage 3
(``s3_data``). The first eq_train
RTL missed by 119 ps at this stage, and by 15 ps once setup repair was
added, on the path from the leak register of stage 2 (``s2_leak``, which
reaches every field of every bank) through the leaky update and its
saturation to ``s3_data``. The present RTL, with that update split into
``eq_lms_leak`` and ``eq_lms_round``, meets the clock.

Clock tree and routing of the top
---------------------------------

The top's clock and routing stages have scripts of their own (``flow/top_cts.tcl``,
``flow/top_route.tcl``, with ``flow/top_clock.tcl``), run from the partitions' routed views
(``PARTITION_VIEWS=routed``). The tree builder drives each partition's clock pin early by the
inner latency in its view. A buffer is then added on each branch off the way to a partition
until the partitions' registers meet the top's own, because flat timing counts port budgets from
the mean of all registers. ``aclk`` gets buffers at its root until its registers end with those
of ``clk`` (21 buffers), so the paths between the two clocks need no hold cells. Routing uses M2
to M7 and repairs on global routes only when setup misses by more than ``route_repair_slack``
(20 ps), because a repair cell in a channel breaks the lanes' straight M4 crossings to
``u_train``. ``scripts/top_gds.py`` streams the top and puts the partitions' own GDS into their
cells. The run record of the top's routing gives the figures.

About 30 lines of these scripts repeat the partitions' ``flow/cts.tcl`` and ``flow/route.tcl``:
the move of each clock gate to its registers, the call of the tree builder, the repair at both
corners, the overflow count, detailed routing, the antenna check and the extraction. They are
kept apart on purpose. eq_train's routed database is the start of its functional ECO, and make
rebuilds it only while the partitions' scripts stay byte-identical, so a shared file sourced by
both would change their stamps and rebuild both partitions. The steps around the repeated lines
also differ. A partition sets its SRAM clocks aside and builds a branch of its own for them,
repairs on every global route and reports its macro channels. The top has no SRAMs of its own,
delays the branches off the way to the partitions and the root of ``aclk``, repairs on global
routes only when far off, and reports the channels between partitions.

The top's layout stages read the top's own constraints, in which the partitions' timing models
stand for the partitions, so repair sees the slack left in a partition's model rather than the
600 ps that the partition allows outside it. Two attempts held the budgets in the flow of the
released tops. The first repaired on them after global routing, which moved the partitions'
clock pins by up to 88 ps and left shorts that stopped the extraction of the ECO stage. The
second held them in placement and the clock tree only, and its repair buffers on the broadcast
nets filled the channel between ``u_lane1`` and ``u_train`` until global routing overflowed.
Both are in the run record of the top's partition budgets. The released tops meet their budgets
without it, the faster grade with 20 ps in hand at the response registers (``eco_reserve``). The short derivative's top does not: u_train's model left
its setup check 60.9 ps of slack on ``cfg_ack`` while the path took 714.1 ps outside u_train
(run ``release_24_short``). There ``partition_budget`` (580 ps) gives every partition pin a path
delay limit before the repairs of the tree and global-route stages (``constrain_budgets`` in
``flow/top_clock.tcl``): an input may arrive at most that long after the partition's registers,
timed with clock latency, and an output gets a limit to each register that it reaches, timed
from the pin without clock latency and raised by that register's clock arrival. The limits
count at SS, as ``make budgets`` does, and add to the pins' own paths, which stay timed; a hook
of the layout tool sets them (``top/budget_limit.tcl``, see ``tools/README.rst``). Two more settings of the derivative serve its clock. ``keep_clock_tree`` locks the cells
that drive clock nets during those repairs, since setup repair's cell moves took the buffers on
the way to the west lanes about 21 um off their clock pins, 16 ps later at SS.
``partition_align_corner`` and ``partition_align_gap`` put delay cells in front of partition
clock pins, one stage at a time, until each partition's registers end within 5 ps (or half the
last cell's delay) of the latest partition's at FF, as the tree left them: the tree builder had
ended the lanes' registers 3 to 14 ps after u_train's, and the update word into the lanes pays
that in hold. ``make budgets`` measures every boundary path of the routed top (see Checks).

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
- each chain of ``scan_chains.placed.txt`` at most 1,000 flops, stitched
  from its ``scan_in`` to its ``scan_out`` bit through buffers and
  inverters, every scan flop on a chain, and the planned number of chains
  for each clock.

To see it fail, give it settings that no longer match the layout. With the
first lane column turned to ``R0`` it reports four failures, one for each
SRAM of that column ("faces its channel (R0)"), and exits 1.

``make budgets`` measures, on the top's final timing at SS in the functional mode, how long
every path at a partition pin spends outside the partition, and fails when a path uses more than
the partition's budget (the func entry of ``[[timing.port]]`` in its sign-off configuration).
The time is counted from the partition's registers, as sign-off counts port budgets: the clock
arrival at the partition's ``clk`` pin (midway between early and late) plus the inner latency
in its view at the pin's slew. For an input it is the data arrival at the pin minus that
reference. For an output it is the reference plus the period, less the setup uncertainty and
the required time at the pin (its arrival plus the slack of the worst path through it). Paths
between a partition pin and one of the top's ports are listed apart and not judged, because
the top's own port budget holds them. ``BUDGET_STAGE=place`` or ``cts`` measures a flow
database with estimated wires, where ideal clocks take the ideal edge as the reference. The
check failed on the earlier final layout, at 645.6 ps on ``u_lane2/soft_data[58]``.

``make lec`` proves the placed netlist equal to the RTL with ``scan_en``
held at 0, the scan outputs taken off both sides and the SRAMs compared at
their pins. Both partitions pass.

For the top, ``LEC_NETLIST`` chooses the netlist, the partitions stay boxes
compared at their pins, both clocks are listed, and a run that ends without
an answer or overruns ``LEC_BUDGET`` (1,800 s) fails. ``make signoff`` runs
it on ``build/flow/bojnice_eq/final.v``, and in run ``lec_top_1`` the final
netlist of ``top_signoff_2`` proved equivalent in 14 s.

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

Each clock gate is first moved to the centre of the registers that it
drives. Placement gives a gated clock net no pull, so it leaves a gate
where its enable draws it, and the tree below the gate starts there. In
eq_train the four update copies' gates stood at the north end, up to
150 um from their registers, until they were moved.

The SRAM clock pins and the SRAM write gates are taken off the clock net
before the tree is built, since the tree builder would put the SRAMs on a
macro tree of their own. Once the register tree stands they get a branch
of two levels: a buffer for each SRAM column (SRAMs stacked at one x
position), which also clocks the column's write gates, and a buffer beside
each SRAM's read clock pin. The column buffer is fed from the tree net that
is nearest to it and arrives about 160 ps before the registers' mean at the
slow corner (``sram_clock_lead`` plus ``sram_branch_delay``). Where no net
of the tree arrives that early, the earliest one feeds the column and the
lead is smaller, as in the lane, whose registers are clocked 180 ps after
the edge. The SRAMs are then clocked ahead of the registers, which meets
their 50 ps hold on every input without padding and gives the read data
more of its stage. Each write gate is sized to ``ICGx4_ASAP7_75t_L`` and
moved beside its SRAM's write clock pin, which it drives alone.

The constraints are then read again with ``clock_tree_built`` set, so that
the port budgets count from the mean arrival of the tree. Repair fixes
slew and load, repairs setup in the functional mode (``scan_en`` held at
0) and hold with ``scan_en`` free, which covers the shift paths too. Hold
repair may use the kit's delay cells (``HB1xp67``, ``HB2xp67``), which the
platform keeps from every other use. In a trial on the lane they cut the
hold cells at the tree from 1,658 to 944.

Hold repair pads by default also the ends that meet ``hold_margin``
narrowly. eq_train and the top set ``hold_missed_only`` to 1, so that
their repair pads only the ends that miss it: in flow trials of release
1.3 at four threads eq_train went from 988 to 547 delay cells and the top
from 1,812 to 1,265, 1,530 of the top's for five ends. The lane keeps the
default, because padding only the missed ends left hold at 0.9 ps after
its tree and the repair on the global routes then put 225 delay cells on
its outputs (802 in all, against 574). The option is passed by a hook of
the place-and-route tool (``tools/hooks/hold_repair.tcl``). Since release
1.3 the partitions' inputs also take the minimum delay that the outside
gives (specification, section Partition hold budgets), so hold repair no
longer pads them as if the outside had no delay at all.

================================  ==============  ==============
After the tree, estimated wires   eq_lane         eq_train
================================  ==============  ==============
Mean register arrival, SS (ps)    180.4           286.4
Registers about the mean (ps)     -6.4 to +4.9    -7.0 to +8.3
SRAM read clocks, SS (ps)         -42 to -27      -86 to -58
SRAM write clocks, SS (ps)        -18 to -3       -62 to -34
Clock pin slew, SS (ps)           64.7            46.0
Setup WNS, SS, func (ps)          +31.1           +51.9
Hold WNS, FF (ps)                 +3.3            +10.0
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
then reports the overflow and writes the gcell grid of every routing layer
(``route.gcells.rpt``, with each gcell's tracks and used tracks) and the
global routes (``route.segments``). ``make check-channels`` holds every
gcell edge in the lane's macro channels to ``channel_usage_limit`` (90%).
A channel is the space that a column of SRAM pins faces, up to the next
column beside it or the core edge, over the height of the column, and an
edge is judged when the centres of both its gcells lie in the channel.
Note that the router counts the tracks under the power straps and SRAM
obstructions as used, so that every gcell under an M6 strap pair reads
100%. The check therefore counts the nets whose global routes cross an
edge and sets them against the edge's free tracks, which are its tracks
less those that the router counts as used but no route crosses. The
edges into an SRAM carry only the wires to its pins and are not judged.

Scan flops, full adders and clock gates (``SDFHx1``, ``FAx1``, ``ICGx4``)
carry pins and obstructions on M2 in long horizontal bars, and the global
router takes each bar's track away from the edges of every gcell that the
bar touches, the edge west of its first gcell too. Where two such cells
stand in the two rows of one gcell row, their bars take 9 to 11 of the 15
M2 tracks of those edges, and the global routes fill the rest. In release
1.2's faster lane and in release 1.3's first trials of both lane grades,
one such edge in a macro channel read 100%. A level that sets
``m2_relief`` (the lane, in both grades) therefore looks again after the
repair on the global routes: it finds every M2 edge where cell bars take at
least ``m2_relief_tracks`` (7) tracks and the global routes have filled it
to within one track, moves one of the movable cells that block it sideways
off both gcells of the edge, legalizes, and routes the moved cells' nets
again, in up to three passes (``flow/m2_relief.tcl``). Each pass prints
the cells that it moved and how far. The earlier attempts at these edges
(three placement densities, padding of the cells with M2 bars, a lower M2
capacity for the global router) are in the run record of the lane's
channels.

The top repairs on its global routes only where setup misses by more than
``route_repair_slack`` (-20 ps; -70 ps in the faster grade and the short
derivative, where the ECO stage takes the rest on the extracted wires),
hold misses ``route_repair_hold`` (0 ps; -10 ps there), or a net breaks a
slew or capacitance limit. Such a net gets one ``limit_buffer``
(``BUFx4``) halfway between its driver and the centre of its loads, and
misses of setup and hold go to repair_timing alone. repair_design on the
top's global routes buffered 14,000 to 18,000 nets that met their limits,
for one to three nets over a limit or a setup miss in the statistics, and
global routing then overflowed (runs ``release_20_fast`` and
``release_22``).

The top repairs hold on its global routes to ``route_hold_margin`` (0 ps),
not to ``hold_margin``: the global routes read the lanes' long clock
branches about 16 ps later than extraction does, and a margin of 10 ps put
2,581 delay cells on the update word into the lanes, whose final hold was
then +64 ps.

The repairs after the tree and on the global routes keep ``setup_margin``
in hand, 10 ps in the lane and 25 ps in eq_train. The step register of
eq_train's stage 2 (``s2_step``) feeds the field updates of all eight
banks, at both ends of the partition, and its paths lost about 15 ps
between global routing and extraction.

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
the layout unchanged. On the lane's first routed layout it took setup at
SS from -6.3 ps to +24.5 ps with 9 buffers and 19 hold cells, and routed
56 nets again. Note that the ECO can also lose slack, because the wires of
the cells that it adds are only estimated until they are routed. On
eq_train it once took setup from +4.1 ps to -4.0 ps with 120 buffers and
228 hold cells, which is why the stages before it keep a wider margin.

After the repair, ``trade_delay_cells`` gives setup back from delay cells
that hold no longer needs. Hold repair after the tree times clocks that the
later stages still move, so a delay cell can hold more than its path needs
while setup through it misses: at the nominal top an overlap input with
three ``HB2xp67`` cells missed setup by 1.8 ps at SS and met hold by
33.9 ps at FF. On each path that still misses ``eco_setup_margin``, each
``HB2xp67`` is swapped for the ``HB1xp67`` of its flavour and kept so while
setup through that end gains and hold everywhere stays at
``eco_hold_margin``, or at the worst slack from before if that was lower.
In the trial it took the nominal top from -1.8 ps to +4.9 ps.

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

Revision 2 ECO of eq_train
--------------------------

Revision 2 adds the ERR_LIMIT register and the discard of training samples
to eq_train as a change of revision 1's metal masks alone. ``rtl/`` and the
revision 1 scripts stay as they are, so ``make LEVEL=eq_train`` still builds
revision 1. Revision 2 rewires spare cells of a copy of revision 1's routed
database with ``flow/eco_spares.tcl``, whose settings are in
``flow/eq_train_eco.cfg.tcl``. Its targets are in ``mk/eco.mk`` and write to
``build/flow/eq_train_eco/``:

=====================  =============================================================
Target                 Result
=====================  =============================================================
``eco-synth``          ``synth.v``, the patched RTL from ``build/eco/rtl`` synthesized
                       with the same script and settings as revision 1
``eco-train``          ``eco.odb``, ``eco.def``, ``eco.v``, ``eco.spef``,
                       ``scan_chains.txt``, and ``eco_registers.txt``, the spare
                       flops that hold the limit register
``eco-lec``            proof that ``eco.v`` equals the patched RTL
``eco-finish``         ``final.odb``, ``final.def``, ``final.v``
``eco-gds``            ``final.gds``
``eco-views``          ``views/eq_train.lef`` and a timing model for each corner
``eco-top-gds``        ``build/flow/bojnice_eq_eco/final.gds``, the top of revision 1
                       with the lane's layout and eq_train's revision 2
``eco-layout``         all of the above and ``final.png``
``signoff-eco``        the whole sign-off of the lane, eq_train and the top in
                       revision 2, in that order
=====================  =============================================================

The script keeps the fill and every cell where they stand. It indexes the
free spares by function, and builds each new gate from the free spare of
its function nearest the drivers of its inputs, after taking the spare's
inputs off its cluster's tie net. The limit register takes the six free
spare flops nearest the register window, which already hang on clock
leaves and chains. Each takes its register bit's logic at its data input,
and its chain net serves as the register's inverted output, so the chains
and the clock tree are unchanged. The flops keep their spare names in the
layout, and ``eco_registers.txt`` maps them to the register's names for
the equivalence proof, which reads a renamed copy of the netlist. The rest
of the patch is built from the revision 1 registers by name:

* the decode of offset 0x12C from ``u_regs.request_address``, which loads
  the limit and clears ``cfg_err`` for that word, since revision 1 refuses
  it,
* the read-back of the limit into ``cfg_rdata[5:0]``, ORed after the
  existing read data, which is 0 for a refused word,
* a copy of the lane decode from ``slot_count`` and ``slot_group`` for
  each error component, fed by spare buffers beside those registers, and
  two levels of AO22 that select the slot lane's bit of the component,
* the compare of each component with the limit, whose bits reach the
  compares through spare buffers,
* the last gates in front of ``accept_valid``, which clear it when the
  register is free (empty, or ``s1_valid``'s input high), no sweep or host
  request stands, training is enabled and a component is over the limit.

The compare works on the magnitude's high bits without forming the
magnitude. For a component e, a = e[8:4] XOR e[9] and c = e[9] AND
(e[3:0] = 0) give ``|e| >> 4`` as a + c, which exceeds a limit L of 31 or less
exactly when a + ~L + c carries out of five bits. A limit with bit 5 set
disables the check. The select needs no valid bit, because the discard
acts only on a sample that is taken, which is valid.

The spares take time in their wires, because a gate can't stand where it
is wanted. Each component takes its gates from the clusters of its own
quarter of the grid's rows, so its nets stay within about 30 um. The
script then puts a spare delay cell ahead of any changed register input
that misses hold by ``eco_hold_margin``, destroys the wires of every net
whose pins changed, and routes them globally and in detail. No cell can
be sized, so the script stops with an error when setup misses at either
corner on its own extraction of the routed result, which is the one that
the views are written from. ``flow/finish.tcl``, which finds no empty
site to fill, and ``flow/views.tcl`` then run unchanged on the ECO's
folder. The run record of the revision 2 ECO gives the trials that led
here.

The limit register's reset gates take ``reset`` inverted, which is the
reset register's own output in the nominal grade. In the faster grade
that output also starts the register window's longest read path, to
``u_regs.table_read[51]``, which had 42 ps in hand in revision 1; the six
gates and their wire cost it 43 ps, and the top's revision 2 then read
the partition's minimum period 0.57 ps over the clock period. The faster
grade's settings (``eco_reset_buffered``) have the gates take the reset
from the buffer on that net whose output has the most setup slack
(``rebuffer7682``, 410.5 ps), and the view's setup WNS at SS is then
+10.5 ps (flow run of commit ``bd2649b``; sign-off's setup slack of the
level +22.1 ps, run ``record_14_fast_eco``). The stop on a setup miss was
seen to fail once: run at commit ``7eea27b`` with ``eco_reset_buffered``
set to 0 in a scratch copy of the settings, the script ended with
"eco: setup misses by 0.6 ps at slow after the ECO".

The placement ECO of release 1.0, which added 197 new cells, is gone from
the flow. It stays at release 1.0 (``flow/eco_err_limit.tcl``) as the way
back for a change that outgrows the spares, since that needs new base
layers in any case.

You can run the whole revision from a checkout with ``make eco-layout``,
after revision 1's eq_train has been built. The sign-off configurations
``signoff/eq_train_eco.toml``, ``signoff/eq_lane_eco.toml`` and
``signoff/bojnice_eq_eco.toml`` include the same limits as revision 1.
Their ``[frozen]`` tables compare with revision 1's layout. At eq_train
the start is revision 1's final DEF, and the base layers (every cell and
fill cell in its place), pins, pin order, outline and clock tree are
kept, with no exception. At the lane and the top everything is kept.
Their revision 2 is revision 1's final DEF itself, and sign-off refuses a
start equal to the final layout, so their start is revision 1's routed
DEF before fill (``eco.def``), which differs only in the fill that no kept
item compares. Each has a goal of at most 300 cells added or moved.

Results
-------

Every level of both revisions passes its release sign-off in run ``release_6`` (release 1.1).
The figures are sign-off's, on the extracted final layouts, and the flat figures are from the
project's flat timing of the same run. The run record of the spare cells compares them with
release 1.0.

===================================  ===============  ===============  ================
Figure                               eq_lane          eq_train         bojnice_eq
===================================  ===============  ===============  ================
Setup WNS, func, SS (ps)             +33.9            +36.0            +12.7 (flat +21.5)
Setup WNS, func, TT / FF (ps)        +108.6 / +149.4  +134.3 / +166.0  +113.9 / +166.5
Hold WNS, FF / TT / SS (ps)          +10.4 / +19.2    +8.3 / +15.7     +8.8 / +16.1
                                     / +32.7          / +24.7          / +30.0 (flat +8.3)
Setup WNS, shift, SS (ns)            +5.69            +5.69            +5.45
Port register skew (ps)              5.8              9.4              8.3
Router and DRC violations            0                0                0
Static IR drop, VDD / VSS            0.68 / 0.50%     0.32 / 0.35%     1.34 / 1.46%
Utilization                          46.4%            50.6%            own logic only
Placed cells, spares among them      9,513, 192       24,948, 560      14,110, 300
Worst channel edge                   83.3% (M3)
===================================  ===============  ===============  ================

Revision 2 of eq_train gives setup +36.4 ps at SS and hold +8.1 ps at FF, and the top's
boundary paths take at most 494.1 ps of the 600 ps that each partition allows outside it
(``u_lane2``, an input). The run record of the whole sign-off gives the reports.

Whole sign-off
--------------

``make signoff`` builds every level from the RTL to its GDS and views,
the partitions first and the top from their routed views, writes the
top's bump feeds, and runs the whole sign-off of each level. It then runs
the project's own checks on the final layouts: port skew at each level,
flat timing in both modes, the lane's channel usage, the top's floorplan,
the SRAM power, the SLVT share and the spare cells of each level (with the
spare check's own test), the four-state reset run and the scan shift test
of the whole design, and for revision 2 also the layers that it rewires. Every step runs, and the target
ends with ``PASS signoff`` or with ``FAIL signoff`` and the steps that
failed. From a clean checkout it took 61 minutes on eight cores (run ``release_6``).

Faster grade
------------

The faster grade (Bojnice-EQ specification, section Faster grade) is built by
the same flow. Give ``GRADE=fast`` to any target, and its results go to
``build/fast/flow/LEVEL/`` and its sign-off runs to
``build/signoff/LEVEL_fast/``.

.. code-block:: sh

   make LEVEL=eq_lane layout GRADE=fast     # one level of the faster grade
   make signoff GRADE=fast                  # both revisions, every level, every check
   make handoff GRADE=fast                  # its views, in build/fast/handoff

The grade reaches the flow in three places:

- The constraints of each level set the clock periods and the partition port
  budgets by grade. Sign-off reads the mode files ``LEVEL_fast.func.sdc``
  and ``LEVEL_fast.shift.sdc``, which set ``sdc_grade``, and the flow passes
  ``GRADE`` in its environment.
- The sign-off configurations and design files of the faster grade
  (``signoff/LEVEL_fast.toml``, ``signoff/LEVEL_fast_eco.toml`` and
  ``designs/``) are written from the nominal grade's by
  ``scripts/grade_files.py``, and CI checks that they still follow them.
- Each level's settings end with a block for the faster grade. The table
  gives what differs from the nominal grade.

===============================  ===============================================  =================
Setting                          Faster grade                                     Levels
===============================  ===============================================  =================
Register tree                    ``BUFx16f`` root and ``BUFx12f`` leaves in SLVT  every level
Core width, pins                 the nominal grade's width, and every pin from    every level
                                 the list of release 1.1 (``flow/pins``)
Hold margin after routing        10 ps (5 ps in eq_train up to release 1.2)       every level
Placement density                0.30 (lane), 0.55 (top)                          lane, top
Overlap input registers          their own clock buffer, about 25 ps early        top
Setup repair                     5 ps margin, no rebuilt logic                    eq_train
Slack kept for revision 2        130 ps at ``u_regs.cfg_rdata`` and ``cfg_err``,  eq_train
                                 70 ps at ``u_regs.table_data``
Response registers               20 ps kept in hand at ``u_regs.resp_data``       top
Accept register                  clocked 40 ps late                               eq_train
Revision 2 read-back             bypasses the read path's last inverter           eq_train
Revision 2 limit reset           from the buffered copy of ``reset`` with the     eq_train
                                 most setup slack, not the register's own output
===============================  ===============================================  =================

The reasons and the runs behind each setting are in the faster grade's run
record. The nominal grade reads none of these settings, so ``make signoff``
still builds release 1.1's layouts.

Pins from a list
~~~~~~~~~~~~~~~~

A level whose settings name ``pin_places`` skips the pin placer and places
every pin where the list has it. The lists in ``flow/pins/`` were written by
``scripts/pin_places.py`` from the final layouts of release 1.1. Without
them the faster grade's synthesis gave the lane a core 0.43 um narrower and
its own pin order, and the top's router then left 48 M6 spacing
violations against two lanes. ``make check-pins`` compares the pins of
every final layout with the lists, and ``make check-pins-test`` shows it
failing on a list with two pins swapped, one moved by a track and one left
out. ``make signoff`` runs both in each grade. The top reads its list at
every grade and outline (``flow/pins/bojnice_eq_short.tsv`` in the short
derivative): with the placer's own choice, the AXI reset mask moved 146 of
its 589 pins (run ``release_22``).

Clock arrival at the top's overlap inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overlap link leaves the top 286.4 ps, and its minimum input delay is 0.
Every ps by which the capturing register's clock trails the reference
register asks for about a ps of hold delay at FF, which costs about 2.5 ps
at SS. After the tree, ``flow/top_cts.tcl`` therefore moves the 36
``u_align.overlap_codes`` registers onto a clock buffer of their own and
feeds it from the earlier net of the tree that brings them nearest to
``early_lead`` ps ahead of the mean at SS. Repair then times them there.

Slack in hand for revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2 is made of spare cells on revision 1's routed database, so the
paths that it lengthens must have the slack for it in revision 1.
``eco_reserve`` gives the clock pins of named registers a larger setup
uncertainty, which only the layout's repair sees: sign-off and the views
read the constraints as they are. ``late_registers`` clocks named
registers late by clock buffers between their leaf and their clock pin.
Revision 2 also loads the reset register's output, which no reserve
covers; the ECO takes that reset from a buffered copy instead
(``eco_reset_buffered``, section Revision 2 ECO of eq_train).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``make handoff-agreement`` times every level and revision at the slow and
the fast corner twice, under the project's functional constraints and under
the hand-off's, on the final layout with sign-off's parasitics. Every
register end must agree within 1 ps. A port end may read worse under the
hand-off constraints, because a reference pin gives an output the
clock-path credit that it shares with its launching register and a number
can't, but never more than 1 ps better. The first run of this check failed
on release 1.1's hand-off: its outputs took the reference's late arrival
for setup, and read up to 56 ps better than sign-off. ``make signoff`` runs
the check in each grade.

