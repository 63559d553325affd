Hold repair at its cause (release 1.3)
======================================

Runs ``hold_budgets_0``, ``hold_trial_1`` to ``hold_trial_4``, ``trial_13`` and
``trial_13_fast``, and the release runs ``release_9`` and ``release_9_fast``. The trials took
each level from synthesis to the final layout (``make LEVEL=... layout``, the top with
``PARTITION_VIEWS=routed``); their figures are the flow's own and those of ``make
hold-buffers TIMING_SOURCE=flow``. Sign-off ran only in the release runs.

Release 1.2
-----------

Release 1.2's final netlists, read by this release's ``make hold-buffers`` on the sign-off
outputs of ``release_8`` and ``release_8_fast`` (release 1.2.1, whose layouts are release 1.2's;
run ``hold_classes_12``), carried these delay cells of hold repair (``HB1xp67``, ``HB2xp67``,
spares left out):

=====================  ======  ===============================================  =======  =====  ======
Level, grade           All     Inputs                                           Outputs  Scan   Inside
                                                                                         hops
=====================  ======  ===============================================  =======  =====  ======
eq_lane, nominal       1,576   1,397 (update 1,228, windows 151, scan 17,       0        59     120
                               reset 1)
eq_train, nominal      2,494   1,175 (samples 607, sample errors 504,           0        929    390
                               register 52, scan 11, reset 1)
bojnice_eq, nominal    839     519 (``code_data`` 374, ``ovl_in`` 127, other    0        172    148
                               18)
eq_lane, faster        2,455   1,565 (update 1,372, windows 182, scan 8,        225      91     574
                               reset 3)
eq_train, faster       2,517   1,119 (samples 543, sample errors 468,           0        937    461
                               register 100, scan 8)
bojnice_eq, faster     984     545 (``code_data`` 447, ``ovl_in`` 72, other     20       246    173
                               26)
=====================  ======  ===============================================  =======  =====  ======

Two causes stood out: every partition input took a minimum delay of 0 from its reference
register, as if the outside had no delay, and eq_train's chains joined flops whose clocks part
near the root. The specification (section Partition hold budgets) sets the budgets from the
outside minimum delays that ``hold_budgets_0`` read in release 1.2's flat timing
(``make crossings`` on the layouts of ``release_7`` and ``release_7_fast``), and the run
record of eq_train's scan chain order gives the chains' side.

Trials
------

Each trial changed what the one before it had shown, at ``PNR_THREADS=4``:

- ``hold_trial_1``: the budgets alone. The lane came to 574 delay cells, 376 of them on the
  update word (1,146 on ``upd_data`` in release 1.2). eq_train (988 delay cells) and the top
  (1,812) still padded ends that met the hold margin narrowly: the place and route tool's hold
  repair also pads the ends near its worst path, and at the nominal top 1,530 delay cells went
  to five such ends.
- ``hold_trial_2``: eq_train and the top repair only the ends that miss the margin
  (``hold_missed_only``, passed by a hook in ``tools/``): eq_train 547, the top 1,265. The lane
  keeps the default, since with the option its hold after the tree stayed at 0.9 ps and the
  repair on the global routes put 225 delay cells on its outputs (802 in all, against 574).
- ``hold_trial_3``: the top repairs hold on its global routes to 0 ps (``route_hold_margin``),
  not 10. The global routes read the lanes' long clock branches about 16 ps later than
  extraction does, and the margin of 10 ps had put 2,581 delay cells on the update word into the
  lanes, where the final hold was +64 ps. The top came to 836 delay cells, but its setup at SS
  after the ECO stage was -1.8 ps, at the overlap input ``ovl_in[9]``, whose three ``HB2xp67``
  met hold by 33.9 ps at FF.
- ``hold_trial_4``: the ECO stage swaps ``HB2xp67`` for ``HB1xp67`` on paths that miss the
  setup margin while hold stays at the margin (``trade_delay_cells``, flow guide, section Timing
  ECO): the nominal top from -1.8 to +4.9 ps. The faster eq_train stitched along the tree and
  repaired hold after routing to 10 ps (design review, row F4): 142 delay cells here at a 5 ps
  margin, and 144 at 10 ps in ``trial_13_fast``.

The lane's M2 relief (the run record of the lane's macro channels, section Release 1.3) came
last, and ``trial_13`` and ``trial_13_fast`` built every level of both grades with it at
``PNR_THREADS=8``, the release's thread count:

