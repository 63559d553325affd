Short derivative
================

The short derivative fits the slice into a row 200 um high. It is built by ``make OUTLINE=short``
from revision 2's RTL at full layers, under ``build/short``, and signed off as ``eq_lane_short``,
``eq_train_short`` and ``bojnice_eq_short``. The outlines and their derivation are in the
Bojnice-EQ specification, section Short derivative. This record gives the trials that led to the
settings, each with the cause it found and the fix that followed. The runs are listed in
``runs/runs.csv`` as ``short_lane_*``, ``short_train_*`` and ``short_top_*``. Every trial ran the
flow from synthesis to the routed layout with the settings named.

Outlines
--------

================  ======================  ======================  ===========================
Level             Release 1.3 die (um)    Derivative die (um)     Derivative core (um)
================  ======================  ======================  ===========================
``eq_lane``       88.560 x 129.600        136.080 x 84.240        133.920 x 82.080
``eq_train``      43.632 x 267.840        64.800 x 177.120        62.640 x 174.960
``bojnice_eq``    251.856 x 295.920       368.064 x 198.720       365.904 x 196.560
================  ======================  ======================  ===========================

Both partitions take less die area than their released outlines (11,463.4 against 11,477.4 um2
and 11,477.4 against 11,686.4 um2). Every core height is a multiple of 2.16 um, so that the
mirrored lanes keep their pins on the top's M4 tracks. The lanes' height of 84.24 um is the
tallest that leaves the top under 200 um with the strips below.

Lane channels
-------------

Each position's eight SRAMs stand in a row, position 0 along the north edge and position 1 along
the south edge. Banks 2t and 2t + 1, whose read words the pair register of tap t adds, face one
channel between them (MY and R0). The channels are 14.76 um wide (12.80 um for the last pair),
against 23.5 um in release 1.3, where each channel served four SRAMs on each side. The routes of
every SRAM pin leave the channel at its mouth into the band between the rows, and the global
router runs them up the column of gcells next to the R0 SRAM's pin edge. There, 12 routes fill
the 12 tracks that pin access leaves of 16, so ``check-channels`` reads 100% on M3.

=============  =========================================================  ======================
Run            Change                                                     Edges at 90% or more
=============  =========================================================  ======================
short_lane_1   pins spread over the whole south edge                      27
short_lane_2   soft blockages over the pin channels                       124
short_lane_3   no blockages, south pins over the SRAM bodies              29
short_lane_4   short_lane_3 with M3 derated by 0.3 in global routing      743
short_lane_5   M2 derated by 0.2 and M3 by 0.4                            724
short_lane_6   blockages and M3 derated by 0.3                            1,062
short_lane_7   each tap's 68 pair registers fenced into its channel       359
short_lane_8   south row turned over (R180, MX)                           routing stopped
short_lane_9   east strip 6.0 um, channels 0.5 um wider                   36
short_lane_10  short_lane_3 with chains along the tree, scan pins east    19
short_lane_11  short_lane_10 with spares on a 4 x 3 grid                  20
=============  =========================================================  ======================

Keeping logic out of the channels (short_lane_2) sent every pin route through the mouths, and
fencing the pair registers into them (short_lane_7) filled every layer with the adders' own wires.
A derated M3 (short_lane_4 to short_lane_6) lowers the tracks that the check counts as free as
much as it moves routes away. Turned over, the south row's pins fall off the M4 tracks
(short_lane_8). The lane routes clean in every trial with no global-route overflow, but the
target of under 90% in the macro channels is missed, and it stays open in ``tb/pending``.

Top strips and statistics
-------------------------

The top's strips share 18.36 um of the slot's height, against 23.76 um in release 1.3 over a die
1.46 times as wide. The error statistics hold 1,490 of the south fence's 1,943 registers, and
the logic between them needs room beside the fence, since no other cell is placed inside it.

