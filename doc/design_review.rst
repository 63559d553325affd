Bojnice-EQ design review
========================

The plan was reviewed before any design work by readers who had only the requirements and the
plan, again later from the plan and the requirements alone, its spare cells once more before
release 1.1, and the faster grade before release 1.2. Each row below is a fault that a
reader showed with a concrete case, the fix that the specification now carries, and the test or
run that covers it. Test names are runs of the top-level testbench (``+test=NAME``) unless a row
says otherwise.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - ``rst_n`` released during traffic: lanes offer samples from unswept entries, and their
       updates reach swept entries and every replica.
     - high
     - Tables-ready travels in each lane's window; soft, error and sample valids come only from
       symbols read after it.
     - ``reset_clk``, ``reset_min``; four-state reset run (``make xcheck``)
   * - O2
     - A host write is accepted without a read; a sample to the same entry accepted next reads
       the entry from before the write and overwrites it.
     - high
     - An entry is in flight from issue to its write edge for every operation that writes.
     - ``host_collide``, ``train_waits``; protocol models (counterexamples 1 and 2)
   * - O3
     - A host write to one bank rewrote all eight banks in every replica.
     - medium
     - The broadcast word has a write enable for each bank.
     - ``host_collide``: a host write to each bank, read through every replica
   * - O4
     - The first slice's wrap-around symbols arrive one cycle late.
     - medium
     - The integration notes require one more ``clk`` register on the wrap path.
     - integration notes; no test inside the block
   * - O5
     - ``TAPS`` = 5 does not fit the fixed pins.
     - medium
     - Widths are functions of ``TAPS``; a value other than 4 is a stated departure.
     - trial synthesis at ``TAPS`` = 4

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A host write shortly after reset is overwritten by the sweep; samples during the sweep
       corrupt swept entries.
     - high
     - The sweep is part of the reset; nothing is accepted until the last sweep word is in every
       replica.
     - ``reset_clk``: host access and traffic from the first cycle after release; protocol
       model (counterexample 5)
   * - L2
     - A synchronous reset does not reach registers behind a closed clock gate.
     - high
     - The clock-gate wrapper ORs the domain's reset into the enable.
     - ``statistics``: reset in mid-window; four-state reset run (``make xcheck``)
   * - L3
     - A reset of one slice fed zero codes to its east neighbour.
     - medium
     - The code input register is not reset; only valids are.
     - ``reset_clk``
   * - L4
     - ``TAPS`` = 5 overflows fixed widths.
     - medium
     - As O5, with the tree width ``16 + ceil(log2(2 TAPS))``.
     - trial synthesis
   * - L5
     - With the later discard term, a host read after a discarded sample inherits its error.
     - medium
     - The accept register holds a request kind and a zero error for anything but a sample.
     - protocol models (counterexample 4); the later revision's bench

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Utilization was defined differently from the flow and sign-off.
     - high
     - Utilization counts cells and macros over the core; outlines re-derived.
     - ``make check-floorplan`` at every level
   * - B2
     - The IR budget added 3 mW per SRAM on top of the Liberty's own power.
     - high
     - The Liberty's power is used; the 3% is shared 1.0% per partition and 2.0% at the top.
     - sign-off ``ir`` at each level
   * - B3
     - The stage budget assumed 60 ps of flop overhead.
     - medium
     - 750 ps of logic a stage.
     - placed timing at SS
   * - B4
     - ``TAPS`` = 5 does not fit the floorplan.
     - medium
     - As O5.
     - trial synthesis
   * - B5
     - One broadcast register per vertical channel filled the channel.
     - medium
     - One register copy per lane, at that lane's height.
     - global route of the top
   * - B6
     - With the broadcast copies at the four corners of the training partition and its SRAMs
       in two columns over its whole height, about 1,500 nets cross each SRAM row, where the
       columns block M1 to M4 over 16.7 of 40.6 um; global routing left 18,804 gcell edges
       short of tracks.
     - high
     - The south lanes are flipped about the horizontal axis, so that every lane's update and
       sample pins meet the training partition near the middle of its height; its SRAMs stand
       in a group at each end, with the copies and the accept logic between them.
     - run record of the training partition's routing

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The leak ``old >>> leak`` rounds toward minus infinity: at leak 8 and zero error an
       entry of +100 stays, one of -100 reaches 0 after 100 updates, so the tables settle with
       an offset.
     - high
     - The leak and the step shift the magnitude and restore the sign; saturation is symmetric
       at -32767 .. 32767.
     - ``leak_mirror``: +v and -v with opposite errors give mirrored entries
   * - R2
     - Asynchronously asserted resets reach synchronous reset inputs and clock-gate enables
       inside their setup window, so some registers reset and others do not.
     - high
     - Each synchronizer's output passes two registers without a clear, and only the second
       drives resets and gate enables; the minimum length covers them.
     - ``reset_min`` in every phase of a ``clk`` to ``aclk`` transfer
   * - R3
     - The identity tap is reset with the ``clk`` domain and read during the sweep, so a write
       of the tap register during the sweep builds a table of two taps.
     - medium
     - The tap is latched when a sweep starts; a resweep command drains the pipeline, lowers
       tables-ready and sweeps with the programmed tap.
     - ``resweep``
   * - R4
     - A round-robin pointer that advances every cycle over four lanes always meets a lane in the
       same cycle parity, so with positions alternating every cycle each lane only ever trains
       one of its positions.
     - high
     - The pointer is ``(c + g) mod 4``, with ``g`` advancing every four cycles, so each lane
       gets one slot in four cycles and alternates positions.
     - ``workload``, ``train_waits``: every master entry against the model, which follows
       the slot order cycle by cycle