=====================  ==============  ==============================  ==========  ======  =======
Level, grade           Delay cells     Inputs                          Scan hops   Inside  Outputs
=====================  ==============  ==============================  ==========  ======  =======
eq_lane, nominal       574             383 (update 376, scan 7)        69          122     0
eq_train, nominal      547             412 (samples 236, errors 173)   15          120     0
bojnice_eq, nominal    796             493 (``code_data`` 333,         187         116     0
                                       ``ovl_in`` 131)
eq_lane, faster        1,124           530 (update 523, scan 7)        95          499     0
eq_train, faster       144             1 (scan)                        12          131     0
bojnice_eq, faster     746             391 (``code_data`` 286,         242         113     0
                                       ``ovl_in`` 71)
=====================  ==============  ==============================  ==========  ======  =======

Release 1.3 against 1.2
-----------------------

Sign-off figures of each level's revision 1 at release 1.2 (``release_8`` and ``release_8_fast``,
whose layouts are release 1.2's) and release 1.3 (``release_10`` and ``release_10_fast``; the
record runs ``record_13`` on the same layouts gave the same cell areas, slacks, wire lengths and
power, and so did the release runs of release 1.3, ``release_11`` and ``release_11_fast`` on
``7eea27b``). Slacks are the functional mode's worst, in ps; power in mW from sign-off's power check
(leakage, logic = all but the SRAMs, total); the IR drop is the static drop per rail at that
level's supply points.

==============================  =================  =================  =================  =================  =================  =================
Figure                          eq_lane 1.2 / 1.3  eq_train           bojnice_eq         eq_lane, faster    eq_train, faster   bojnice_eq,
                                                                                                                               faster
==============================  =================  =================  =================  =================  =================  =================
Delay cells                     1,576 / 574        2,494 / 547        839 / 796          2,455 / 1,124      2,517 / 144        984 / 746
Inputs / outputs                1,397 / 0 ->       1,175 / 0 ->       519 / 0 ->         1,565 / 225 ->     1,119 / 0 ->       545 / 20 ->
                                383 / 0            412 / 0            493 / 0            530 / 0            1 / 0              391 / 0
Scan hops / inside              59 / 120 ->        929 / 390 ->       172 / 148 ->       91 / 574 ->        937 / 461 ->       246 / 173 ->
                                69 / 122           15 / 120           187 / 116          95 / 499           12 / 131           242 / 113
Cells as placed                 9,513 / 8,489      24,948 / 23,198    14,110 / 13,985    10,069 / 8,888     25,388 / 23,400    16,526 / 14,629
Cell area (um2)                 1,287.2 / 1,220.2  3,637.9 / 3,525.2  2,005.7 / 2,023.9  1,309.6 / 1,236.7  3,659.0 / 3,532.4  2,247.9 / 2,060.5
Utilization                     46.42 / 45.81%     50.61 / 49.59%     81.60 / 81.62%     46.63 / 45.96%     50.80 / 49.65%     81.93 / 81.67%
Setup WNS, SS                   +33.9 / +36.1      +36.0 / +50.6      +12.7 / +14.3      +34.2 / +33.4      +14.4 / +22.4      +17.9 / +27.7
Setup WNS, FF                   +149.4 / +151.1    +166.0 / +168.5    +166.5 / +167.6    +147.3 / +141.3    +158.9 / +170.5    +135.4 / +141.1
Hold WNS, FF                    +10.4 / +9.7       +8.3 / +6.8        +8.8 / +6.9        +10.7 / +10.9      +9.0 / +8.9        +9.6 / +6.9
Hold WNS, SS                    +32.7 / +19.7      +24.7 / +13.5      +30.0 / +27.9      +34.0 / +30.3      +30.9 / +16.4      +28.8 / +32.3
Wire length (um)                131,136 / 130,245  285,438 / 286,177  291,936 / 294,441  133,977 / 132,958  288,535 / 289,393  321,497 / 310,894
Leakage (mW)                    2.074 / 2.075      1.080 / 1.073      0.019 / 0.021      2.082 / 2.075      1.087 / 1.080      0.045 / 0.038
Logic power (mW)                6.51 / 6.50        5.55 / 5.38        12.22 / 12.15      6.78 / 6.82        5.93 / 5.76        15.02 / 13.61
Total power (mW)                58.55 / 58.55      31.37 / 31.19      277.80 / 277.52    61.37 / 61.45      33.01 / 32.84      293.53 / 292.26
IR drop VDD / VSS (%)           0.68 / 0.50 ->     0.32 / 0.35 ->     1.34 / 1.46 ->     0.56 / 0.49 ->     0.38 / 0.33 ->     1.41 / 1.53 ->
                                0.68 / 0.50        0.38 / 0.40        1.34 / 1.46        0.67 / 0.52        0.50 / 0.53        1.41 / 1.53