=============  ============================================================  ==========================
Run            Strips and fences                                             Worst setup (ps)
=============  ============================================================  ==========================
short_top_1    north 6.48, south 11.88, fence 6.48 deep                      -431.1 at placement
short_top_2    fence 8.64 deep                                               -552.6 at placement
short_top_3    fence 4.32 deep                                               -54.2 after the tree
short_top_4    north 4.32, south 14.04, fence 6.48 deep                      -62.9 after the tree
short_top_5    statistics unfenced                                           -72.8 after the tree
short_top_7    statistics fenced apart, 210 x 8.64 um                        -498.6 after the tree
short_top_10   north 4.32, south 14.04, fence 4.32 deep                      scan paths only
=============  ============================================================  ==========================

With a deep fence, the squarers and adders between the statistics registers found no room in the
south strip and were placed in the north strip, 185 um away (short_top_1, short_top_2). Without
a fence, half of the statistics went north as well, because both strips lie as far from the
lanes' error pins (short_top_5). In short_top_3 the repair on the global routes, called for by
-52.8 ps, inserted 23,674 buffers and left 18,573 tracks of overflow. The north strip now keeps
release 1.3's area at 4.32 um, and the south strip takes the rest with a fence 4.32 um deep.

Scan chains, pins and overlap registers
---------------------------------------

Stitched by location, the top carried 249 of its 1,472 delay cells on scan hops and the lane 31 of
967. Every level's chains are now stitched again along the clock tree, which left 0 delay cells
on the lane's hops, 24 on eq_train's and 7 on the top's (short_lane_10, short_train_1,
short_top_12).

With the chains along the tree, lane 0's last flop stood at the lane's west end, and its
``scan_out`` missed setup by 127.1 ps on the way to the chip's scan pins at the east end of the
die (short_top_11). The lane's scan pins moved to 121 to 125 um along its south edge, the end
that faces eq_train. Then five hold delay cells (290 ps at SS) on each ``ovl_in`` path left
them 36.9 ps short on the global routes. As in the faster grade, the overlap input registers are
clocked ahead of the mean, and the top's ECO stage closed setup at +2.0 ps and hold at +5.5 ps
(short_top_12). The overlap registers' branch then came 70 ps earlier on the routed layout than
at the tree stage, so the ECO stage was given a step that takes delay cells off paths under the
setup margin where hold has room (16 cells on short_top_15b, -9.0 to +5.1 ps).

Supply drop at the top
----------------------

The first sign-off of the derivative's top (``rec_short_top_1``, on ``short_top_16``) failed the
static IR drop on VSS, 2.36% at ``u_lane3`` against the 2.0% that the top may take:

::

    FAIL  ir           1 of 2 items passed, 1110 s
            fail drop/VSS: 2.3551 % (at most 2), 16.5 mV at u_lane3 (294.528, 57.291)

Sign-off draws each lane's current at the lane's centre, and the worst nodes were those four
centres, ordered by their distance to the nearest pad of the net. With release 1.3's bump origins
the derivative's wider die left the VSS pads 14.1 to 19.4 um from the lanes' centres (drops of
14.5 to 16.5 mV) and the VDD pads 5.9 to 10.8 um (5.7 to 10.4 mV). New origins for the
derivative (VDD 26.5, 16.1 um, VSS 9.0, 33.6 um, still 35 um apart and offset by half a pitch)
put a pad of each net 12.8 to 13.4 um from every centre, and the M8 and M9 mesh went from 7.2 to
its least pitch of 6.4 um.

=========  ==============================  ==============================
Rail       ``rec_short_top_1``             ``short_ir_1``
=========  ==============================  ==============================
VDD        1.48% (10.4 mV at ``u_lane1``)  1.53% (10.7 mV at ``u_lane2``)
VSS        2.36% (16.5 mV at ``u_lane3``)  1.64% (11.5 mV at ``u_lane0``)
=========  ==============================  ==============================

``short_ir_1`` ran only the IR check, on the layout of ``short_top_17``, whose flow ended with
+5.2 ps of setup and +2.2 ps of hold. The whole sign-off of that layout is the derivative's
release run.