Spare cells
-----------

The section Spare cells of the specification was read once more, by a reader who had the
requirements, the section in its first draft, the flow's first spare scripts and the layouts of
release 1.0, while the first trial layouts with spares were built. The reader looked for what
would stop a metal-only change. Every fix below went into the layouts of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The error-limit change can't meet 0.9475 ns on LVT spares of xp33 and xp5 drive spread
       over the whole partition: its lane select needs 40 of the 42 AO222 gates, so it reaches
       clusters 115 um from ``accept_valid`` in the SRAM channels. The first trial missed setup
       at SS by 3.66 ns.
     - high
     - eq_train's spares are SLVT with drives of x1 and more, on a grid over the middle of the
       logic band only (y 90 to 182 um). The select is two levels of AO22 per bit, driven by a
       copy of the lane decode per component, each component takes its spares from its own
       quarter of the grid rows, and the limit reaches the compares through spare buffers.
     - the ten trials in the run record of the revision 2 ECO; revision 2 setup and hold at every corner in ``release_6``
   * - S2
     - The ECO script can't take a spare: the tie nets are dont-touch, so the first disconnect
       stops, and a spare flop never counts as free, because its scan enable and scan input are
       not on the tie net.
     - high
     - The script clears dont-touch on a tie net for the disconnect and sets it again, and a
       flop is free while its data input is tied.
     - the revision 2 ECO (256 spares taken); ``make check-spares`` on revision 2
   * - S3
     - eq_train's recipe held 29 cells a cluster, not the 30 of the table, so the change used
       50.2% of the spares, over the half that the plan allows. NOR2 was at 12 of 14.
     - medium
     - The table and the settings are one recipe again, and the spare check compares the layout
       with the settings, master by master.
     - ``make check-spares`` on every level
   * - S4
     - A fix to the top's AXI registers needs a spare flop on ``aclk``, and the top had spare
       flops on ``clk`` only. Grid points over the partitions could put a cluster into the
       channel that carries the 560-bit broadcast.
     - medium
     - Each top cluster has one spare flop on ``clk`` and one on ``aclk``. Clusters avoid the
       band of the partitions, a blocked area, and stand in the top's strips.
     - ``make check-spares LEVEL=bojnice_eq``: clocks and places of the spares
   * - S5
     - eq_train is at 50.58% in release 1.0, and 0.40 points of spares leave 0.02 points to the
       51% bound.
     - medium
     - Utilization is measured on each rebuilt layout. With the larger mix that S1 needed,
       eq_train came out at 50.61%, because repair added fewer cells than in release 1.0 (see the
       run record of the spare cells).
     - ``check-top-floorplan`` in ``make signoff``

Remarks that needed no fault row: hold was checked only at the limit flops (the script now checks
every changed register input), the revision 2 settings still named the placement ECO's flavour
and margins (removed), and the reach is now defined as a distance along x plus y.

Faster grade
------------