==============================  =================  =================  =================  =================  =================  =================

The top's power is that of the whole slice with the partitions' own power reports; its leakage and
logic power are the top's own cells. The lanes' worst global-route edge per layer in their macro
channels (``make check-channels``) went from M2 80.0%, M3 83.3%, M4 77.8%, M5 75.0%, M6 75.0% to
M2 85.7%, M3 83.3%, M4 77.8%, M5 83.3%, M6 66.7% in the nominal grade, and from M2 100.0%, M3
81.8%, M4 71.4%, M5 75.0%, M6 66.7% to M2 62.5%, M3 81.8%, M4 75.0%, M5 75.0%, M6 77.8% in the
faster grade.

Hold repair adds a delay cell only where a path's hold slack stays under the margin with the
budget counted, so the delay cells left on the lanes' update word (376 nominal, 523 faster) are
on paths that need more than their budget (30 ps nominal, 15 ps faster) gives. The faster lane's
15 ps is what eq_train's promise of holding 5 ps past its reference and the wire allow
(specification, section Partition hold budgets); a larger budget there would need eq_train to
promise more. The faster lane comes under half of release 1.2's figure (1,124 against 1,227.5),
as do the other partitions.

Crossings
---------

``release_10`` and ``release_10_fast`` ended their ``crossings`` step with ``FAIL crossings: 2
pins with a minimum delay have no timed path, such as u_train/cfg_addr[1] at slow (40.0 ps)``:
eq_train's register window is word-addressed, so no cell reads ``cfg_addr[1:0]``, and the check
stopped at its first session. Commit ``ecf9670`` counts such unread inputs apart. Run
``crossings_10`` and ``crossings_10_fast`` ran the fixed check on the two release runs' revision 1
outputs afterwards (``make crossings`` with the fixed script, in each run's clone): every class
passed in both modes at FF and SS. The worst hold slack of each crossing class at FF, functional
mode, with the path's launch and capture (clock arrivals in each run's ``crossings.func.fast.rpt``):

======================================  ===================  ===================  ================================================================
Class                                   Nominal (ps)         Faster (ps)          Worst path, nominal
======================================  ===================  ===================  ================================================================
eq_train to lanes, update word          +22.5                +18.6                ``u_train/update_data[946]`` to ``u_lane1/update_data[434]``
eq_train to lanes, update enables       +30.6                +25.3                ``u_train/update_enable[0]`` to ``u_lane0/update_enable[0]``
lanes to eq_train, samples              +37.8                +46.0                ``u_lane2/samp_addr[3]`` to ``u_train/sample_address[99]``
lanes to eq_train, sample errors        +34.2                +45.7                ``u_lane3/samp_err[9]`` to ``u_train/sample_error[129]``
top to eq_train, register bus           +44.8                +39.1                ``u_regs.command_word[4]`` to ``u_train/u_regs.request_address[6]``
top to lanes, windows                   +87.6                +76.7                ``u_align.own_codes[59]`` to ``u_lane3/window_codes[23]``
lanes to top, errors                    +76.8                +81.2                ``u_lane3/err_data[64]`` to ``u_stats.error[304]``
lanes to top, soft values               +87.6                +93.4                ``u_lane1/soft_data[17]`` to ``u_soft_out.soft_data[81]``
resets                                  +86.9, lanes +129.8  +130.0, lanes +89.1  ``u_clk_reset.delay_stage[1]`` to ``u_train/reset``
scan (chip pins)                        +63.6, lanes +72.0   +81.9, lanes +70.8   ``scan_in[19]`` to ``u_train/u_regs.request_data[0]`` SI
======================================  ===================  ===================  ================================================================

The release runs of ``7eea27b``, ``release_11`` and ``release_11_fast``, ran the fixed check as
their own ``crossings`` step for both revisions: every class passed in both modes at FF and SS,
and revision 1 gave the figures above. Revision 2 (eq_train's revision 2 layout, the lanes and
the top as revision 1), worst hold slack at FF, functional mode:

======================================  ===================  ===================  ================================================================
Class                                   Nominal (ps)         Faster (ps)          Worst path, nominal / faster
======================================  ===================  ===================  ================================================================
eq_train to lanes, update word          +22.8                +18.9                ``u_train/update_data[946]`` to ``u_lane1/update_data[434]`` /
                                                                                  ``u_train/update_data[1594]`` to ``u_lane3/update_data[58]``
eq_train to lanes, update enables       +31.5                +26.1                ``u_train/update_enable[0]`` to ``u_lane0/update_enable[0]`` /
                                                                                  ``u_train/update_enable[19]`` to ``u_lane2/update_enable[3]``
lanes to eq_train, samples              +36.7                +45.2                ``u_lane2/samp_addr[3]`` to ``u_train/sample_address[99]`` /
                                                                                  ``u_lane0/samp_addr[10]`` to ``u_train/sample_address[10]``
lanes to eq_train, sample errors        +33.1                +44.8                ``u_lane3/samp_err[9]`` to ``u_train/sample_error[129]`` /
                                                                                  ``u_lane0/samp_err[37]`` to ``u_train/sample_error[37]``
top to eq_train, register bus           +44.2                +38.6                ``u_regs.command_word[4]`` to ``u_train/u_regs.request_address[6]``
                                                                                  / ``u_regs.cfg_wdata[24]`` to ``u_train/u_regs.request_data[24]``
top to lanes, windows                   +87.6                +76.7                as revision 1
lanes to top, errors                    +76.8                +81.2                as revision 1
lanes to top, soft values               +87.6                +93.4                as revision 1
resets                                  +86.3, lanes +129.8  +129.4, lanes +89.1  ``u_clk_reset.delay_stage[1]`` to ``u_train/reset``
======================================  ===================  ===================  ================================================================

Delay cells inside the faster lane
----------------------------------

In release 1.3 the faster lane carries 499 delay cells inside the partition and the nominal lane
122 (``make hold-buffers`` in ``release_11_fast`` and ``release_11``, both on ``7eea27b``). Almost
all of them stand between the update register and the SRAMs. The worst hold path through 477 of
the faster lane's 499 cells (112 of the nominal 122) starts at an ``update_data`` or
``update_address`` flop in the east strip and ends at a ``wdata_in`` or ``waddr_in`` pin of one of
the 16 SRAMs. The other 10 and 22 cells lie on paths between register groups of the lane
(``sample_address`` and ``update_enable`` among them) or behind the ``scan_en`` select of scan
flops.

A write pin must hold 55 ps past its write clock (the SRAM's 50 ps with the 10% derate of its
typical-only view). The write clock comes through the SRAM clock branch, whose column buffers
(``BUFx16f_ASAP7_75t_L``) and write gates (``ICGx4_ASAP7_75t_L``) are the same in both grades,
while the faster grade builds the register tree of SLVT buffers. At FF the update registers are
clocked 8.3 ps earlier in the faster lane than in the nominal one, and the write clocks arrive
where they did, so every path from the update register into an SRAM loses about 8 ps of hold
slack. The data paths are as long in both grades (median 84.0 ps nominal and 85.1 ps faster on
the write pins that carry no delay cell), so neither the placement density of 0.30 nor the faster
grade's cells shorten them. Of the 1,120 write pins, 315 fall under the 10 ps margin of hold
repair without their delay cells in the faster lane and 29 in the nominal one, and 554 pins were
padded against 117. The nominal repair also padded pins that met the margin narrowly, since the
lane keeps ``hold_missed_only`` at 0.

The same path at the two grades, worst hold path into ``g_position[0].u_position.g_bank[4]``
``wdata_in[58]`` from ``update_data[314]`` at FF (clock lines only, ps)::

    release_11         117.7 ^ clkbuf_leaf_2__02735_/Y (BUFx12f_ASAP7_75t_L)
                       122.3 ^ update_data[314]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        66.3 ^ sram_clkbuf_column1/Y (BUFx16f_ASAP7_75t_L)
                       110.1 ^ g_position[0].u_position.g_bank[4].u_sram.u_write_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
                       112.9 ^ g_position[0].u_position.g_bank[4].u_sram.u_macro/wclk (fakeregfile_64x64)
    release_11_fast    105.4 ^ clkbuf_leaf_5__02735_/Y (BUFx12f_ASAP7_75t_SL)
                       113.5 ^ update_data[314]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        65.7 ^ sram_clkbuf_column1/Y (BUFx16f_ASAP7_75t_L)
                       108.3 ^ g_position[0].u_position.g_bank[4].u_sram.u_write_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
                       111.1 ^ g_position[0].u_position.g_bank[4].u_sram.u_macro/wclk (fakeregfile_64x64)