Overlap inputs at sign-off
--------------------------

Sign-off of ``short_top_17`` (``rec_short_top_2``, checks placement, routing, slack and power)
failed hold on eight ``ovl_in`` paths, by up to 1.4 ps, where the flow had read +2.2 ps. Their
window between setup at SS and hold at FF is a few ps wide, and the ECO stage, holding 5 ps of
setup, had stopped at +2.2 ps of hold. It now repairs hold to 8 ps and may spend setup down to
0 ps (``short_top_18``): the flow read -2.8 ps of setup and +4.3 ps of hold, and sign-off's slack
check +3.2 ps of setup and +0.2 ps of hold (``short_slack_1``).

The top of ``short_top_18`` carries 2,587 delay cells (6 on scan hops). The repair after the tree
found 1,665 hold misses, most of them on the update word into the lanes: the top's tree brings the
partitions to the mean of its own registers but leaves the lanes 9 to 18 ps after u_train at FF
(within 1.8 ps in ``release_11``), and every update bit then needs delay at the top. Balancing the partitions against each other
in the top's tree stage was not tried, so this stays a weakness of the derivative.

Release run against release 1.3
-------------------------------

Run ``release_16_short`` (``make signoff OUTLINE=short`` on ``0edcf63``) against release 1.3's
nominal revision 2 (run ``release_11``); the lane's channel figures are ``make check-channels``
on the same layout.

==========================  ==================================  ==================================
Figure                      Short derivative                    Release 1.3, nominal, revision 2
==========================  ==================================  ==================================
Lane die, utilization       136.080 x 84.240 um, 46.08%         88.560 x 129.600 um, 45.81%
eq_train die, utilization   64.800 x 177.120 um, 49.67%         43.632 x 267.840 um, 49.59%
Top die                     368.064 x 198.720 um                251.856 x 295.920 um
Cells (lane, eq_train,      8,692, 22,421, 17,969               8,489, 23,198, 13,985
top own)
Cell area (um2)             1,246.1, 3,477.1, 2,353.8           1,220.2, 3,525.2, 2,023.9
Setup SS / FF (ps)          lane +38.3 / +159.5, eq_train       lane +36.1 / +151.1, eq_train
                            +42.6 / +184.2, top +3.2 / +154.2   +49.9 / +168.7, top +14.3 / +167.6
Hold FF / SS (ps)           lane +9.6 / +10.8, eq_train         lane +9.7 / +19.7, eq_train
                            +8.7 / +10.9, top +0.2 / +27.2      +6.8 / +12.5, top +6.9 / +27.9
Flat, func                  hold at FF -2.1 ps, FAIL            setup +27.8, hold +3.3 ps
Delay cells                 lane 636, eq_train 182, top 2,575   574, 547, 796
Wire length (um)            148,046, 265,165, 307,218           130,245, 297,582, 294,441
Leakage / total (mW)        lane 2.07 / 58.78, eq_train         lane 2.08 / 58.55, eq_train
                            1.07 / 31.26, slice 280.0           1.07 / 31.58, slice 277.9
IR drop VDD / VSS           lane 0.52 / 0.40%, eq_train 0.47 /  lane 0.68 / 0.50%, eq_train 0.38 /
                            0.49%, top 1.53 / 1.64%             0.40%, top 1.34 / 1.46%
Lane channels M2 to M6      87.5, 100.0, 100.0, 83.3, 88.9%     85.7, 83.3, 77.8, 83.3, 66.7%
==========================  ==================================  ==================================

The crossings at FF missed on the update word into the lanes (23.3 to 27.2 ps against 30.0 ps),
and flat hold at FF missed by 2.1 ps. Both follow from the top's tree, which leaves the lanes'
registers 9 to 18 ps after u_train's. The worst path of flat hold and the worst crossing are in
the run's ``build/checks`` reports. Section Partition clocks and budgets of the top gives their
repair.

Release run with the AXI reset mask
-----------------------------------

