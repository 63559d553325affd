Bojnice-EQ integration notes
============================

Bojnice-EQ is one slice of a lookup-table equalizer. In every cycle of its 1.0554 GHz clock it
takes eight dual-polarization 16QAM symbols as 3-bit codes and sends out their 8-bit soft values
eight cycles later. The chip places 14 slices and connects them by the overlap link, which gives
each slice the last three symbols of the slice before it.

Revisions
---------

Two revisions of the slice are delivered, and you can place either one. Revision 1 is the frozen
design. Revision 2 adds the error limit of the training partition as a functional ECO on its
routed layout (see Register map change in revision 2), made of spare cells that revision 1
already holds, so that it changes the metal masks alone (see Spare cells). The lanes, the top's
own layout, every cell, the block's pins, the SRAMs and the clock tree are the same in both
revisions, so revision 2 differs only in the training partition's wiring and in the top's GDS
and timing models, which contain it.

Speed grades
------------

The slice comes in two speed grades, which you can place in the same floorplan:

==========  ===============  ============  =========================================
Grade       ``clk``          ``aclk``      Built by
==========  ===============  ============  =========================================
nominal     1.0554 GHz       527.7 MHz     ``make signoff``
faster      1.1082 GHz       554.1 MHz     ``make signoff GRADE=fast``
==========  ===============  ============  =========================================

Both grades have the same RTL and revisions, the same outlines, pins and pin order, the same
partition arrangement and spare cells, and the same port delays in ns at the slice's edge, so
the faster grade drops in for the nominal one. They differ in these points:

- The timing models and the hand-off constraints of each grade are written at its own periods.
  The faster grade's partition port budgets are 560 ps outside each partition, against 600 ps.
- The faster grade's clock trees are built of SLVT buffers, and its cells, repair buffers and
  hold cells differ from the nominal grade's, so its GDS, netlists and parasitics are its own.
- The clock arrivals that the hand-off constraints carry are measured on each grade's layout.
- Revision 2 of the faster grade takes the same 256 spares by function, on its own layout, and
  its read-back gate differs (see the flow guide, section Faster grade).

``make handoff GRADE=fast`` writes the faster grade's views to ``build/fast/handoff/`` in the
layout described below, and fails unless its pin order and scan tables equal those given here.

Hand-off views
--------------

You build the views of both revisions from the routed layouts and the sign-off runs with::

   make handoff

Each revision is written to ``build/handoff/REVISION/LEVEL/`` for every level (``eq_lane``,
``eq_train`` and the top ``bojnice_eq``), and ``build/handoff/REVISION/MANIFEST.txt`` lists every
file with its size in bytes and its SHA-256, after the verdict of each level's sign-off run. The
target fails with the name of each missing input before it copies anything, and it fails when
the sign-off run of a level is older than that level's final layout. With ``HANDOFF_REVISIONS=rev1`` only revision 1 is built.

=======  ================================  =================================================
View     File in ``LEVEL/``                Contents
=======  ================================  =================================================
Layout   ``LEVEL.odb``, ``LEVEL.def``      routed database and its DEF, fill included
GDS      ``LEVEL.gds``                     final layout with the cells' layouts, and in the
                                           top also the partitions' of the same revision
LEF      ``LEVEL.lef``                     abstract with the edge pins and the supply straps
                                           as pins, every layer that the level uses blocked
Liberty  ``LEVEL_CORNER.lib``              timing model for each ``CORNER``: ``slow`` (SS),
                                           ``typical`` (TT) and ``fast`` (FF)
Netlist  ``LEVEL.v``                       final netlist, taps and fill included
SPEF     ``LEVEL_CORNER.spef``             parasitics of the final layout for each corner
SDC      ``LEVEL_CORNER.func.sdc``,        constraints of the functional and the shift mode
         ``LEVEL_CORNER.shift.sdc``,       for each corner, which both read
         ``LEVEL_CORNER.sdc``              ``LEVEL_CORNER.sdc``
Pins     ``LEVEL.pins.tsv``                edge, layer and offset of every signal pin
Scan     ``LEVEL.scan_chains.txt``         order of the flops in each scan chain
Spares   ``LEVEL.spares.csv``              every spare cell with its master, centre, cluster
                                           and whether the revision uses it
