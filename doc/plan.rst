Bojnice-EQ specification
========================

Bojnice-EQ is one slice of a lookup-table equalizer for a dual-polarization 16QAM receiver. In
every cycle of the 1.0554 GHz main clock it takes eight symbols as 3-bit I and Q codes, looks up
each code pair's contribution in 64x64 SRAM tables, sums the contributions, slices the sums and
sends out 8-bit soft values. A training partition adapts master copies of the tables by leaky
decision-directed LMS and broadcasts every new entry to the replicas that the data path reads.
The block is built in ASAP7, with ``fakeregfile_64x64`` as its 1R1W SRAM.

The ports, registers, arithmetic and cycle timing are in the interface page (Bojnice-EQ
interface). This page gives the structure, the clocking, the floorplan and the budgets that the
constraints and the flow are built from.

Structure
---------

========================  =========  ======  =============  ===========  ===============
Level (module)            Instances  SRAMs   Cells planned  Utilization  Routing layers
========================  =========  ======  =============  ===========  ===============
``eq_lane``               4          16      21,000         46%          M1 to M6
``eq_train``              1          8       20,000         50%          M1 to M6
``bojnice_eq`` (top)      1          0 own   11,000 own     not set      M1 to M7
========================  =========  ======  =============  ===========  ===============

Lane ``u_laneL`` serves positions ``2L`` and ``2L + 1``. Each position reads eight replica banks,
one for each tap and input polarization, so a lane holds 16 SRAMs and the slice 64 replicas.
``u_train`` holds the eight master banks. The top holds the code input and alignment registers,
the soft output register, the error statistics, the AXI4-Lite slave and the reset synchronizers.

Only ``TAPS`` = 4 gives the required 36-bit overlap link and 72 SRAMs. The widths that follow
from ``TAPS`` are stated in the interface page. Trial synthesis keeps ``TAPS`` = 4 (see the run
records), so the design has no departure from the required pins and macro count.

Clocks and modes
----------------

=========  ========  =========  =============================================================
Clock      Port      Period     Notes
=========  ========  =========  =============================================================
``clk``    ``clk``   0.9475 ns  main clock, every level
``aclk``   ``aclk``  1.895 ns   AXI clock at the top only, divided by two from ``clk`` outside
                                the block, its rising edges on every second rising edge of
                                ``clk``
=========  ========  =========  =============================================================

Both clocks are created on their ports with the same origin and are timed together. A path from
``aclk`` to ``clk`` or back has one ``clk`` period, because the AXI slave and the register side
exchange a request toggle and an acknowledge toggle whose receivers do not depend on the phase.
No synchronizer sits between the two, and the clock-domain crossing check sees related clocks.

The constraints carry 28 ps of setup and 8 ps of hold uncertainty and 5% early and late derates
on cells and nets, and 10% on the SRAM, whose timing view is typical only.

============  ===========  ======================================
Mode          ``scan_en``  Clocks
============  ===========  ======================================
``func``      0            ``clk`` 0.9475 ns, ``aclk`` 1.895 ns
``shift``     1            ``clk`` and ``aclk`` at 10 ns
============  ===========  ======================================

While ``scan_en`` is 1 the SRAM read and write enables are held low, so a shift cannot write the
tables, and every clock gate is open through its test enable.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each is asserted
asynchronously into a reset synchronizer of its own domain. The synchronizer's output passes
through two more registers without an asynchronous clear before it reaches any control register
or clock-gate enable, so that assertion as well as release happens on a clock edge. A reset that
falls just before an edge therefore cannot leave some control registers reset and others not, and
cannot shorten a gated clock pulse. Partitions take this synchronous reset on ``rst_n`` and
register it once. The clock-gate wrapper ORs its domain's reset into the enable, so that a
synchronous reset reaches registers behind a closed gate.

Two outputs do not wait for the synchronous reset. The AXI standard has a slave drive
``axi_bvalid`` and ``axi_rvalid`` low during reset, which the response registers, cleared three
``aclk`` edges after ``aresetn`` falls, would not do at the first three edges. The AXI slave
therefore masks both valids with ``aresetn`` itself, in front of the ports. The path from
``aresetn`` to the two outputs is timed like any port path, with the 40% input share of
``aresetn`` and the outputs' AXI budget; ``make reset-valids`` reports it by name.

The minimum reset length covers the synchronizer (2 edges), the two registers behind it, the
partition's own reset register and one more edge for the registers that it drives, which makes
5 edges of ``clk``. The toggle handshake needs the other domain to see the reset for one of its
own edges. The specification therefore requires ``rst_n`` low for at least 8 ``clk`` cycles and
``aresetn`` low for at least 8 ``aclk`` cycles, and the testbench applies exactly these lengths.

What a reset of one domain alone does, and that no port accepts a transfer while the logic
behind it is in reset, is stated in the interface page.

Timing budgets
--------------

Cycle
~~~~~

Of the 947.5 ps period, 28 ps go to setup uncertainty, about 110 ps to clock-to-output and setup
of an LVT scan flop at SS, about 37 ps to the 5% derate and about 15 ps to clock variation. That
leaves about 750 ps of logic and wire for each stage, or about 720 ps with RVT flops.

An SRAM read returns data 0.218 ns after the clock edge, 0.240 ns with the 10% derate, so the
read-data stage has about 510 ps for the wire from the macro pin and the first adder level.

Top-level ports
~~~~~~~~~~~~~~~

==============  ===============  ================  =======================================
Interface       Outside budget   Left inside       Where the register stands
==============  ===============  ================  =======================================
code input      input 426 ps     521 ps            north strip, above its lane
overlap in      input 616 ps     331 ps            north-west corner, within a few 10 um
overlap out     output 616 ps    331 ps            north-east corner, within a few 10 um
soft output     output 379 ps    568 ps            south strip, below its lane
AXI4-Lite       853 ps of        1042 ps           south strip, west end
                1895 ps
scan            40% of period    60% of period     east edge, south end
==============  ===============  ================  =======================================

The 331 ps left to the overlap link must also cover clock-to-output or setup and the
uncertainty, so the ``ovl_in`` and ``ovl_out`` registers are placed next to their pins.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered inside its partition. A path between partitions, or between
the top's registers and a partition, therefore has one register at each end, and the period is
shared in three parts:

====================================  ========
Part                                  Budget
====================================  ========
inside the launching partition        347.5 ps
wire in the top, between pins         252.5 ps
inside the capturing partition        347.5 ps
====================================  ========

Each partition's constraints give its ports an input and output delay of 600 ps (252.5 +
347.5), leaving 347.5 ps inside. The longest wire between partitions is the code fanout from the
north strip to the south lanes and the soft values from the north lanes to the south strip, each
about 140 um on M7, which a buffered wire crosses in well under 252 ps. The flat timing of the
whole hierarchy is checked by a script of the project, since the partitions' own timing does not
see the top's wires.

Training loop
~~~~~~~~~~~~~

The accept register, the in-flight compare and the master read enable form one stage ahead of the
master read: 24 six-bit compares (three stages in flight, eight banks) and an OR tree drive the
read enables and the accept register's load. The plan keeps at least 100 ps of setup slack on
this path, because the later revision adds a term to it.

Table update protocol
---------------------

The master and replica update protocol was model-checked in Murphi before eq_train's RTL was
written (Protocol models, in the model folder, run by ``make model`` outside CI). One model
covers the messages between the lanes, the masters and the replicas, the other the training
pipeline cycle by cycle with its in-flight compare and a free discard input for the later
revision. Both check that no update is lost or applied out of order, that every replica equals
its master once nothing is in flight, and that a waiting request always proceeds.

The models fixed these rules, which the interface page states in full:

* A host read completes at ``I + 2`` and a host write at its write edge. The model shows that a
  write could also complete at ``I + 2``, because a later access to the same entry waits in the
  accept register until the write edge.
* The resweep command stops the accept register until it and the pipeline are empty; the sweep
  and the fall of tables-ready start on that edge.
* tables-ready must reach a lane's window at least one edge after the last sweep word is in the
  replicas, or a read on that edge returns the old entry. The top's alignment register and the
  lane's window register give two edges.
* A lane's delay from replica read to the accept register must stay shorter than the 64-cycle
  sweep, so that no sample of a symbol read before a resweep can arrive after it.