Run ``release_24_short`` (``make signoff OUTLINE=short`` on ``de1ff5a``, release 1.4) laid the
derivative's top out again with the AXI reset mask, its pins from ``flow/pins/bojnice_eq_short.tsv``
and the top's repair on the global routes of ``6a22123``; the lanes and eq_train are those of
``release_16_short``. Against the nominal grade's revision 2 in ``release_24``:

==========================  ==================================  ==================================
Figure                      Short derivative                    Nominal, revision 2
==========================  ==================================  ==================================
Top cells, cell area        16,128, 2,178.1 um2                 14,335, 2,026.5 um2
Top setup SS / FF (ps)      +6.1 / +161.0                       +16.7 / +162.6
Top hold FF / SS (ps)       +9.8 / +30.7                        +4.0 / +26.3
Flat, func                  setup +11.7 ps, hold at FF -2.8     setup +29.8, hold +0.3 ps
                            ps (one end), FAIL
Delay cells                 lane 636, eq_train 182, top 1,331   574, 547, 886
Budgets                     u_train ``cfg_ack`` 714.1 ps of     worst 584.5 ps
                            600, FAIL
Crossings at FF             update input 16.9, promise 9.8,     every class PASS
                            update enables 22.9 / 10.0 ps
                            against 30.0; eq_train update
                            outputs -14.5 ps against 0: FAIL
AXI valids in reset         setup SS +32.5, hold FF +12.6 ps    +30.7 / +11.9 ps
Top wire length (um)        294,254                             295,028
Slice power (mW)            278.9                               278.1
IR drop top VDD / VSS       1.53 / 1.64%                        1.34 / 1.46%
==========================  ==================================  ==================================

The crossings come from ``make crossings OUTLINE=short`` on the run's build (run
``crossings_short_24``), since the run's budgets step stopped on ``cfg_ack`` before it. The three
levels signed off; budgets, the crossings test, flat timing and the lane channels stay open in
``tb/pending``. Section Partition clocks and budgets of the top gives the cause of the
``cfg_ack`` path and of the crossings on this layout, and their repair.

Partition clocks and budgets of the top
---------------------------------------

The top of ``release_24_short`` missed u_train's output budget on ``cfg_ack`` (714.1 ps of
600), and the crossings and flat hold at FF were worse than on ``release_16_short``. Its tree
stage was run again on that run's placed top with a partition clock report after each repair
step (run ``short_cts_19``):