=======  ================================  =================================================

The files come from these sources. The SPEF files are those that sign-off extracted in its
whole run of the level and revision (``build/signoff/LEVEL/parasitics/`` for revision 1 and
``build/signoff/LEVEL_eco/parasitics/`` for revision 2), so they match the timing that was signed
off.

==============  =================================  ==================================================
Level           Revision 1                         Revision 2
==============  =================================  ==================================================
``eq_lane``     ``build/flow/eq_lane/``            as revision 1
``eq_train``    ``build/flow/eq_train/``           ``build/flow/eq_train_eco/``
``bojnice_eq``  ``build/flow/bojnice_eq/``         layout as revision 1, GDS from
                                                   ``build/flow/bojnice_eq_eco/final.gds``
==============  =================================  ==================================================

The top's Liberty is not copied. ``make handoff`` writes it for each revision from the top's
final layout with the routed timing models of that revision's partitions, so the models of
revision 2 contain the new training partition. For revision 1 they are identical to the views
that the top's own flow writes.

The SRAM (``fakeregfile_64x64``) has no layout in the PDK, so it stays an empty cell in every GDS
and is checked as a black box at its LEF pins. Its only timing view is typical, which sign-off
and the views take 10% slower at SS and 10% faster at FF, with its setup and hold times 10%
longer at both. Every arc of a lane's or eq_train's timing model that passes through an SRAM is
therefore an estimate, as is every timing figure of such a path in the README.

The project's own constraints count every port delay from the mean clock arrival at the level's
registers, which a helper of the sign-off command measures while the file is read. The hand-off
constraints need no helper, because ``make handoff`` writes that arrival into them as numbers, one
main file for each corner. The arrival is measured on the final layout with the parasitics of the
level's sign-off run, and each file names the register that sign-off took as reference (the one
nearest the mean) with its early and late arrival. A ``-max`` delay counts from the late arrival
and a ``-min`` delay from the early one, for inputs and outputs alike, as sign-off timed them. You
read the file of the corner that you time, for example ``eq_lane_slow.func.sdc`` with
``eq_lane_slow.lib`` and ``eq_lane_slow.spef``. The target fails when an arrival can't be
measured, when it differs from sign-off's record by more than 0.25 ps, or when a written file
still reads the helper.

The mean arrivals below, in ps, were measured by ``make handoff`` on the layouts and sign-off runs
of run ``release_24`` (release 1.4, nominal grade).

==============  ========  =====  =====  =======  =====
Level           Revision  Clock  Slow   Typical  Fast
==============  ========  =====  =====  =======  =====
``eq_lane``     1 and 2   clk    204.0  154.5    127.5
``eq_train``    1         clk    289.4  216.4    177.1
``eq_train``    2         clk    290.4  217.1    177.7
``bojnice_eq``  1 and 2   clk    487.2  366.4    298.6
``bojnice_eq``  1 and 2   aclk   498.4  376.4    307.6
==============  ========  =====  =====  =======  =====

Clocks and resets
-----------------

=============  ==========  =======================================================================
Port           Period      Source
=============  ==========  =======================================================================
``clk``        0.9475 ns   chip clock, 1.0554 GHz
``aclk``       1.895 ns    ``clk`` divided by two outside the block, rising edges on every second
                           rising edge of ``clk``
``rst_n``                  reset of the ``clk`` domain, asserted low, at least 8 ``clk`` cycles
``aresetn``                reset of the ``aclk`` domain, asserted low, at least 8 ``aclk`` cycles
=============  ==========  =======================================================================

The block times ``clk`` and ``aclk`` as related clocks with the same origin, and a path between
them gets one ``clk`` period. There is no synchronizer between the two domains. You must deliver
the divided clock to the ``aclk`` pin with its rising edges aligned to those of ``clk`` at the
``clk`` pin, because the top's clock tree balances ``aclk`` to ``clk`` from the pins. In scan shift
both clocks run at 10 ns.