* A sample is checked for discard only as it would enter the accept register, so a sample that
  waits there is never discarded (Bojnice-EQ interface, section Discarded samples); the discard
  never applies to host operations or sweep words.

Each counterexample that a seeded fault produced is a directed case of the testbench. The message
model keeps two operations in flight instead of three, because three took 97 s to check, and
entries are one bit wide; the pipeline model bounds waits by counters instead of a liveness
property.

Floorplan
---------

Utilization is counted as the flow and sign-off count it: standard cells (taps included, fill and
decap excluded) and macros, over the core area, on the final layout. The outlines follow from it.

================  ==============  ======  ================================  ======================
Level             Macros          Target  Core area                         Core (trial synthesis)
================  ==============  ======  ================================  ======================
``eq_lane``       16 x 234.1 um2  46%     (cell area + 3,745 um2) / 0.46    86.4 x 127.4 um
``eq_train``      8 x 234.1 um2   50%     (cell area + 1,873 um2) / 0.50    40.6 x 265.7 um
================  ==============  ======  ================================  ======================

The cell area is the synthesized area times a growth factor for scan flops, port buffers, taps
and repair, which the flow guide derives. The plan's first estimate was about 120 x 125 um for a
lane and 37 x 262 um for eq_train; the lane synthesizes to about a quarter of its planned cells
(see the trial synthesis record in runs), so it is narrower.

The measured cell areas and the outlines that the flow uses are in the flow guide (Implementation
flow, sections Floorplan of the lane and Floorplan of eq_train), with the run that measured them.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

From RTL freeze on, these die areas stand with the locked limits: a level may not grow past its
outline without a reason from a report, a review or a failing test. Each is the DIEAREA of the
level's final layout in the runs named.

================  =====================  ============  =============  ===================
Level             Die (width x height)   Die area      Utilization    Run
================  =====================  ============  =============  ===================
``eq_lane``       88.560 x 129.600 um    11,477 um2    46.7%          ``eq_lane_signoff_3``
``eq_train``      43.632 x 267.840 um    11,686 um2    50.6%          ``eq_train_signoff_3``
``bojnice_eq``    251.856 x 295.920 um   74,529 um2    not set        ``top_signoff_2``
================  =====================  ============  =============  ===================

The partitions' cores are their dies less 1.08 um on each side; the top's core is
249.696 x 293.760 um.

The die has three columns. ``u_lane0`` (positions 0, 1) and ``u_lane1`` (2, 3) stand on the west,
``u_train`` in the middle and ``u_lane2`` (4, 5) and ``u_lane3`` (6, 7) on the east. Each lane
faces ``u_train`` across one vertical channel of at most 12 um. A north strip holds the code input
and alignment registers and the ``ovl_out`` registers at its east end, and a south strip holds the
soft output registers, the statistics and the AXI slave at its west end.

.. code-block:: text

              north strip: code input and alignment, ovl_out (east end)
    +-------------+ ch +-----------+ ch +-------------+
    | u_lane0  R0 |    |  u_train  |    | u_lane2  MY |
    |             |    |  banks 0-3|    |             |
    |  (pins S)  U|    |U         U|    |U  (pins S)  |
    +-------------+    |  band     |    +-------------+   row channel, 8.6 um
    |  (pins N)  U|    |U         U|    |U  (pins N)  |
    | u_lane1  MX |    |  banks 4-7|    | u_lane3 R180|
    +-------------+    +-----------+    +-------------+
              south strip: soft output, statistics, AXI (west end)

    U: rows of update and sample pins, which meet across the channel

.. image:: img/bojnice_eq.png
   :alt: The top with the partitions' layouts, SRAMs in blue

All of a lane's signal pins stand at its south end, since one layout serves all four lanes:

==================  ==========================  ===============================================
Edge of the lane    Pins                        Faces in the top
==================  ==========================  ===============================================
East, south end     ``upd_*``, ``samp_*``        ``u_train``, next to the row channel
South               ``win_*``, ``soft_*``,       the row channel between the two lanes
                    ``err_*``, clock, reset,
                    scan
==================  ==========================  ===============================================

The east lanes are mirrored about the vertical axis (``MY``, ``R180``), so that their east edge
faces ``u_train``, and the south lanes are turned over (``MX``, ``R180``), so that their south end
faces the middle of the die. The update and sample pins of all four lanes then meet ``u_train``
within 70 um of the middle of its height, and the window, soft and error pins face the row
channel. The codes cross a north lane on M7 to reach the row channel, and the soft values and
errors cross a south lane on M7 to reach the south strip, each about 140 um.

Each lane's broadcast word comes from its own register copy in ``u_train``, straight across the
channel. One copy for a north and a south lane would need about 570 vertical tracks in a 12 um
channel, which has about 580 after the router's derating, before straps and pin access.
``u_train`` repeats each lane's row of 657 update and sample pins in the same order and pitch,
rows 0 and 2 upward and rows 1 and 3 downward from 4.32 um beside the middle of its die, so that
the top's wires cross the channel on one M4 track each.

Inside ``u_train`` the eight SRAMs stand at the ends, banks 0 to 3 at the north and banks 4 to 7
at the south, each group two columns of two on the west and east core edges with their pins
facing a channel between them. The band between the groups holds the accept register, the
pipeline, the register window and the four update copies, each copy with its lane's sample
registers in a strip beside its pins. The wires that cross an SRAM row then serve only the
banks beyond it and the logic that placement puts at that end, 33 to 760 nets, where the first
floorplan, with the copies at the corners and the SRAMs in two columns over the whole height,
had about 1,500.

Inside a lane each position's eight SRAMs stand in two columns of four, with their pin edges (M4)
facing a central channel that holds that position's read registers and adder tree. The two
positions' groups stand side by side. The update and sample registers lie along the east edge,
and the window, soft and error registers along the south edge. Global-route usage in the lane's
macro channels must stay under 90% on every layer.

Power grid
----------

Partitions carry M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top adds
M7 straps over the partitions and a mesh on M8 and M9, fed at bumps. The static IR-drop limit of
3% per rail is shared, because the drops of the levels add: 1.0% inside each partition from its
own pins and 2.0% at the top, down to the partition pins.

The SRAM's Liberty charges 1.345 pJ on every edge of each of its two clocks, about 3 mW for a read
in every cycle and 5.8 mW with a write in every cycle. The analysis uses the Liberty's power at the
workload's activity, which is never below the required 3 mW an SRAM, and the write clock is gated
by the write enable. At about 0.5 W over 0.096 mm2 the power density is about 5 W/mm2. A mesh
fed at bumps 50 um apart showed 1.3% of drop at 1.6 W/mm2 with 16 um pads. The drop grows with the
current density and with the square of the pitch, so 2.0% at 5 W/mm2 needs a pitch of about
50 x sqrt(2.0 / 1.3 / 3.1) = 35 um for each rail. The integration notes give the bump positions.

Scan and clock gating
---------------------

Every register but the reset synchronizers is a scan flop. Chains stay inside their level and
their clock domain, are at most 1,000 flops long and never end on a synchronizer's first stage.
There are 4 chains in each lane, 6 in ``u_train``, 3 in the top's ``clk`` domain and 1 in its
``aclk`` domain, 26 in all, carried by the top's ``scan_in`` and ``scan_out``. The top's ``clk``
domain has about 2,060 scan flops, most of them in the error statistics, which two chains could
not hold under 1,000 flops each. Clock gates, each
with ``scan_en`` as its test enable, gate the update register in each lane, the training
pipeline, the statistics and the AXI holding registers.

Spare cells
-----------

Revision 1 goes to masks before the system tests have settled the error limit, so a later fix
must be possible as a change of the metal masks alone. Every hardened level therefore carries
spare cells from revision 1 on. They stand in clusters, one on each point of a grid, and every
cluster of a level holds the same mix.

==============  =====  ============  ========  ======  =====  ==============  ======
Level           Grid   Grid area     Clusters  Spares  Area   Share of logic  Reach
==============  =====  ============  ========  ======  =====  ==============  ======
``eq_lane``     2 x 4  core          8         192     21.5   3.3%            40 um
``eq_train``    2 x 8  y 90 to 182   16        560     69.1   3.4%            110 um
``bojnice_eq``  6 x 2  core          12        300     36.6   3.3%            165 um
==============  =====  ============  ========  ======  =====  ==============  ======