- The tree builder ended the lanes' registers 3 to 14 ps after u_train's at FF (lanes 0 and 1
  +15.0 ps, lanes 2 and 3 +4.3 and +4.7 ps, u_train +1.1 ps of the top's mean).
- repair_design left the clocks as built. Setup repair's cell moves then took the clock buffers
  on the way to the west lanes (``clkbuf_6_0__f_clk``, ``clkbuf_leaf_1_clk``) about 21 um west,
  away from the lanes' clock pins at x = 39.3 um, and made those pins 16 ps later at SS. On the
  routed layout the lanes' registers came 12 to 23 ps after u_train's at FF, and the update word
  into the lanes lost that much hold. The same step on ``release_24``'s nominal top moved clock
  buffers too, but no partition's registers by more than 1.1 ps.
- The top's setup check on ``cfg_ack`` read +60.9 ps, because u_train's model leaves the pin
  early, so no repair saw the budget. The path ran through the register block's finish and a
  chain of three buffers (fanouts 19, 17 and 27) to the response bits, in cells of low drive
  (an INVx1 of the L flavour drove five loads at 88 ps of slew).

Trials, each the top from the tree on with the partitions of ``release_24_short`` and judged by
``make budgets``, ``crossings`` and ``flat-timing`` on the ECO stage's netlist and extraction in
place of sign-off's:

=================  ==================================================  ================================
Run                Settings                                            Result
=================  ==================================================  ================================
``short_top_19``   tree locked during repair; partitions aligned at    u_lane2's ``err_data[5]``
                   FF; limits of 580 ps on u_train's ``cfg_*``         output 616.9 ps: FAIL;
                   outputs                                             ``cfg_ack`` 513.6 ps
``short_top_20``   the same with limits on every partition output      u_lane2's ``win_codes[12]``
                                                                       input 616.3 ps (480.9 ps
                                                                       before): FAIL
``short_top_21``   limits on every partition input and output          budgets PASS (509.3 ps);
                   (``partition_budget``, 3,644 limits)                update promise 29.0 ps; flat
                                                                       hold +1.4 ps
``short_top_23``   no limit on inputs whose worst path starts at a     budgets PASS (500.4 ps);
                   top port (3,617 limits)                             update promise 29.8 ps; flat
                                                                       hold +4.1 ps
=================  ==================================================  ================================

Aligning the partitions delays the others towards the latest one, and the top's own registers
follow them, so the delay that u_train gains lands on its outputs at SS. The limits of one
direction alone moved the misses to the other: the repair takes from unconstrained paths what it
gives to constrained ones. ``release_25_short`` was built on ``short_top_21``'s settings and
failed sign-off's setup at SS by 10.0 ps from ``scan_in[6]`` to ``u_lane1/scan_in[2]``: the
limit on that scan pin asked the repair for about 100 ps that a port path cannot give, and the
path ended with 10 buffers and 260 ps, against 4 buffers and 147 ps on ``release_24_short``.
``make budgets`` does not judge such paths, so ``short_top_23`` leaves them out.

Run ``release_26_short`` (``make signoff OUTLINE=short`` on ``eae9f03``, release 1.5, in the
clone of ``release_25_short``, partitions taken over) laid the top out with ``short_top_23``'s
settings, byte-identical to it at the ECO stage. Against ``release_24_short``:

==========================  ==================================  ==================================
Figure                      release_26_short                    release_24_short
==========================  ==================================  ==================================
Top cells, cell area        16,392, 2,245.0 um2                 16,128, 2,178.1 um2
Top setup SS / FF (ps)      +19.7 / +159.4                      +6.1 / +161.0
Top hold FF / SS (ps)       +9.0 / +29.3                        +9.8 / +30.7
Partitions' registers at    lanes +8.7, +8.7, +16.6, +17.2;     lanes +24.2, +23.9, +13.4, +13.7;
FF, of the top's mean (ps)  u_train +12.4 (route stage)         u_train +1.2
Flat, func                  setup +21.3, hold at FF +2.6 ps:    setup +11.7, hold at FF -2.8 ps:
                            PASS                                FAIL
Budgets                     PASS, worst 489.6 ps (u_train       u_train ``cfg_ack`` 714.1 ps:
                            ``cfg_ack``)                        FAIL
Crossings at FF             update input 31.6, promise 29.1,    update input 16.9, promise 9.8,
                            update enables 39.4 / 29.3 ps       update enables 22.9 / 10.0 ps
                            against 30.0; eq_train update       against 30.0; eq_train update
                            outputs -3.2 ps, update enables     outputs -14.5 ps, update enables
                            +7.6 ps against 0                   -2.4 ps against 0
AXI valids in reset         setup SS +21.3, hold FF +16.0 ps    +32.5 / +12.6 ps
Delay cells, top            658 (278 inside the top)            1,331 (912 inside)
Top port skew, SLVT share   31.8 ps, 13.6%                      32.3 ps, 7.4%
Top wire length (um)        307,800                             294,254
Slice power (mW)            280.1                               278.9
IR drop top VDD / VSS       1.53 / 1.64%                        1.53 / 1.64%
==========================  ==================================  ==================================

The three levels signed off, and every own check passed except the crossings below 30 ps (two
promises into lanes 2 and 3, and eq_train's update outputs), the crossings test that needs them,
and the lane channels, which stay open in ``tb/pending``. Lanes 2 and 3 end after u_train because
the alignment's third delay cell on them overshot the target by about 4 ps at the tree stage.
