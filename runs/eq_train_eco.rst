eq_train revision 2 ECO
=======================

Revision 2 adds the ERR_LIMIT register and the discard of samples whose error is over the limit.
In release 1.1 it is a change of revision 1's metal masks alone: ``make eco-train`` runs
``flow/eco_spares.tcl`` on revision 1's routed database and rewires spare cells that the layout
already holds (Bojnice-EQ specification, section Spare cells). No cell is added, moved, removed
or resized, and the fill stays.

Trials
------

Each trial below ran the ECO on a revision 1 layout built with the spare settings of its row, and
read setup at SS (ps) on the ECO's own extraction after detailed routing (``flow: eco slow
setup`` in ``eco.log``), and the slew violations there (not read in trials 4 and 5). The first trial kept release 1.0's select and compare and mapped them onto a
general LVT mix spread over the whole partition.

=====  ========================================  ==========================================  ========  =====
Trial  eq_train spares                           ECO                                         Setup SS  Slew
=====  ========================================  ==========================================  ========  =====
1      406 LVT, xp33 and xp5 drives, 2 x 7       four-way AO222 and AO21 select, NOR3        -3663.8   541
       grid over the core                        selects of each component
2      420 SLVT, x1 and more, 2 x 7 grid over    as 1                                        -677.0    252
       y 50 to 218 um
3      480, 2 x 8 grid over y 78 to 194 um       limit bits through spare buffers            -218.3    33
4      480, grid over y 90 to 182 um             selects without valid bit, a lane decode    -224.1
                                                 for each pair of components
5      544, nine AO22 a cluster                  two levels of AO22 select, a lane decode    -193.7
                                                 for each component
6      as 5                                      spare buffers on the slot registers         -151.9    2
7      as 5                                      gates after the first level taken nearest   -109.4    2
                                                 their inputs
8      as 5                                      BUFx4 chosen by name, sign from the select  -202.1    2
                                                 output into the carry
9      as 5                                      each component in its quarter of the grid   -111.3    2
                                                 rows
10     560, two NAND2 a cluster                  carry from NAND2 pairs into a NOR3, slot    +34.6     0
                                                 buffers taken before the limit buffers
=====  ========================================  ==========================================  ========  =====

Trial 1 showed the cause: xp33 gates and 100 um wires gave 500 to 800 ps a stage, and the select
needed 40 of the 42 AO222 gates, which reached clusters in the SRAM channels. SLVT spares of x1
drive on a grid over the logic band (trials 2 and 3) took the miss to about 200 ps. The rest was
wire between clusters. The four-way select waited for the lane decode and a loaded select net,
so the two-level select by the lane number's bits (trial 5) let the low bit's level start
early. Trial 8 showed how much the allocation matters: it changed two gates of trial 7, and the
greedy choice then spread one component over 70 um and lost 93 ps. Giving each component its own
quarter of the grid rows (trial 9) kept every net within about 30 um, and taking one gate off the
carry's path (trial 10) closed it.

What the ECO uses
-----------------

The ECO of run ``release_6`` took 256 of eq_train's 560 spares (45.7%) and needed no delay cell:

==========  =========  ====  ====  =================================================
Function    Masters    Used  Held  Serves
==========  =========  ====  ====  =================================================
SDFH        SDFHx1     6     16    the limit register
AO22        AO22x1     126   144   register load, two-level lane select of 40 bits
XOR2        XOR2x2     32    48    four lane decodes, magnitudes
XNOR2       XNOR2x2    8     16    four lane decodes
MAJ         MAJx2      20    32    compares
NAND2       NAND2x1    17    32    decode, load, low-bit carries
NOR2        NOR2x1     15    32    decode, read-back, lane carries, discard
BUF         BUFx4      10    16    limit bits, slot registers
OR2         OR2x2      8     16    read-back, free
NOR3        NOR3x1     6     16    decode, carries
NAND3       NAND3x1    3     16    decode, discard
AND2        AND2x2     2     16    cfg_err, accept_valid
AND3        AND3x1     1     16    discard
AO21        AO21x2     1     16    discard
INV         INVx1      1     32    decode
==========  =========  ====  ====  =================================================