The grid is given as columns by rows, over the core or over the band of the core that the table
gives (in um from the die's south edge). Areas are in um2 and count each cluster's tie cell. The
share is of the level's logic cells after synthesis (5,870, 16,413 and 9,011). Reach is the
farthest that any point of the core may lie from the centre of a cluster, as the distance along
x plus the distance along y.

Mix
~~~

The mix covers the gates that a fix here is made of: decodes of the register window, lane
selects, the compare and adder arithmetic of the error path, register loads, drivers and hold
delays. The lanes and the top have LVT spares (``ASAP7_75t_L``), as most cells of the design are.
eq_train has SLVT spares (``ASAP7_75t_SL``) of x1 drive or more, because its likely fixes run
through the accept register's path, which leaves a spare gate little time for wire.

=============  ==========  ========  ==========  ==============================================
Master         eq_lane     Top       eq_train    Kind
=============  ==========  ========  ==========  ==============================================
SDFHx1         1           2         1           scan flop (the top's on ``clk`` and ``aclk``)
NAND2x1        2           2         2           two-input gates
NOR2x1         2           2         2
AND2x2         1           1         1
OR2x2          1           1         1
NAND3xp33      1           1                     three-input gates
NOR3xp33       1           1
NAND3x1                              1
NOR3x1                               1
AND3x1                               1
AO21x2         1           1         1           and-or and or-and gates
AOI21x1                              1
OA21x2         1           1         1
AO22x1         1           1         9
AO222x2        1           1         1
XOR2x2         1           1         3           XOR and XNOR
XNOR2x2        1           1         1
MAJx2          1           1         2           majority
FAx1           1           1                     full adder
INVx1          2           2         1           inverters of two strengths
INVx3          1           1         1
BUFx2          1           1         1           buffers of two strengths
BUFx4          1           1         1
HB1xp67        1           1         1           hold delay cell
TIEHIx1        1           1         1           tie cell
=============  ==========  ========  ==========  ==============================================

The counts follow two rules:

- In ``eq_train``, the error-limit change of revision 2, mapped onto the mix alone, must use at
  most half of the level's spares, and no master may run out. The change takes 256 spares
  (45.7%): 6 scan flops for the limit register, 126 AO22 for the register load and a two-level
  lane select of the 40 error bits, 32 XOR2 and 8 XNOR2 for four copies of the lane decode and
  for the magnitudes, 20 majority gates for the compares, 10 BUFx4, and 54 small gates for the
  decode, read-back, carries and discard. The most used masters are XOR2 (32 of 48) and AO22
  (126 of 144).
- The lanes and the top carry a general mix, about 3% of their logic cells. Half of a lane's
  192 spares holds a change of about 90 gates with 4 flops, the size of revision 2's change
  without its 40-bit select, in any of the lane's control, sum or slicer paths. The top's 300
  spares give its statistics and AXI registers the same share, with spare flops in both clock
  domains.

Spare cells count in utilization. The lane's spares take 0.20 points of its core and eq_train's
0.63 points. Both levels stay within the 1-point tolerance of their targets (see Floorplan); the
run record of the spare cells gives the figures.

Placement and spread
~~~~~~~~~~~~~~~~~~~~

A cluster is packed into four adjacent rows at the free place nearest its grid point, clear of
macros and their 2 um margin, taps, blockages and the port-register fences, and its cells are
fixed there from the scan stage on. eq_train's grid covers the middle of its logic band, where
the accept, sample and register window logic stand, with a row of clusters every 11.5 um. The
SRAM ends hold only the read-modify-write channels, which lie up to 106 um from a cluster. The
top's own logic stands in strips along its north and south edges, because the partitions fill
the band between them, so the band is blocked to the clusters and its grid's two rows fall into
the strips.

A signal wire of the platform's estimate (32 ohm/um and 0.173 fF/um) has a distributed delay of
0.5 x r x c x L^2, which is 4.4 ps at the lane's 40 um reach, 33 ps at eq_train's 110 um and
75 ps at the top's 165 um. The cycle of 947.5 ps would allow about 580 um of unbuffered wire.
A gate's drive into the wire's 7 to 29 fF comes on top, so a spare at the reach suits a fix off
the critical paths, and a BUFx4 spare can drive such a wire for one that is not.

Tie-off, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~

Each cluster has one TIELOx1 whose net ties every input of the cluster's spare gates and the
data input of its spare flops. Spare outputs are left open. A spare flop hangs on a clock port
net (``clk``, and ``aclk`` for the top's second flop) and on ``scan_en`` before the clock tree is
built, so the tree builder makes it a sink of a nearby leaf, and the stitching puts it on a chain
of its clock by its place. In revision 1 it only shifts. A fix takes it over by rewiring its data
input and reads its output on the chain net, so no clock cell is added and the chain is
unchanged. Its reset value, if any, comes from logic at the data input.

How the flow treats them
~~~~~~~~~~~~~~~~~~~~~~~~

=================  ==========================================================================
Step               Treatment
=================  ==========================================================================
Synthesis          never sees them; the layout adds them after the first rough placement
Placement, repair  fixed in place; gates, tie cells and tie nets are dont-touch, so repair
                   neither buffers nor removes them
Clock tree         spare flops are sinks like any other; they are not dont-touch, since the
                   tree builder refuses a dont-touch sink
Fill               fills around them
Logic checks       with ``scan_en`` at 0 a spare flop holds its tied value and feeds only the
                   next scan input, and a spare gate drives nothing, so equivalence and the
                   RTL proof see no new output; the scan shift test shifts through spare flops
Metal-only change  rewires spares alone; the frozen check of revision 2 keeps the base layers
=================  ==========================================================================

A project check reads each final layout and fails when a level's count, mix, tie-off, clock and
chain hook-up or spread departs from this section (see the flow guide, section Spare cells).

Faster grade
------------

The same slice is also sold as a faster grade for 124.1 GBd: the same 14 slices at 8 symbols a
cycle, with a main clock of 1.1082 GHz (0.9024 ns, 5% above the nominal grade) and an AXI clock
of 554.1 MHz divided by two from it. The chip's floorplan does not change, so the faster grade
drops in for the nominal one: the same RTL and revisions, outlines, pins, pin orders, partition
arrangement and spare plan. The nominal grade stays as released and is built beside it.

===============  ==============  ==============  =========================================
Grade            ``clk``         ``aclk``        Level names
===============  ==============  ==============  =========================================
nominal          0.9475 ns       1.895 ns        ``eq_lane``, ``eq_train``, ``bojnice_eq``
faster           0.9024 ns       1.8048 ns       the same with ``_fast``
===============  ==============  ==============  =========================================

Revision 2 of each grade takes ``_eco`` after the grade's name. Scan shift stays at 10 ns.

Budgets at 902.4 ps
~~~~~~~~~~~~~~~~~~~

Of the 902.4 ps period, 28 ps go to setup uncertainty, about 110 ps to clock-to-output and
setup of an LVT scan flop at SS, about 35 ps to the 5% derate and about 15 ps to clock
variation. That leaves about 715 ps of logic and wire for each stage, 45 ps less than the
nominal grade. The SRAM read-data stage keeps about 465 ps after the derated read of 240 ps.

The top's port delays stay in ns, because the neighbours and the repeater channel between
slices do not get faster with this block's clock, so the whole 45.1 ps comes out of the time
left inside:

==============  ===============  ================  ================
Interface       Outside budget   Left inside       Nominal grade
==============  ===============  ================  ================
code input      input 426 ps     476.4 ps          521.5 ps
overlap in      input 616 ps     286.4 ps          331.5 ps
overlap out     output 616 ps    286.4 ps          331.5 ps
soft output     output 379 ps    523.4 ps          568.5 ps
AXI4-Lite       853 ps of        951.8 ps          1042 ps
                1804.8 ps
scan            40% of period    60% of period     the same
==============  ===============  ================  ================

The partition budgets are the project's own. The faster grade gives each partition port an
input and output delay of 560 ps, 40 ps less than the nominal grade's 600 ps, so that a
partition keeps 342.4 ps inside (347.5 ps in the nominal grade) and the wire in the top
keeps 217.6 ps between the two partitions' 342.4 ps:

====================================  ================  ================
Part                                  Faster grade      Nominal grade
====================================  ================  ================
inside the launching partition        342.4 ps          347.5 ps
wire in the top, between pins         217.6 ps          252.5 ps
inside the capturing partition        342.4 ps          347.5 ps
====================================  ================  ================

The top's budget check holds the faster grade's paths between partitions to 560 ps outside
each partition. In release 1.1 the worst of them took 494.1 ps (run release_6), so the smaller
budget leaves the top about 66 ps. The port-register skew limit of the project's port-skew check
is 5% of the period, 45.1 ps.

Trial at 0.9024 ns
~~~~~~~~~~~~~~~~~~

Release 1.1's flow and settings were run unchanged at the new period, with the 560 ps partition
budgets, at every level (run trial_fast_0 in the run record of the faster grade). Figures are
the flow's own slack at SS after placement (functional mode) and after routing, in ps, and for
the lane the sign-off run of the routed trial:

============  =============  =============  ==================================================
Level         Placed         Routed         Worst class at routing
============  =============  =============  ==================================================
eq_lane       +44.6          +17.6          update inputs (``upd_data[432]``), then SRAM read
                                            data into the pair registers (+22.1)
eq_train      +20.1          +8.2           register window inputs (``cfg_addr[11]``) into
                                            ``u_regs``
bojnice_eq    -55.5          -39.5          overlap inputs ``ovl_in`` into
                                            ``u_align.overlap_codes``, 36 endpoints
============  =============  =============  ==================================================

The classes that fall short or come within 10 ps of it, the tightest first:

1. **Top overlap inputs** (-39.5 ps routed). The data passes the input buffer and five hold
   buffers, 224 ps at SS. The path starts at the reference register's late arrival (511 ps)
   and is captured at the register's early one (460 ps), 51 ps apart, of which about 48 ps is
   the 5% derate on either side of an insertion of about 490 ps, with no reconvergence credit
   against the reference. At FF the same spread is 58 ps, and with a minimum input delay of 0
   it asks the path for 72 ps of hold delay, which the hold buffers give. This class is the
   top's insertion delay and the place of its registers in the tree, not its logic.
2. **Partition inputs** (eq_train ``cfg_*`` +8.2, the lane's ``upd_*`` +17.6): the 342.4 ps
   left inside, where release 1.1 had 347.5 ps. Detailed routing took 17.6 ps from eq_train's
   repaired global routes.
3. **eq_train table read** (-29.6 ps after global routing, met after the repair there): the
   training pipeline's ``s2_kind`` into ``u_regs.table_read``.
4. **Top statistics arithmetic** (-55.5 ps placed, met after the tree): the squares into the
   lane sums of the error statistics. Repair after the tree resizes them.
5. **Lane SRAM read data** (+22.1 ps routed): the derated read and the wire to the pair
   registers.

Means
~~~~~

The code-to-soft latency already takes all 8 cycles, so no stage may be added. The means are
used in this order, and the run record names the ones that closed each class:

1. SLVT and sizing on the failing paths. The levels use 5.3 to 10.5% SLVT (release_6) against
   the 35% allowed, and the flow's repair already swaps to SLVT where a path needs it.
2. Placement and useful skew within the port-register skew limit (45.1 ps).
3. The clock tree.
4. Retiming inside the existing stages, with an entry in the table of RTL changes and a
   report as its reason.

The top's insertion delay is fixed at its cause. The top's registers are clocked at the time
that the partitions' registers are, which is the partition's clock pin plus its inner latency
(eq_train about 310 ps and a lane about 185 ps at SS in the trial), so the top's tree is as deep
as the partitions' trees are slow. The faster grade builds the register trees of every level
from SLVT clock buffers (``BUFx16f`` root and ``BUFx12f`` leaves), which takes about a sixth off
each level's insertion and so off both the derated spread at the top's ports and the hold delay
that the spread asks for at FF.

That alone leaves the overlap inputs near zero, because each ps by which their registers'
clock trails the reference asks for about 1.05 ps of hold delay at FF, which costs about 2.5 ps
at SS. The top's tree stage therefore gives the 36 ``overlap_codes`` registers a clock buffer of
their own, fed from the earlier net of the tree that brings them nearest to 25 ps ahead of the
mean at SS. That is within the port-register skew limit of 45.1 ps, and it costs the paths out
of these registers, which go to the alignment logic inside the top, the same 25 ps.

The run record gives, for each level and grade, the hold buffers that the level carries and how
many of them stand on paths within 50 ps of a setup miss at SS (``make hold-buffers``).

Hold after the swap to SLVT: the fast corner's hold slack of every level is repaired by the
flow's hold repair after the tree, at 10 ps margin, and checked by sign-off at FF; a swap to SLVT
late in the flow (the routed timing repair) is followed by the same hold repair.

Spares, power and the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare plan is the nominal grade's: the same grids, mixes and reach. eq_train's spares are
SLVT already, because the error-limit change of revision 2 runs through the accept register's
path. At 0.9024 ns a spare at eq_train's reach of 110 um still has the wire delay of 33 ps
(section Spare cells), now against 45 ps less cycle. Revision 2 of the faster grade is again a
change of the metal masks alone, on the faster grade's revision 1 database, with the same
script and the same rules: at most half of the spares, no cell added, moved, removed or
resized, and its new paths timed at SS and FF at 0.9024 ns.

Dynamic power grows with the clock by 5%, and the SLVT clock buffers leak more than LVT ones.
The static IR drop of each level must stay within its share of the 3% per rail (section Power
grid): 1.0% inside each partition and 2.0% at the top. In release 1.1 the worst were 0.68% in
the lane and 1.46% at the top (run release_6). The drop follows the current, so 5% more power
puts the top near 1.55%, within its share. The run record gives the drop per rail and grade.

Short derivative
----------------

The short derivative is the same slice in another outline, for a chip whose slice row is at most
200 um high. It runs at the nominal grade, and every target of the nominal grade stays unchanged:

===========================  ===================================================================
Target                       Value
===========================  ===================================================================
Clocks                       ``clk`` 0.9475 ns, ``aclk`` 1.895 ns
Uncertainty                  28 ps for setup, 8 ps for hold
Corners and modes            SS and FF, functional and shift
Port delays                  as in section Timing budgets, Top-level ports
Port-register skew           5% of the period from the mean clock arrival, 47.4 ps on ``clk``
Latency                      8 cycles from code input to soft output, 4 cycles from master read
                             to write
Throughput                   8 symbols a cycle
SLVT cells                   at most 35%
Utilization                  46% in the lane and 50% in eq_train, within one point
Channels between partitions  at most 12 um
Routing layers               M6 in the partitions, M7 at the top
Static IR drop               3% per rail, 1.0% in each partition and 2.0% at the top
Lane macro channels          global-route usage under 90% on every layer
===========================  ===================================================================

The derivative is a tape-out of its own. It carries revision 2's function (the error limit
register), built at full layers from the RTL with the patches in ``eco/`` applied, and it has one
revision. The released RTL and both revisions of both grades are built beside it unchanged.

Because the reset value of ``ERR_LIMIT`` (0x3F) turns the discard off, the derivative behaves as
revision 1 until you write that register. The one difference is the register's own address,
0x12C, which revision 1 answers with DECERR and read data 0 and the derivative with OKAY and the
limit (Bojnice-EQ interface, section Revision 2). The derivative's sign-off runs revision 2's
testbench. In each of its twelve runs the revision 1 case runs first with ``ERR_LIMIT`` at its
reset value, ``axi_corners`` reads 0x3F from 0x12C after reset, and ``reset_clk`` checks that no
sample is discarded after ``rst_n``.

The levels have names of their own and their own locked limits, which are the nominal grade's
with the outline added as a goal:

====================  ==============  ========================================================
Level                 Module          Outline goal
====================  ==============  ========================================================
``eq_lane_short``     ``eq_lane``     die area at most release 1.3's 88.560 x 129.600 um
                                      (11,477.4 um2)
``eq_train_short``    ``eq_train``    die area at most release 1.3's 43.632 x 267.840 um
                                      (11,686.4 um2)
``bojnice_eq_short``  ``bojnice_eq``  die at most 375.0 um wide and 200.0 um high
====================  ==============  ========================================================

You build the derivative by adding ``OUTLINE=short`` to the make targets. It is built at the
nominal grade only, its results go to ``build/short/``, and the flow's settings of each level
read the outline where the shapes differ.

In CI, ``make OUTLINE=short ci-flow`` takes the derivative's lane through placement with its
floorplan check, the equivalence proof of the placed netlist and the early sign-off check. CI
also runs the lock and design checks of all three levels, and the early checks of eq_train and
the top on their synthesized netlists.

Unless a run is named, the figures below were measured on the layouts of commit 4c939b3 (runs
short_lane_11, short_train_1 and short_top_16).

Outlines
~~~~~~~~

Every height of the derivative is a multiple of 2.16 um, the least common multiple of the
0.27 um row and the 0.048 um M4 track, so that a partition that the top turns over keeps its pins
on the top's M4 tracks. Widths are multiples of 0.432 um, whole sites and M5 tracks. The core
margin is 1.08 um at every level.

The height is fixed first. A die of at most 200 um leaves a core of at most 197.84 um, which on
the 2.16 um grid is 196.56 um (a die of 198.72 um). The strips take 18.36 um of it (south
14.04 um, north 4.32 um), and the top's rounding of its core height adds 1.08 um at the north.
u_train spans two lanes and the 8.64 um row gap, so each lane gets
(196.56 - 14.04 - 4.32 - 1.08 - 8.64) / 2 = 84.24 um, a core of 82.08 um (304 rows), and
u_train is 177.12 um high (core 174.96 um). One more step of 2.16 um in the lane would make the
top's die 203.04 um high.

The partitions' widths follow from the utilization as in section Floorplan. The core must hold
the synthesized cell area times its growth factor, and the SRAMs, at the target. From the
floorplan logs:

==================  ==============  ===========  ===========  ===========  ===========  ==========
Level               Cells (um2)     SRAMs (um2)  Core needed  Core height  Width        Core width
                    x growth                     (um2)        (um)         needed (um)  set (um)
==================  ==============  ===========  ===========  ===========  ===========  ==========
``eq_lane_short``   905.4 x 1.45    3,745.3      10,996       82.08        133.97       133.920
``eq_train_short``  2,600.9 x 1.40  1,872.6      11,028       174.96       63.03        62.640
==================  ==============  ===========  ===========  ===========  ===========  ==========

Both core widths are rounded down to a whole 0.432 um step. For the lane one step more would make
the die 136.512 um wide, 11,499.8 um2, over release 1.3's area. The cores therefore hold
10,992 um2 against the 10,996 um2 needed and 10,959 um2 against 11,028 um2, which plans the lane at
46.0% and eq_train at 50.3%, both within one point of the target.

The top's width is the sum of its columns and gaps. The two core margins of 1.08 um, the west
margin of 4.32 um, a lane (136.08 um), a channel of 10.08 um, u_train (64.80 um), a second channel
of 10.08 um, a lane and the east margin of 4.32 um make 367.92 um. The west column moves
0.024 um east to put its M5 pins on the top's tracks, and the mirrored east column another
0.024 um, so the east channel is 10.104 um wide. The core is then rounded up to 365.904 um
(847 x 0.432 um), which leaves an east margin of 4.416 um, and the die is 368.064 um wide.

The resulting outlines follow. The utilization is counted as in section Floorplan (standard cells
with taps, fill and decap excluded, and SRAMs, over the core) on the final layouts, as
``check-top-floorplan`` counts it.

====================  ===================  ===================  =========  =========  ======  ===========  ===========
Level                 Core (um)            Die (um)             Die area   Release    Change  Utilization  Utilization
                                                                (um2)      1.3 (um2)          planned      measured
====================  ===================  ===================  =========  =========  ======  ===========  ===========
``eq_lane_short``     133.920 x 82.080     136.080 x 84.240     11,463.4   11,477.4   -0.1%   46.0%        46.08%
``eq_train_short``    62.640 x 174.960     64.800 x 177.120     11,477.4   11,686.4   -1.8%   50.3%        49.67%
``bojnice_eq_short``  365.904 x 196.560    368.064 x 198.720    73,141.7   74,529.2   -1.9%   not set      not set
====================  ===================  ===================  =========  =========  ======  ===========  ===========

Every level meets its goal. The top takes 97.5% of the 375.0 x 200.0 um slot (75,000 um2). The
derivative's sign-off measures the utilization again on its own layouts.

Top floorplan
~~~~~~~~~~~~~

The arrangement of section Floorplan stays. Four lanes stand in two rows on either side of
u_train, each facing u_train across one vertical channel, with the code input and the overlap
registers in a north strip and the soft output, statistics and AXI slave in a south strip. The
partitions stand at these places:

============  ===========  =========================  ========================
Instance      Orientation  Lower-left corner (um)     Upper-right corner (um)
============  ===========  =========================  ========================
``u_lane0``   R0           5.424, 108.000             141.504, 192.240
``u_lane1``   MX           5.424, 15.144              141.504, 99.384
``u_train``   R0           151.584, 15.120            216.384, 192.240
``u_lane2``   MY           226.488, 108.000           362.568, 192.240
``u_lane3``   R180         226.488, 15.144            362.568, 99.384
============  ===========  =========================  ========================

The south lanes stand 0.024 um above u_train's south edge, where their pins meet u_train's row on
an M4 track, so the row channel is 8.616 um high, as in release 1.3.

The strip depths below are those of the settings, from the core edge to the partitions. The
partitions' 1.08 um halo comes off the south strip, while at the north the rounding of the core
height gives it back, so only the north strip keeps its setting as free depth. In release 1.3
the rounding gave it back at both ends.

=============  ===============  ===============  ======================================
Strip          Release 1.3      Derivative       Free area over the core width (um2),
                                                 release 1.3 / derivative
=============  ===============  ===============  ======================================
north          6.48 um          4.32 um          1,618 / 1,581
south          17.28 um         14.04 um         4,315 / 4,742 (free depth 12.96 um)
south fence    8.64 um deep     4.32 um deep
=============  ===============  ===============  ======================================

The north strip keeps release 1.3's area over a die 1.46 times as wide. 6.48 / 1.46 is 4.43 um,
which the 2.16 um grid makes 4.32 um, 2.3% less area. The south strip takes the rest. With the
north strip at release 1.3's depth the south strip would be 11.88 um deep, and the statistics,
stretched along it, missed setup by 54 ps after the clock tree (run short_top_3, -54.2 ps).

The AXI slave does not stand at the west end of the south strip as in release 1.3. A fence for
the slave and the register map there was tried (run short_top_13), and the statistics then
missed setup by 47 ps after the clock tree (-47.3 ps), so the fence was dropped. The slave's 111
registers stand in the south fence along the strip instead, at y 2.2 to 5.1 um, and the register
map's at y 1.4 to 5.1 um:

=================================================  =====  ==================================
Registers                                          Count  x (um)
=================================================  =====  ==================================
AXI address (``read_addr``, ``write_addr``,        30     12.5 to 17.7
``req_addr``)
AXI handshake and response                         17     21.2 to 120.9, 15 of them at 65.0
                                                          to 70.0
AXI data (``req_wdata``, ``axi_rdata``)            64     87.0 to 166.6
register map (``u_regs``)                          83     68.4 to 192.0, 82 of them at 167.3
                                                          to 192.0
=================================================  =====  ==================================

The data registers stand between the AXI pins and the register map below u_train. The farthest,
the register of ``axi_rdata[2]``, stands 146 um from its pin, which leaves 1,042 ps of the
1,895 ps ``aclk`` period inside (see Stage and port budgets).

Lane arrangement
~~~~~~~~~~~~~~~~

Each position's eight SRAMs (``fakeregfile_64x64``, 8.36 x 28.0 um, all pins on one long edge on
M4) stand in one row, position 0 along the north edge and position 1 along the south edge. The
SRAMs stand in pairs, MY, channel, R0, so that banks 2t and 2t + 1, the two banks that the pair
register of tap t adds, face one channel with their pins. Bank b of both positions stands at the
same x, under its part of the update word, which runs west through the band and splits there to
the two rows. The pairs stand back to back, 0.28 um apart.

==========  ===========  ==========  ==========================================
Bank        Orientation  x (um)      East of the SRAM
==========  ===========  ==========  ==========================================
0           MY           1.296       pin channel of tap 0, 14.97 um
1           R0           24.624      bank 2
2           MY           33.264      pin channel of tap 1, 14.97 um
3           R0           56.592      bank 4
4           MY           65.232      pin channel of tap 2, 14.97 um
5           R0           88.560      bank 6
6           MY           97.200      pin channel of tap 3, 12.81 um
7           R0           118.368     east strip, 8.27 um
==========  ===========  ==========  ==========================================

Position 0's row stands at y 55.152 um and position 1's at 1.104 um. The floorplan shares the
width left by the SRAMs and the 8.0 um east strip equally, 14.76 um to each pin channel (the
floorplan log), and rounding the columns to 0.432 um makes three channels 14.97 um wide and the
easternmost 12.81 um. The east strip holds the update and sample registers (649 registers,
fenced in the 7.19 um beside bank 7's halo) beside their 657 pins.

The band between the rows is 82.08 - 2 x 28.0 = 26.08 um high (26.048 um as placed, with both
rows on M4 tracks), and 25.0 um between the 0.54 um halos, which is about 520 M4 tracks. It holds
the read and pair registers, the adder trees and the window, soft and error registers of both
positions, and the update word crosses it from the east strip.

Global-route usage in the pin channels misses the limit of under 90%. ``make check-channels``
reads 20 gcell edges at 90% or more on short_lane_11, the worst at 100.0% on M3 beside the SRAM
pins:

=====  ===========  ====================
Layer  Worst usage  Edges at 90% or more
=====  ===========  ====================
M2     87.5%        0
M3     100.0%       19
M4     100.0%       1
M5     83.3%        0
M6     88.9%        0
=====  ===========  ====================

That target is open and is listed with its figure among the open sign-off items (the run record
of the short derivative, section Lane channels).

Spare cells
~~~~~~~~~~~

Every level keeps the cluster mix and reach of section Spare cells. eq_train and the top keep
their grids, and eq_train's grid covers y 58 to 119 um, the middle of its band. The lane's
clusters stand on a 4 x 3 grid instead of 2 x 4. On the SRAM rows the grid points move into the
pin channels, and with eight clusters the east corners of the wide core lay 55 um (2 x 4) or
41 um (4 x 2) from the nearest cluster, beyond the lane's reach of 40 um. The lane has more
clusters than in release 1.3 (12 against 8), so a change of the metal masks has more room there,
and its spares take about 0.1 point more of the core. ``make check-spares`` reads:

====================  ==============  ========  ======  ==============================  ======
Level                 Grid            Clusters  Spares  Core within (um) of a cluster   Reach
====================  ==============  ========  ======  ==============================  ======
``eq_lane_short``     4 x 3           12        288     34.55                           40 um
``eq_train_short``    2 x 8, y 58     16        560     76.98                           110 um
                      to 119 um
``bojnice_eq_short``  6 x 2           12        300     122.61                          165 um
====================  ==============  ========  ======  ==============================  ======

Pins
~~~~

The lane's east edge carries the rows of section Floorplan as in release 1.3, in the same order and
pitch on M4, its first pin (``samp_valid``) 2.172 um above the south edge and the others 0.096 um
apart. The south edge (M5) carries the other signal pins in four spans, each over the backs of
SRAMs, so that their wires cross the SRAMs on M5 into the band and stay out of the pin channels:

=========================  ===================  =====================
Pins                       Span (um from the    Over the SRAMs of
                           west end)            banks
=========================  ===================  =====================
``win_*``, clk, rst_n      26 to 40             1 and 2
``soft_*``                 58 to 72             3 and 4
``err_*``                  90 to 104            5 and 6
``scan_*``                 121 to 125           7
=========================  ===================  =====================

The scan pins stand at the east end because the chip's scan pins stand on the top's east edge. At
the lane's west end, lane 0's ``scan_out`` missed setup by 127 ps after the clock tree (run
short_top_11, -127.1 ps).

eq_train's rows are mirrored about the middle of its die, 88.56 um above its south edge. The rows
of lanes 0 and 2 (west and east) run upward from 95.052 um, 4.32 + 2.172 um above the middle, and
those of lanes 1 and 3 downward from 82.092 um, the M4 track next to the same distance below it.
The ``cfg_*`` pins, ``tables_ready``, clock, reset and scan pins stand on its south edge, from
2.0 to 51.7 um.

The top's chip pins keep their edges and bit order. ``code_data`` is on the north edge with
position 0 at the west end, ``soft_data`` on the south edge with position 0 at the west end, AXI
at the west end of the south edge, ``ovl_in`` on the west edge, ``ovl_out`` on the east edge and
scan on the east edge. The settings give each group a span along its edge in um, counted from the
west or south end, or from the other end for values below zero, and spread the code and soft
buses in eight equal pieces, one for each position:

==================================  =====  ===========  ======  ============================
Ports                               Edge   Span         Pieces  Pins placed (um)
==================================  =====  ===========  ======  ============================
``code_data``                       north  4 to -4      8       40.140 to 347.340
``code_valid``                      north  -3 to -2.2   1       365.100
``ovl_in``                          west   -7.2 to -2   1       191.916 to 195.276
``ovl_out``                         east   -7.2 to -2   1       191.916 to 195.276
``axi_*``                           south  2 to 26      1       15.852 to 25.932
``aclk``, ``aresetn``, ``clk``,     south  27 to 33     1       27.084 to 32.940
``rst_n``
``soft_data``                       south  36 to -12    8       70.092 to 319.116
``soft_valid``                      south  -11 to -10   1       357.132
``scan_*``                          east   2 to 16      1       10.956 to 15.948
==================================  =====  ===========  ======  ============================

The north and south pins are on M5 and the east and west pins on M4. Each ``ovl_out`` bit stands
at the height of its ``ovl_in`` bit, so abutted slices get straight overlap wires. The pin placer
had put ``ovl_out`` 0.96 um higher, and the top's pin stage now levels the second bus of each
pair with the first, bit by bit. ``make check-pins`` holds ``ovl_in`` and ``ovl_out`` at one
height, and on the earlier layout it failed with 36 of 36 pins apart.

The position of every pin is listed in ``flow/pins/LEVEL_short.tsv``, and the order tables of
the three levels are part of the integration notes (Bojnice-EQ integration notes, section Short
derivative).

Scan chains
~~~~~~~~~~~

Every level stitches its chains again along the clock tree, which keeps hold repair off the scan
hops. ``make scan-hops`` counts the delay cells on them:

====================  =================================
Level                 Delay cells on scan hops, of all
====================  =================================
``eq_lane_short``     0 of 648
``eq_train_short``    24 of 198
``bojnice_eq_short``  6 of 2,587
====================  =================================

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid follows the rules of section Power grid at every level. The partitions carry M1 and M2
rails, M5 and M6 straps 5.4 um apart and their supply pins on M6, with M5 straps 2.4 um apart over
each SRAM. The top adds M7 straps 5.4 um apart and the M8 and M9 mesh at 6.4 um, their least pitch
with 1.6 um straps, where release 1.3 has 7.2 um.

The bumps stand on the same 35 um grid with 16 um pads, the two nets offset by half a pitch. A pad
counts when it lies wholly on the die, as the feed points of sign-off are written:

======  ======================  ======================  ======  ===========
Rail    x (um)                  y (um), j = 0 to 4      Bumps   Release 1.3
======  ======================  ======================  ======  ===========
VDD     26.5 + 35 i, i = 0..9   16.1 + 35 j             50      56
VSS     9.0 + 35 i, i = 0..10   33.6 + 35 j             55      56
======  ======================  ======================  ======  ===========

Sign-off draws each lane's current at the lane's centre (73.464 or 294.528 um across, 57.1 or
150.3 um up), so the drop at the top follows the distance from those points to the nearest pad
of each net. With release 1.3's origins (VDD 12.2, 16.7 and VSS 29.7, 34.2 um) the VSS pads stood
up to 19.4 um from a lane's centre, and VSS dropped 2.36% at ``u_lane3`` against the 2.0%
allowed (top of commit ``f1202ab``, run ``short_top_16``). The origins above put a pad of each net
12.8 to 13.4 um from every lane's centre, and with the denser mesh the drop was 1.53% on VDD and
1.64% on VSS at the lanes (run ``short_ir_1``). The chip's bump map for the derivative must follow
these origins, which differ from release 1.3's.

The slice's power of about 0.278 W (release 1.3) over the derivative's 0.0731 mm2 gives
3.80 W/mm2, against 3.73 W/mm2 in release 1.3 and the 5 W/mm2 for which the 35 um pitch was
chosen, so the pitch holds.

Stage and port budgets
~~~~~~~~~~~~~~~~~~~~~~

The clocks and every budget of section Timing budgets stay. The distances change with the
outline. The table gives the longest wires that change, as the distance along x plus the distance
along y from pin to register, on the final layouts of release 1.3 (run release_11) and the
derivative. Paths to and from the lanes are the longest over all four lanes.

=============================================  ================  ================  ==================
Path                                           Release 1.3       Derivative        Left inside
=============================================  ================  ================  ==================
``code_data`` pin to its code register         48 um             80 um             521 ps
soft output register to ``soft_data`` pin      97 um             132 um            568 ps
AXI slave's ``axi_rdata`` register to pin      29 um             146 um            1042 ps of 1895 ps
``ovl_in`` pin to overlap register             25 um             26 um             331 ps
overlap output register to ``ovl_out`` pin     30 um             29 um             331 ps
lane 0 scan pins to the chip's scan pins       389 um            339 um            568.5 ps (60%)
lane 1 scan pins to the chip's scan pins       380 um            329 um            568.5 ps (60%)
lane ``err_data`` to its statistics register   200 um (lane 0)   182 um (lane 2)   252.5 ps of wire
lane ``soft_data`` to the soft output          214 um (lane 0)   195 um (lane 0)   252.5 ps of wire
register
alignment register to lane ``win_codes``       279 um (lane 2)   347 um (lane 2)   252.5 ps of wire
``window_valid`` register to lane              221 um (lane 0)   365 um (lane 1)   252.5 ps of wire
``win_valid``
=============================================  ================  ================  ==================

The south strip is 366 um long, and its statistics registers stand from 16.6 to 346.6 um along
it (26.1 to 229.1 um in release 1.3). The paths from the lanes to the south strip become shorter,
because each crosses a lane of 84.24 um rather than 129.6 um. The window paths become longer,
because the strips are 1.46 times as long. The single ``u_align.window_valid`` register stands in
the north strip at x 315 um and feeds all four lanes, and ``u_align.own_codes[12]`` reaches
``win_codes[0]`` of lane 2 over 347 um. ``make budgets`` and ``make crossings``
measure these paths against the partition budgets in the derivative's release run. The update
word crosses the 10.08 um channels on one M4 track each, as before.

The 36 overlap input registers are clocked early by a clock buffer of their own, as in the faster
grade. At the tree stage they come 7.6 ps ahead of the mean clock arrival of 570.5 ps at SS
(from 578.5 to 562.9 ps), and on the routed layout their branch comes about 50 ps ahead. Without
it, hold repair put five delay cells (290 ps at SS) on each ``ovl_in`` path, which then missed
setup by up to 37 ps on the global routes.

In short_top_3 the repair on the global routes put 23,674 buffers on long wires, and global routing
overflowed there and again in short_top_13. Misses on the global routes down to -70 ps of setup and
-10 ps of hold are therefore left to the ECO stage, which repairs them on the extracted wires. The
ECO stage also takes delay cells off paths under the setup margin where hold has room, because the
overlap registers' branch comes earlier on the routed layout than the tree stage estimated. The
overlap input paths keep a window of only a few ps between setup at SS and hold at FF, and the
flow read their hold 3.6 ps better than sign-off (run ``rec_short_top_2``, -1.4 ps at
``u_align.overlap_codes[3]``), so the top's ECO stage repairs hold to 8 ps and may spend setup
down to 0 ps. On the final layout (run ``short_top_18``) sign-off read +3.2 ps of setup and
+0.2 ps of hold (run ``short_slack_1``).

The top carries 2,587 delay cells, against 796 in release 1.3, almost all put in by the repair
after the tree on the update word from u_train to the lanes. The top's tree delays its own
registers to the partitions' mean, but not the partitions against each other, and in the
derivative the lanes' registers end 9 to 18 ps after u_train's at FF after the tree (lanes 0 and
1 the latest), where in release 1.3 they ended within 1.8 ps of u_train's (run ``release_11``).
Each of the 2,272 update bits then needs hold delay at the top. This is listed as a weakness of the derivative.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition budgets are the nominal grade's:

====================================  ========
Part                                  Budget
====================================  ========
inside the launching partition        347.5 ps
wire in the top, between pins         252.5 ps
inside the capturing partition        347.5 ps
====================================  ========

So are the minimum-delay budgets of section Partition hold budgets, in ps:

=================================  ==========  =======
Crossing class                     From        Budget
=================================  ==========  =======
lane ``upd_data``, ``upd_addr``    eq_train    30
lane ``upd_we``                    eq_train    30
lane ``win_*``                     top         50
lane and eq_train ``rst_n``        top         50
eq_train ``samp*`` (samples)       lanes       35
eq_train ``samp*_err``             lanes       35
eq_train ``cfg_*`` in              top         40
``scan_in``                        chip pins   0
lane outputs to the top            top         0
lane ``samp_*`` outputs            eq_train    0
eq_train ``upd*`` outputs          lanes       0
eq_train answer (``cfg_rdata``)    top         0
``scan_out``                       chip pins   0
=================================  ==========  =======

Because the derivative's wires and clock trees differ, the budgets and crossings checks
(``make budgets`` and ``make crossings``) measure the outside minimum delays and the promises
again on the derivative's own layouts, and every input must keep its budget there.

Measured on the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures of the derivative's release run (release_26_short) are given in the run record of the
short derivative.

Differences from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  =========================================  =========================================
Item                      Release 1.3                                Short derivative
========================  =========================================  =========================================
Outlines                  lane 88.560 x 129.600 um, eq_train         lane 136.080 x 84.240 um, eq_train
                          43.632 x 267.840 um, top                   64.800 x 177.120 um, top
                          251.856 x 295.920 um                       368.064 x 198.720 um
Lane arrangement          each position's SRAMs in two columns of    each position's SRAMs in one row, north
                          four, side by side                         and south, in pin-facing pairs
eq_train SRAM columns     on the core's west and east edges          10 um inside those edges
Top strips                north 6.48 um, south 17.28 um, south       north 4.32 um, south 14.04 um, south
                          fence 8.64 um deep                         fence 4.32 um deep
AXI slave                 west end of the south strip                along the south fence, x 12.5 to
                                                                     166.6 um
Lane south pins           one order along the edge, scan at the      four spans over SRAM backs, scan at
                          west end                                   121 to 125 um
Lane east and eq_train    rows from 2.172 um, 0.096 um pitch         the same rows, placed for the new heights
rows
Chip pins                 edges and bit order                        the same, at the spans above
Scan chains               along the tree in eq_train, by place in    along the tree at every level
                          the lane and the top
Overlap input registers   clocked with the top's tree                clocked early, 7.6 ps at the tree stage
Function                  revision 1, revision 2 as a metal-only     revision 2's function at full layers
                          ECO
Revisions                 two                                        one
Spare plan                clusters and grids of section Spare cells  the lane on a 4 x 3 grid (12 clusters,
                                                                     288 spares), eq_train's grid at y 58
                                                                     to 119 um
Power grid                section Power grid                         the same
Bumps                     35 um grid, 56 per net                     the same grid, origins moved, 50 and 55
Clocks and budgets        nominal and faster grades                  nominal grade only, the same budgets
Limits                    nominal grade's                            the same, with the outline goals
========================  =========================================  =========================================

Partition hold budgets
----------------------

Every partition port is counted from the early (inputs) or late (outputs) clock arrival of
one reference register inside the partition, the one nearest the mean arrival. Up to release
1.2 every port had a minimum delay of 0 from it, so each partition input carried the whole hold
requirement by itself, as if the outside had no delay. The path outside is at least a
register's clock-to-output in the other partition or in the top and the wire across the
channel. Release 1.2 used 9,637 delay cells of hold repair in the nominal slice and 13,321 in
the faster one, and most of the lanes' stand between ``upd_data`` and its first registers.

Outside minimum delay
~~~~~~~~~~~~~~~~~~~~~

The outside minimum delay of a partition pin is read in flat timing, with every level's final
netlist and parasitics, one corner a session (``make crossings``):

- for an input, the earliest arrival at the first cells inside the partition, less the early
  arrival of the partition's reference register in the same flat design;
- for an output, the late arrival of the reference register, less the latest time by which the
  pin's data may change and still meet hold at every register that it reaches outside (the
  driver's arrival less the worst hold slack through the pin and its loads).

Both sides of each difference take the same derate, so the top's clock tree, which the two
share, drops out. The reference register and every port's minimum delay are those of the
constraints as sign-off read them for the partition. The four lanes are measured one by one and
the least of them counts.

An input that another partition drives is also judged on what that partition promises, not
only on what its layout happens to give: the driving partition's reference register's late
arrival, less its port's minimum delay, plus the wire between the two partitions, less the
receiving reference register's early arrival. Its own constraints hold the driving partition's
output to that promise in every later build. The promise leaves out the 8 ps hold uncertainty
that the driving partition's own sign-off adds on top.

Release 1.2 gave, in ps (runs ``hold_budgets_0`` on the layouts of ``release_7`` and
``release_7_fast``; revision 2 is within 1.1 ps of revision 1 in every class):

=================================  ==========  ===============  ===============  ===============  =======
Crossing class                     From        FF nominal /     Promised at FF   SS nominal /     Budget
                                               faster                            faster
=================================  ==========  ===============  ===============  ===============  =======
lane ``upd_data``, ``upd_addr``    eq_train    45.0 / 31.9      36.9 / 15.2      95.3 / 71.7      30 / 15
lane ``upd_we``                    eq_train    43.2 / 28.2      37.3 / 15.4      99.8 / 71.7      30 / 15
lane ``win_*``                     top         103.6 / 116.5    -                198.8 / 239.8    50
lane and eq_train ``rst_n``        top         96.6 / 133.1     -                181.7 / 268.1    50
eq_train ``samp*`` (samples)       lanes       53.0 / 74.0      42.6 / 54.8      101.1 / 130.5    35 / 45
eq_train ``samp*_err``             lanes       53.8 / 75.3      42.1 / 54.7      101.9 / 133.7    35 / 45
eq_train ``cfg_*`` in              top         54.4 / 63.9      -                109.3 / 124.8    40
``scan_in``                        chip pins   53.4 / 52.4      -                97.7 / 86.2      0
lane outputs to the top            top         57.4 / 83.0      -                96.5 / 146.6     0
lane ``samp_*`` outputs            eq_train    56.1 / 75.6      -                121.1 / 157.0    0
eq_train ``upd*`` outputs          lanes       37.8 / 19.5      -                97.3 / 61.7      0 / -5
eq_train answer (``cfg_rdata``)    top         10.6 / -12.1     -                27.4 / -11.8     0 / -25
``scan_out``                       chip pins   61.2 / 37.0      -                102.7 / 62.7     0
=================================  ==========  ===============  ===============  ===============  =======

A budget of two figures is nominal / faster. An input's budget stays at least 5 ps under the
promised figure and at least 8 ps under the outside minimum delay at FF, rounded down to 5 ps,
and no higher than its hold needs (50 ps covers the deepest input in either partition).

The lanes' update budget is the tightest. In the faster grade eq_train's reference register's
late arrival comes only 14.6 ps after the lanes' early one at FF, so eq_train's promise of 0 and
the wire give the lanes 15.2 ps. The faster eq_train's update word therefore holds 5 ps past its
reference register (a minimum delay of -5 ps), which its update registers' clock-to-output
already gives (about 16 ps), and the faster lanes take 15 ps.

The other outputs keep a minimum delay of 0. A promise beyond what an output already gives would
move delay cells from the receiving side to the driving one. The top's hold repair works from
the partitions' timing models, not from their budgets, so an output towards the top gains
nothing by a budget. The one more exception is the faster eq_train's register answer: the top's
response registers are clocked late there, so the answer must hold 25 ps past the reference
register's late arrival (-25 ps), where release 1.2 promised 0 and met hold only because its
data came later than it promised.

The chip's own pins (``code_data``, ``ovl_in`` and the rest) keep the specification's minimum of
0, and so do the partitions' scan pins, which the top wires straight to chip pins. Shift mode
keeps the same budgets as the functional mode, because its clock and wires are the same and the
timer also times the data pins of the scan flops in shift. Its outside minimum delays equal the
functional mode's in release 1.2.

How the budgets are held
~~~~~~~~~~~~~~~~~~~~~~~~

The budgets stand in the partitions' constraints and in their sign-off configurations, which
hold each port's minimum delay to at most its budget in both modes (the faster grade's figures
stand in comments of the nominal files, and ``scripts/grade_files.py`` writes them into the
faster grade's). ``make budgets`` on the final layouts checks the minimum side after the maximum
side: at every partition pin, every instance, both corners, both modes, both revisions and both
grades, the outside minimum delay and, for an input fed by a partition, the promised one must be
at least the port's minimum delay, and a pin with a budget that has no timed path fails. On
release 1.2's faster layouts the check fails at ``cfg_rdata[9]`` (-12.1 ps against 0), which is
the exception above. Flat timing (``make flat-timing``) then times hold across every crossing,
and ``make crossings`` writes the worst hold path of each class with its clock arrivals.

Scan order
~~~~~~~~~~

eq_train's chains are stitched by location before the clock tree. They join flops whose clocks
arrive far apart, so 929 register-to-SI hops of its 5,170 flops needed delay cells in release
1.2, against 59 in a lane of 1,694 flops. The chains keep their count, lengths, scan pins and
domains, which the hand-off's scan tables fix.

From release 1.3 the clock tree stage stitches eq_train's chains again in both grades, once the
tree stands and before hold repair. It walks each clock's tree depth first from its port and
takes at every net the nearest flop or subtree, so a chain takes every flop of one leaf before
it moves to a sibling, and consecutive flops share all of their clock paths but the last wire.
The walk is cut into the chains' own lengths (862, and 860 in the last), and each chain keeps its
clock, its ``scan_in`` and ``scan_out`` bits and its place among the top's scan bits, so the
hand-off's scan tables keep every figure. The order of the flops within the chains changes: the
hand-off's chain lists (``LEVEL.scan_chains.txt``), revision 2's ECO and the scan shift
simulation read the order of the tree stage, and ``scan-sim`` shifts through the final netlist,
whose order it is. Revision 2 places its limit register on spare flops that are links of these
chains, as before, so the chains keep their length.

The lanes and the top keep the order of the scan stage. A lane's chains stitched along its tree
took its hop delay cells from 59 to 2 but its delay cells in all from 1,584 to 1,603, because
its hops hold by themselves and the new order moved other paths (the run record of eq_train's
scan chain order). The top was not stitched again.

Estimate
~~~~~~~~

Trial builds of both grades with the budgets, the scan order and hold repair of only the missed
ends at eq_train and the top (runs ``trial_13`` and ``trial_13_fast``, commit ``e59893f``, flow
figures at ``PNR_THREADS=8``; ``make hold-buffers`` with the flow's timing) against release 1.2:

=====================  ==================  ==================  ==================  ==================
Level, grade           Delay cells         Cells as placed     Design area (um2)   Utilization
                       1.2 / trial         1.2 / trial         trial               trial
=====================  ==================  ==================  ==================  ==================
eq_lane, nominal       1,576 / 574         9,513 / 8,489       5,044               46%
eq_train, nominal      2,494 / 547         24,948 / 23,198     5,463               50%
bojnice_eq, nominal    839 / 796           14,110 / 13,985     59,872              (top)
eq_lane, faster        2,455 / 1,124       10,069 / 8,888      5,061               46%
eq_train, faster       2,517 / 144         25,388 / 23,400     5,471               50%
bojnice_eq, faster     984 / 746           16,526 / 14,629     59,909              (top)
=====================  ==================  ==================  ==================  ==================

By class, the nominal lane keeps 376 delay cells on the update word (1,146 on ``upd_data``
before), 69 on scan hops and 122 inside; eq_train keeps 409 on the lanes' samples and errors,
15 on scan hops and 120 inside; the faster lane 523 on the update word, 95 on scan hops and 499
inside; the faster eq_train 12 on scan hops and 131 inside. The design area includes the SRAMs,
and the utilization that sign-off reports counts the same cells over the core. The outlines stay,
so the freed area is white space, and the utilization stays within a point of 46% and 50%.
Leakage and logic power fall by the freed cells' share: a delay cell leaks and switches like a
small buffer on its data net, and the SRAMs and the registers dominate both figures, so the
estimate is a fall of under 1% at each level. The release runs measure both.

RTL freeze
----------

The RTL is frozen at commit ``36f5659``. From then on a change to the RTL or to the SRAM model
needs a reason from a report, a review or a failing test, and is listed with it in the record of
RTL changes (Bojnice-EQ RTL changes after the first full-size synthesis, and RTL freeze, section
Changes). The outlines in section Floorplan, Outlines at RTL freeze, stand from the same commit.