Both resets can be asserted asynchronously and released at any time. Each is released through a
synchronizer of its own domain inside the top, so you need not synchronize them. The minimum
lengths cover the synchronizer, the registers behind it and the handshake between the domains.
Either reset can be applied alone (Bojnice-EQ interface, section Resets). While ``aresetn`` is
low, ``axi_bvalid`` and ``axi_rvalid`` are 0 at every ``aclk`` edge, from the first edge that
samples it low, because ``aresetn`` masks both in front of the ports. This makes a path from
``aresetn`` to the two outputs, timed with the port budgets below. The readies may stay 1 for
three edges, which the AXI standard allows while your master's valids are low. During ``rst_n``
the code input register is not reset, so ``ovl_out`` keeps carrying the codes and a slice in
reset does not disturb the window of the next slice.

Port budgets
------------

Each budget below is the share of the cycle outside the block, given as an input or output delay
in the functional mode. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF. The share left inside is derived in Bojnice-EQ specification, section Timing budgets.

==================================  =============  ======  ============================
Ports                               Edge           Clock   Outside budget
==================================  =============  ======  ============================
``code_data``, ``code_valid``       north          clk     input 0.426 ns
``ovl_in``                          west           clk     input 0.616 ns
``ovl_out``                         east           clk     output 0.616 ns
``soft_data``, ``soft_valid``       south          clk     output 0.379 ns
``axi_*``                           south          aclk    input and output 0.853 ns
``rst_n``, ``scan_*`` but bit 25    south, east    clk     40% of the period (0.379 ns)
``aresetn``, ``scan_*`` bit 25      south, east    aclk    40% of the period (0.758 ns)
==================================  =============  ======  ============================

The clock and reset pins are on the south edge and the scan pins at the south end of the east
edge. In the shift mode every port gets 40% of the 10 ns period.

Pin order
---------

Every signal pin of a level lies on one edge of its die. The tables below give each bus with its
edge, layer, the offsets of its first and last pin along the edge and the pitch between
neighbouring pins. Offsets are measured from the lower-left corner of the level's die, along x
on the north and south edges and along y on the east and west edges. The bit order lists the bit
indices in the order of rising offset. Where the pins of several buses alternate, as the update
buses do bank by bank, the bus is split into words of equal size, and the order lists the word
indices (bank 3 first on the east edge of a lane, for example). The pitch is then taken inside
the words.

The tables were measured by ``make handoff`` on the final layouts of run ``release_4`` (a
clean ``make signoff``), and came out as on the layouts before it. Revision 2 must keep this
pin order, so ``make handoff`` fails when a pin of a revision 2 layout differs from revision 1 in
edge, layer or offset. The position of every pin is listed in ``LEVEL.pins.tsv`` of the
hand-off.

.. include:: pin_order.rst

Partition budgets
-----------------

Each partition was signed off with 600 ps of the cycle outside every pin in the functional mode,
counted from the mean clock arrival at its registers, and 40% of the period in the shift mode.
The top's clock tree puts the partitions' registers within 10 ps of its own mean. ``make
budgets`` measures every path at a partition pin on the top's final timing at SS and fails when
one uses more than 600 ps. If you replace a partition, you must hold the top's side of each
boundary path to the same share. The worst path of each partition instance and direction on
revision 1's routed top of release 1.4 (run ``release_24``) is given below, in ps.

===========  ========  =========  =========================================================
Instance     Input     Output     Worst path
===========  ========  =========  =========================================================
u_lane0      378.2     409.7      ``win_codes[30]`` in, ``soft_valid`` out
u_lane1      378.9     584.5      ``win_codes[6]`` in, ``soft_data[30]`` out
u_lane2      411.3     452.3      ``win_codes[2]`` in, ``soft_valid`` out
u_lane3      397.6     568.5      ``win_codes[47]`` in, ``soft_data[47]`` out
u_train      275.3     476.6      ``cfg_wdata[7]`` in, ``cfg_ack`` out
===========  ========  =========  =========================================================