AO222, AOI21, OA21, BUFx2, HB1 and TIEHI spares stayed free. The frozen check counted 1,572
nets rerouted, and ``make eco-wire-changes`` found the differences on M1 to M6 and the vias V1
to V5, none in the supply nets.

Results
-------

Figures of run ``release_6``, from the release sign-off of each revision, in ps unless given.
``accept_valid`` is from the ECO's own extraction (``eco.log``).

====================================  =======================  =======================
Figure                                Revision 1               Revision 2
====================================  =======================  =======================
Setup WNS, func, SS / TT / FF         +36.0 / +134.3 / +166.0  +36.4 / +134.3 / +163.9
Hold WNS, func, FF / TT / SS          +8.3 / +15.7 / +24.7     +8.1 / +15.4 / +24.3
Setup WNS, shift, SS (ns)             +5.69                    +5.69
accept_valid setup at SS              +242.5                   +75.4
Cells added, moved, removed, resized                           0, 0, 0, 0
Nets rerouted (frozen check)                                   1,572
Router violations, DRC markers        0, 0                     0, 0
Static IR drop, VDD / VSS             0.32 / 0.35%             0.32 / 0.35%
Placed cells                          24,948                   24,948
Utilization                           50.61%                   50.61%
Power (mW)                            31.4                     31.8
SLVT share                            10.5%                    10.5%
Mutants caught, all / control         90%, 95%                 93.3%, 95%
====================================  =======================  =======================

``make eco-lec`` proved the ECO netlist, read with the limit register's names, equal to the
patched RTL. The bench of revision 2 passed at RTL and at gate level in its release sign-off.
The project's own checks of revision 2 passed: port skew of eq_train (9.2 ps), flat timing of the
top with eq_train's revision 2 (func setup +21.2 ps, hold +8.0 ps), the SLVT share, the spare
check (256 used), budgets (u_train in 285.6, out 457.5 ps) and the scan shift test of the whole
top.

Release 1.3
-----------

Release 1.3 makes revision 2 again, with the same script, on each grade's new revision 1 routed
database (runs ``release_11`` and ``release_11_fast`` on ``7eea27b``):

=====================================  ========================  ========================
Figure                                 Nominal                   Faster
=====================================  ========================  ========================
Spares used                            256 of 560                256 of 560
Cells added, moved, removed, resized   0, 0, 0, 0                0, 0, 0, 0
Nets rerouted (frozen check)           1,478                     1,496
Frozen items                           base_layers, pins, pin_order, outline, clock_tree: 0
                                       changes each, no exception, both grades
Setup WNS, SS / FF                     +49.9 / +168.7            +22.1 / +164.2
Hold WNS, FF / SS                      +6.8 / +12.5              +9.6 / +14.8
eco-lec                                EQUIVALENT                EQUIVALENT
Sign-off                               SIGNOFF PASS              SIGNOFF PASS
=====================================  ========================  ========================

In the faster grade the six gates of the limit register's reset first hung on the reset
register's own output, and the flow's extraction then read its path to
``u_regs.table_read[51]`` at -0.6 ps (42.0 ps in revision 1): the gates and their wire took the
net's load from 13.1-17.1 fF to 28.6-34.3 fF (both revisions' slow views, read in one session). The top's revision 2 failed its slack check in ``release_10_fast`` on the
minimum period that eq_train's view gives (0.902971 ns against 0.9024 ns). The gates now take the
reset from the buffer on that net with the most setup slack, ``rebuffer7682`` (run
``eco_fast_14``: +10.5 ps on the flow's extraction, +22.1 ps in sign-off), and the ECO stops on a
setup miss, which was seen to fail once on the old wiring (run ``eco_neg_14``).

Release 1.0's ECO
-----------------

Release 1.0 made revision 2 by adding 197 cells to the placed layout (run ``eq_train_eco_1``):
six new flops on existing clock leaves, SLVT gates for the decode, read-back, select and
compare, and a fill that was taken out and put back. That script is no longer in the flow.