The branch is meant to clock the SRAMs ``sram_clock_lead`` (60 ps) ahead of the registers at SS,
which meets their hold without padding (flow guide, section Clock tree). Its column buffers hang
on the tree net that arrives nearest to ``sram_clock_lead`` plus ``sram_branch_delay`` (160 ps)
before the registers' mean. In both grades that is the root net (42.9 and 41.1 ps after the edge at
SS), and the branch below it is built of the same cells. The SLVT tree brings the registers' mean
at SS from 216.7 to 189.1 ps after the clock tree stage, so the lead shrinks by about as much, and
the faster lane's SRAM read clocks lead the registers by only 40.0 to 54.8 ps. The log of the
clock tree stage shows it::

    release_11       flow: SRAM column 1 fed from clknet_0_clk, 42.9 ps after the clock edge
                     flow: cts slow clock arrival mean 216.7 ps, registers from -6.9 to +6.4 ps of it
                     flow: cts slow SRAM rclk from -77.8 to -63.7 ps of the mean
                     flow: cts slow SRAM wclk from -54.1 to -40.0 ps of the mean
    release_11_fast  flow: SRAM column 1 fed from clknet_0_clk, 41.1 ps after the clock edge
                     flow: cts slow clock arrival mean 189.1 ps, registers from -3.8 to +5.3 ps of it
                     flow: cts slow SRAM rclk from -54.8 to -40.0 ps of the mean
                     flow: cts slow SRAM wclk from -30.8 to -16.4 ps of the mean

The ECO stage's hold margin of 10 ps in the faster grade (5 ps nominal) adds 51 of the 477 cells.
The other 426 were added after the tree and after routing, at the 10 ps margin that both grades
use there.

==========================================================  ======================  ======================
Inside delay cells, eq_lane                                 ``release_11``          ``release_11_fast``
==========================================================  ======================  ======================
All                                                         122                     499
``update_data`` to SRAM ``wdata_in``                        98                      420
``update_address`` to SRAM ``waddr_in``                     14                      57
Other register paths                                        10                      22
Write-pin cells added after the tree, routing, by the ECO   73, 39, 0               321, 105, 51
Write pins padded, of 1,024 data and 96 address             100, 17                 484, 70
Clock arrival at FF, update registers (ps)                  119.5 (118.2 to 122.3)  111.2 (109.4 to 114.0)
Clock arrival at FF, SRAM write clocks (ps)                 106.4 (99.1 to 113.3)   105.9 (98.5 to 118.8)
Launch less capture at FF (ps)                              +13.1                   +5.0
Write pins under 10 ps and under 0 ps before repair         29, 0                   315, 48
Worst write-pin hold slack before repair (ps)               +0.5                    -16.5
Ends under the margin at the repair after the tree          224                     721
Their worst and total hold slack (ps)                       -21.3, -254.6           -13.1, -1,607.6
==========================================================  ======================  ======================

Clock arrivals are those that hold timing counts (early at launch, late at capture), on the worst
hold path into each of the 1,120 write pins, as medians with their range. The figures other than
the flow's log lines come from a timing session on each run's sign-off database with the FF
Liberty, the sign-off's FF parasitics and the lane's constraints with ``scan_en`` free, as the
flow's repair times them. It classed every delay cell as ``make hold-buffers`` does, reported the
worst hold path through each inside cell and into each SRAM write pin, and took the stage that
added a cell from the flow's ``cts.def``, ``route.def`` and ``eco.def``. The last two rows are the
flow's own report of its repair after the tree in ``cts.log``, over every class of path.

The slack before repair is estimated as the final slack less the delay of the delay cells on the
path. It was not timed on a layout without them, nor on the placement and global-route estimates
that the repair saw. The paths were not looked at in the shift mode or at SS.

In a second session on the faster lane's final layout, the branch's 36 cells (column buffers,
read clock buffers and write gates) were swapped for their SLVT versions. The write clocks came
6.2 ps earlier at FF (median 99.7 ps), launch less capture went to +11.6 ps, and the write pins
under the margin without their delay cells went from 315 to 89 (23 under 0 ps). The branch was
not rebuilt, because release 1.3's layouts stay as they are, and neither setup into the SRAMs at
SS nor hold at the write gates' enables was timed with the earlier clocks.