Every path stays within its budget on this layout. The top's flow does not hold the budgets
itself (see the run record of the top's partition budgets), so ``make budgets`` must be run again
on every new layout of the top. On revision 2, whose top layout is revision 1's, only ``u_train``
changes: 274.8 ps in and 477.0 ps out. ``make signoff`` measures both revisions.

The scan pins of the partitions are wired straight to the top's scan ports and are held by the
top's own 379 ps port budget instead. They use up to 641.1 ps of the partitions' func budget
(``release_24``), which is of no consequence because scan data moves only in the shift mode.

Partition minimum-delay budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the partitions' hand-off constraints carry minimum-delay budgets, where up to
release 1.2 every port had a ``-min`` delay of 0 from the reference register. At an input fed by
another partition or by the top's registers the budget is a hold promise that the outside must
keep: at FF and SS the data at the pin may change no earlier than this many ps after the
partition's reference register's early arrival. At two groups of eq_train's outputs in the
faster grade the promise runs the other way: eq_train holds its data this many ps past its
reference register's late arrival. The figures, in ps (nominal / faster where they differ), are
derived in Bojnice-EQ specification, section Partition hold budgets:

=============================================  ===============  ==================================
Pins                                           ``-min`` delay   Kept by
=============================================  ===============  ==================================
lane ``upd_*``                                 30 / 15          eq_train's update registers
lane ``win_*``, lane and eq_train ``rst_n``    50               the top's registers
eq_train ``samp*`` (samples and errors)        35 / 45          the lanes' sample registers
eq_train ``cfg_req``, ``cfg_write``,           40               the top's register window
``cfg_addr*``, ``cfg_wdata*``
eq_train ``upd*`` outputs                      0 / -5           eq_train (holds 5 ps)
eq_train ``cfg_ack``, ``cfg_err``,             0 / -25          eq_train (holds 25 ps)
``cfg_rdata*``, ``tables_ready``
every other partition pin, scan pins           0
=============================================  ===============  ==================================

The chip's own pins keep the specification's minimum of 0. If you time a partition alone with its
hand-off constraints, its hold figures count on these budgets; if you replace a partition or the
top, your side must give at least these minimum delays at FF and SS. ``make budgets`` checks it on
every layout with ``make crossings``, which times each partition pin flat and fails where the
outside gives less than the pin's ``-min`` delay, or where a driving partition's own constraints
promise less.

Slice chaining
--------------

Connect ``ovl_out`` of slice ``s`` straight to ``ovl_in`` of slice ``s + 1``, for ``s`` = 0 to 12.
``ovl_out`` comes straight from the stage 1 code register, so it carries positions 5 to 7 one
cycle after their codes, and ``ovl_in`` expects them with exactly that delay. Both ends keep
331 ps of the cycle inside, so the wire between the two pins, repeaters included, has
947.5 - 2 x 331 = 285.5 ps when the two slices' clocks arrive together. Clock skew between the
slices comes out of that figure.

The wrap path from slice 13 to slice 0 needs one more ``clk`` register outside the blocks.
Slice 0's positions 0 to 2 need the last three symbols of the previous cycle, which slice 13
drives on ``ovl_out`` one cycle before slice 0 expects them on ``ovl_in``. The register must meet
the output budget of slice 13 on its input side and the input budget of slice 0 on its output
side. No test inside the block covers this path (Bojnice-EQ design review, section Ordinary
operation), so it must be checked in your chip testbench.

The bit layout of ``code_data`` and ``ovl_in`` and the cycle in which each register takes its
symbols are given in Bojnice-EQ interface, sections Bit layouts and Data path.

Scan
----

The top's ``scan_in[25:0]`` and ``scan_out[25:0]`` carry 26 chains. Every register but the reset
synchronizers is on a chain, and each chain stays inside one level and one clock domain. The
table gives each level's own chain numbers, the top's scan bits that they take, and the flops in
each chain, from the chain lists of the layout (those of the scan stage, and for eq_train of the
clock tree stage, which stitches its chains again along the tree), with a column for each revision that
``make handoff`` built. Spare flops are counted with the rest, and in revision 2 the limit
register stands on spare flops of the training partition's existing chains, which keep their
length. The total counts every lane.

.. include:: scan_chains.rst

``scan_en`` must be held low in the functional mode. Shift at 100 MHz with ``scan_en`` high.
While it is high the SRAM read and write enables are held low, so a shift cannot write the
tables, and every clock gate is open. The scan flops have only an inverted output, so a chain of
odd length in the table returns its data inverted. The order of
the flops in each chain is listed in ``LEVEL.scan_chains.txt`` of the hand-off.

Spare cells
-----------

Every level holds spare cells for a later fix of its metal masks alone. They stand in clusters,
one on each point of a grid, and each cluster has the same mix of gates, a scan flop (two at the
top, one on ``clk`` and one on ``aclk``) and a tie cell (Bojnice-EQ specification, section Spare
cells). ``LEVEL.spares.csv`` lists them.

==============  ========  ======  ======  ==================================================
Level           Clusters  Spares  Vt      Where
==============  ========  ======  ======  ==================================================
``eq_lane``     8         192     LVT     a 2 x 4 grid over the core
``eq_train``    16        560     SLVT    a 2 x 8 grid over y 90 to 182 um, around the accept,
                                          sample and register window logic
``bojnice_eq``  12        300     LVT     six in each of the top's north and south strips
==============  ========  ======  ======  ==================================================

A spare is named ``spare_R_C_I``, for grid row ``R`` from the south, column ``C`` from the west
and place ``I`` in the cluster's list, and its cluster's tie cell ``spare_R_C_tie`` drives the
tie net ``spare_R_C_low``. Every input of a free spare is on that net and its outputs are open.
Gates, tie cells and tie nets are dont-touch, and every spare is fixed. A spare flop is already a
sink of a clock tree leaf and a link of a scan chain, with its data input tied.

To use spares for a fix, start from the routed database of the revision to change:

#. Take the free spares of the functions that you need nearest the logic that they join. Clear
   dont-touch on the spare and on its tie net, move its inputs off the tie net, and set the tie
   net dont-touch again. Keep the spares of one path in neighbouring clusters.
#. For a register, take a free spare flop and drive its data input. Its output net is the link
   to the next flop of its chain, so you read the register there and the chain stays as it is.
#. Destroy the wires of every net whose pins changed, and route them globally and in detail.
   Leave the fill in place.
#. Check the result with sign-off's frozen check, keeping the base layers, pins, pin order,
   outline and clock tree, and with ``make check-spares``, which counts the spares that you used.

``flow/eco_spares.tcl`` does exactly this for revision 2. A change that needs more spares of a
function than a level holds needs new base layers, and the placement ECO of release 1.0 is the
way to make it.

Revision 2 takes 256 of eq_train's 560 spares and reroutes 1,572 nets. Its wiring differs from
revision 1's on M1 to M6 and on the vias V1 to V5 between them. The supply grid, every cell, the
fill and the layers below M1 are those of revision 1, and the partition has no layer above M6
(run ``release_6``, sign-off's frozen check and ``make eco-wire-changes``).

Register map change in revision 2
---------------------------------

Revision 2 adds one register to the training registers. A sample is discarded when the magnitude
of either component of its error exceeds ``ERR_LIMIT`` on the error's high bits. The reset value
disables the check, so revision 2 behaves as revision 1 until you write the register. The full
definition is given in Bojnice-EQ interface, section Training registers.

======  ==============  ====  ======  =====  ==========================================
Offset  Name            Acc   Width   Reset  Meaning
======  ==============  ====  ======  =====  ==========================================
0x12C   ``ERR_LIMIT``   RW    6       0x3F   limit on the error's high bits, 0x3F disables
======  ==============  ====  ======  =====  ==========================================

In revision 1 there is no register at 0x12C, so an access to it ends with DECERR and reads 0,
as at every address outside the register map.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V. It contains no pads and no level shifters.
Budget the slice's power from the figure given with the README's table of targets.

The partitions carry M5 and M6 straps with their supply pins on M6. The top adds M7 straps at a
5.4 um pitch, which land on the partition pins, and a mesh of M8 and M9 straps 1.6 um wide at a
7.2 um pitch. The top's supply pins are the M9 straps of this mesh.

The static IR drop may reach 3% of 0.7 V on each rail. The top's share is 2.0%, down to the
partition pins, and each partition's own share is 1.0% from its pins.

Bump positions
--------------

You must place the supply bumps of every slice at the positions below. They are given in the
block's own coordinates, from the lower-left corner of its die (251.856 x 295.920 um).

======  ======================  ======================  =====
Rail    x (um), i = 0 to 6      y (um), j = 0 to 7      Bumps
======  ======================  ======================  =====
VDD     12.2 + 35 i             16.7 + 35 j             56
VSS     29.7 + 35 i             34.2 + 35 j             56
======  ======================  ======================  =====

Each rail has its bumps 35 um apart, and the two grids are offset by 17.5 um in x and y, so the
nearest bump of the other rail is 24.7 um away. Each bump lands on a 16 um square pad, centred on
its position, that contacts the M9 straps of its own net under it.

The pitch follows from the power density of about 5 W/mm2 (Bojnice-EQ specification, section
Power grid).

The top's static IR drop is analysed with the supply fed on the M9 straps under these pads. In
the top's sign-off run ``top_signoff_2`` it was 1.34% on VDD and 1.46% on VSS, at a power of
279.2 mW.

Short derivative
----------------

The short derivative is the slice in an outline for a slice row at most 200 um high, with a die
of 368.064 x 198.720 um. It runs at the nominal grade, with the clocks, resets, port budgets and
pin edges given above, and has one revision, which carries revision 2's function at full layers.
The reset value of ``ERR_LIMIT`` turns the discard off, so the derivative behaves as revision 1
until you write that register. An access to 0x12C is answered with OKAY, where revision 1
answers DECERR (see Register map change in revision 2). The outlines and the floorplan are
derived in Bojnice-EQ specification, section Short derivative.

You build the derivative's views with::

   make signoff OUTLINE=short
   make handoff OUTLINE=short

The views go to ``build/short/handoff/rev1/`` in the layout of section Hand-off views, and
``make handoff`` fails unless the derivative's pin order and scan tables equal those given here.

Every chip pin keeps its edge, layer and bit order, at the offsets of the tables below, which are
measured as in section Pin order. Each ``ovl_out`` bit stands at the height of its ``ovl_in``
bit, so abutted derivatives connect with straight overlap wires. The derivative does not drop in
where the chip's floorplan expects release 1.3's slice, because its outline and pins differ.

.. include:: pin_order_short.rst

Bump positions of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bumps follow the rules of section Bump positions, on the same 35 um pitch with 16 um pads and
the two grids offset by 17.5 um, but from origins of their own, which put a pad of each rail about
13 um from the centre of every lane (Bojnice-EQ specification, section Short derivative, Power
grid and bumps). A bump counts where its pad lies wholly on the die.

======  ======================  ======================  =====
Rail    x (um)                  y (um), j = 0 to 4      Bumps
======  ======================  ======================  =====
VDD     26.5 + 35 i, i = 0..9   16.1 + 35 j             50
VSS     9.0 + 35 i, i = 0..10   33.6 + 35 j             55
======  ======================  ======================  =====

The derivative's power density is about 3.8 W/mm2, within the 5 W/mm2 for which the pitch was
chosen.

Partition budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions of the derivative are signed off with the nominal grade's budgets. Each pin has
600 ps of the cycle outside in the functional mode, counted from the mean clock arrival at the
partition's registers, and 40% of the period in the shift mode. The minimum-delay budgets are the
nominal grade's as well:

=============================================  ===============  ==================================
Pins                                           ``-min`` delay   Kept by
=============================================  ===============  ==================================
lane ``upd_*``                                 30               eq_train's update registers
lane ``win_*``, lane and eq_train ``rst_n``    50               the top's registers
eq_train ``samp*`` (samples and errors)        35               the lanes' sample registers
eq_train ``cfg_req``, ``cfg_write``,           40               the top's register window
``cfg_addr*``, ``cfg_wdata*``
every other partition pin, scan pins           0
=============================================  ===============  ==================================

The derivative's wires and clock trees differ from release 1.3's, so ``make budgets
OUTLINE=short`` and ``make crossings OUTLINE=short`` measure both budgets again on its layouts.
The worst path of each partition instance and direction, and the crossings' figures, are given in
the run record of the short derivative (run ``release_26_short``). Note that the window paths are
longer than in release 1.3. The single ``window_valid`` register in the north strip reaches
``win_valid`` of lane 1 over 365 um (Bojnice-EQ specification, section Short derivative).

Scan chains of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the 26 chains and the top's scan bits of section Scan, with the chain
lengths below. The lanes' scan pins stand at the east end of their south edge, and every level's
chains are stitched along its clock tree. The table has one column of flops, headed revision 1,
because the derivative has one revision. Spare flops are counted with the rest.

.. include:: scan_chains_short.rst