The section Faster grade of the specification was read against the requirements, the layouts of
release 1.1 and the first trial at 0.9024 ns (trial_fast_0) before the faster grade was built.
The reader looked for what would stop the faster grade from closing or from dropping in. Every
fix below went into the layouts of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's overlap inputs miss by 39.5 ps in the trial. Their path is an input buffer and
       five hold buffers (224 ps at SS), so SLVT, sizing and retiming can't help it, and the
       SLVT register trees alone gain about 38 ps. A later capture only makes it worse.
     - high
     - The register trees are SLVT, and the 36 ``overlap_codes`` registers get a clock buffer
       of their own in the top's tree stage, fed from the earlier net that puts them nearest to
       25 ps ahead of the mean at SS, within the port-register skew limit of 45.1 ps.
     - the top's sign-off in the faster grade's release run; ``make port-skew`` and ``make
       hold-buffers`` at the top
   * - F2
     - The trial top's routed repair stage rerouted 14 nets and left 48 M6 spacing violations
       between the top's ``VSS`` and two lanes, and the flow still wrote the final layout. The
       cause was the lanes' outline: it followed the cell area of the faster grade's synthesis
       (88.128 um wide, not 88.56 um), and the pins moved with it.
     - high
     - The ECO stages stop on any router violation. The faster grade keeps the nominal grade's
       core widths and takes every level's pins from lists written from release 1.1's layouts.
     - ``make check-pins`` and ``make check-pins-test`` in ``make signoff``; the routers'
       reports of every level
   * - F3
     - The plan ranked the classes wrongly. The lane's tightest routed path is the update input
       ``upd_data[432]`` (+17.6 ps), not the SRAM read data, and eq_train's ``s2_kind`` into
       ``u_regs.table_read`` missed by 29.6 ps after global routing, a class the plan did not
       list. The lane's sign-off figure that the plan quoted had no run to show.
     - medium
     - The plan lists the classes in their order with the table read, and the lane's sign-off
       of the faster grade is in the run record.
     - the faster grade's run record
   * - F4
     - Hold after the routed repair is only fixed below 5 ps (``eco_hold_margin``), and the
       trial ended at 7.8 ps in eq_train. Revision 2 can add no delay cell but the 16 spare
       HB1xp67 cells, and its limit register stands on SLVT spare flops.
     - medium
     - The faster grade repairs hold to 10 ps after routing as after the tree in the lane and
       the top. Up to release 1.2 eq_train kept 5 ps, because the 594 hold cells that 10 ps
       asked for there took its utilization over 51% (the faster grade's run record). From
       release 1.3, with the partition hold budgets and the chains along the tree, eq_train
       repairs to 10 ps as well: 144 delay cells in all and 49.65% utilization (run
       ``record_13``). Revision 2's script checks hold at every changed register input at FF.
     - hold at FF in the faster grade's sign-off runs of both revisions
   * - F5
     - The plan gave every level a 2% share of the IR drop per rail, against 1.0% inside each
       partition and 2.0% at the top, and gave no estimate for the faster grade.
     - low
     - The plan states the shares and an estimate, and the run record gives the drop per rail
       and grade.
     - the ``ir`` check of every sign-off run

The reader also noted that revision 2 of the nominal grade took the accept register's path from
242.5 ps to 75.4 ps of slack, so revision 2 of the faster grade needs about 45 ps more on that
path in revision 1. The faster grade's revision 2 timing is in its run record.


Partition hold budgets
----------------------

The section Partition hold budgets of the specification was read against the requirements, the
layouts and sign-off reports of release 1.2 in both grades and the first measurements of the
outside minimum delay (``hold_budgets_0``), before release 1.3 was built. The reader looked for
faults that would break hold in the chip or in the drop-in, and ran no build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The lanes took 35 ps (nominal) and 20 ps (faster) at ``upd_*``, counting on eq_train's
       actual clock-to-output and output buffer, while eq_train's constraints promised 0. In the
       faster grade eq_train's reference register's late arrival is only 14.6 ps after the
       lanes' early one at FF, so what eq_train promises plus the wire was 15.2 ps, under the
       lanes' 20 ps. A later eq_train build could shorten that path without failing its own
       sign-off.
     - high
     - ``make crossings`` judges every input fed by another partition twice: on the outside
       minimum delay, and on the driving partition's promise (its reference register's late
       arrival less the port's minimum delay) plus the wire. The lanes take 30 / 15 ps, eq_train
       samples 35 / 45 ps, and the faster eq_train's update word holds 5 ps past its reference.
     - ``make budgets`` (crossings, rows ``promised``) in every release run
   * - H2
     - The faster grade's sign-off settings were copied from the nominal grade's, so they held
       the faster lanes' ``upd_*`` to 35 ps, not 20, and nothing held the faster eq_train's
       register answer to -25 ps; a limit of 0 would have passed release 1.2's constraint that
       gave -12.1 ps at ``cfg_rdata[9]``.
     - high
     - The nominal settings carry the faster grade's figure in a comment, which
       ``scripts/grade_files.py`` writes into the faster grade's files, and the answer pins
       (and the update word) have entries of their own.
     - the ``timing`` check of the faster grade's partition sign-offs; ``make grade-files``
       (``--check`` in CI)
   * - H3
     - Revision 2 was not measured, and it counts eq_train's ports from another reference
       register (``s2_data[17]`` at FF in the faster grade, where revision 1 has
       ``sample_address[175]``).
     - medium
     - The release runs measure revision 2 as well (the revision 2 budgets step runs crossings
       on eq_train's revision 2 netlist, parasitics and constraints), and the specification gives
       release 1.2's revision 2 figures.
     - ``make budgets`` of revision 2 in every release run
   * - H4
     - ``crossings.tcl`` checked the functional mode only, and left out pins without a timed
       path without counting them, so a class could pass on part of its pins.
     - medium
     - It runs in both modes, counts the pins of each class, and fails when a pin with a
       budget has no timed path.
     - the crossings logs of every release run

The reader did not check how much common-path credit the driving partition's own hold check
takes off its promise, so the promised figure leaves out both the 8 ps hold uncertainty that
the driving partition adds and that credit.

Short derivative
----------------

The section Short derivative of the specification was read against the requirements, the
layouts and sign-off reports of release 1.3 (run ``release_11``) and the derivative's trial
layouts (runs ``short_lane_10``, ``short_train_1`` and ``short_top_12``), before the derivative's
first full sign-off layout. Rows D1 and D2 were found on the first outline estimate, and the
trial layouts carry their fixes. The fixes of rows D3 to D12 were taken after the reading. The
layout changes are in the layouts of commit 4c939b3 (runs ``short_lane_11``, ``short_train_1``
and ``short_top_16``), and the derivative's release run ``release_26_short`` covers every row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first estimate missed the 200 um height. Release 1.3's die has 4.32 um beyond its
       lanes, row gap and strips, so lanes of 85 um with the 8.64 um gap and strips of 6.48 and
       13 um stack to 202.44 um.
     - high
     - Lane dies of about 83.7 um and u_train of about 176 um were proposed. As built, the lane
       die is 84.24 um high (core 82.08 um, a multiple of 2.16 um), u_train 177.12 um, the north
       strip 4.32 um and the south strip 14.04 um, which makes the die 368.064 x 198.720 um.
     - the floorplan stage's outline at every level and the top's ``die_height_um`` goal in the
       derivative's release sign-off (``release_26_short``)
   * - D2
     - A top area goal of 74,530 um2 failed inside the allowed utilization window.
     - medium
     - Each partition keeps its released die area as its goal, and the top's goal is a slot of
       375.0 x 200.0 um.
     - the ``die_area_um2`` goals of the partitions and the ``die_width_um`` and
       ``die_height_um`` goals of the top in every derivative sign-off (``release_26_short``)
   * - D3
     - The lane's new 4 x 2 spare grid still misses the 40 um reach. Replayed on the trial
       floorplan, the flow finds the fourth column's grid point (x 118.26 um) on bank 7 and
       moves both of its clusters into the pin channel of tap 3 (x 112.48 um), so the core's
       east corners lie about 41 um from a cluster. The section still says that every level
       keeps the grids of section Spare cells, where the lane has 2 x 4.
     - medium
     - The lane's clusters stand on a 4 x 3 grid, 12 clusters of 24 spares (288), about 0.1
       point of utilization more. ``make check-spares`` reads the core within 34.55 um of a
       cluster (run ``short_lane_11``). The section gives the lane's grid and spare count.
     - ``make check-spares`` (spread) on the lane in ``release_26_short``
   * - D4
     - The section says that the paths between partitions get shorter, and lists lane 0 only.
       In the trial top the single ``u_align.window_valid`` register stands at
       (319.8, 193.9) um, 370 um from the ``win_valid`` pin of ``u_lane1`` and 361 um from that
       of ``u_lane0``, and ``u_align.own_codes[12]`` reaches ``win_codes[0]`` of ``u_lane2`` over
       367 um. Release 1.3's longest such path was 279 um. Each has 252.5 ps of wire, and
       ``make budgets`` was not run on the trial.
     - medium
     - The layout is not changed. The section lists the longest path of each class over all
       four lanes (``window_valid`` to lane 1 over 365 um on ``short_top_16``), and the budgets
       of these paths are measured in ``release_26_short``.
     - ``make budgets`` in ``release_26_short``, with the crossings that it runs after the budgets
   * - D5
     - The top's pin list (``flow/pins/bojnice_eq_short.tsv``) and the derivative's pin order
       tables were written from the trial layout and hold ``ovl_out`` at 192.876 to
       196.236 um, 0.96 um above ``ovl_in``. ``make check-pins`` compares the final layout with
       that list, so the levelled layout fails on all 36 ``ovl_out`` pins, and nothing else
       checks that the two buses stand at the same height.
     - medium
     - Taken as proposed. The top's pin stage levels each ``ovl_out`` bit with its ``ovl_in``
       bit, the list and the order tables are written again from the levelled layout, and
       ``make check-pins`` holds the two buses at one height (``--level``). The check was seen
       to fail on the trial layout with 36 of 36 pins apart.
     - ``short_top_16``, and ``make check-pins`` in ``release_26_short``
   * - D6
     - On the trial lane, ``make check-channels`` reads 36 gcell edges at 90% or more: 100% on
       M2 and M3, 90.0% on M4 and 91.7% on M5. The section names M3 alone, the table of runs
       gives 19 edges for ``short_lane_10`` and ``tb/pending`` gives 29.
     - low
     - The figures are made consistent. The section gives the check's figure by layer for
       ``short_lane_11``, 20 edges at 90% or more (M3 19 and M4 1, worst 100.0% on M3), and
       the run record, the table of runs and ``tb/pending`` give the same 20 edges.
     - ``check-channels`` in ``release_26_short`` (open in ``tb/pending``)
   * - D7
     - The section keeps the arrangement of section Floorplan, whose south strip holds the AXI
       slave at its west end. The trial top spreads the slave's registers from x 65 to 165 um,
       and ``axi_rdata[5]`` stands 146 um from its pin.
     - low
     - A fence at the west end of the south strip was tried (run ``short_top_13``), and the
       statistics missed setup by 47.3 ps after the tree, so it was dropped. The section
       states where the AXI registers stand, along the south fence from x 12.5 to 166.6 um.
     - the top's timing of the ``axi_*`` ports in ``release_26_short``
   * - D8
     - The table of targets leaves out the port-register skew limit of 5% of the period
       (47.4 ps), which every level must keep. The section names it only for the early overlap
       registers.
     - low
     - Done. The table of targets gives the limit.
     - ``make port-skew`` at every level in ``release_26_short``
   * - D9
     - The section says the core must hold the cells and SRAMs at the target, but both widths
       are rounded down. The lane's core has 10,992 um2 for the 10,996 um2 needed (133.920 um
       against 133.97 um), and eq_train's 10,959 um2 for 11,028 um2 (62.640 um against
       63.03 um), which plans eq_train at 50.3%.
     - low
     - Done. The section states the rounding and gives the planned utilization (46.0% and
       50.3%) beside the measured 46.08% and 49.67% (``short_lane_11``, ``short_train_1``).
     - partition utilization in ``check-top-floorplan`` in ``release_26_short``
   * - D10
     - The section puts the derivative's pin order tables in the integration notes, section Pin
       order, but that section includes only release 1.3's tables. The derivative's pin order
       and scan chain tables are included in no document.
     - low
     - Done. The integration notes include both tables in a section of their own, Short
       derivative, with the derivative's bumps and budgets.
     - the derivative's hand-off (``make handoff OUTLINE=short``)
   * - D11
     - The requirements ship both revisions, and the derivative has one, with revision 2's
       function. The section does not say what stands for revision 1. With ``ERR_LIMIT`` at its
       reset value 0x3F the discard is off, but a read of 0x12C answers OKAY, where revision 1
       answers DECERR.
     - low
     - Done. The section states that the derivative behaves as revision 1 until
       ``ERR_LIMIT`` is written, apart from address 0x12C, and names the bench runs that show
       it (``axi_corners``, ``reset_clk`` and every run's revision 1 case).
     - the bench runs of ``release_26_short``, which runs revision 2's testbench
   * - D12
     - In CI the derivative's lane runs to placement only, without ``make check-floorplan`` and
       without the equivalence proof of its placed netlist, which the released lane gets from
       ``make ci-flow``.
     - low
     - Done. CI step ``flow-lane-short`` runs ``make OUTLINE=short ci-flow``, and the section
       states what CI runs for the derivative.
     - CI on every landing

Remarks that needed no fault row: the outlines, die areas and their changes against release
1.3, the height and width sums, the utilization on the final layouts, the strip areas, the SRAM
places and channel widths, the pin spans and edges, the bump counts (50 per net), the power
density and the distances that the section quotes were recomputed from the layouts and agree
with it. The reader ran no build. The figures of row D3 come from a replay of the flow's
cluster placement on the trial lane's floorplan, which gives the trial's own eight cluster
places exactly.
