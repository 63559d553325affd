Whole sign-off
==============

``make signoff`` builds both revisions of every level from a clean checkout, runs a release
sign-off (``signoff run --release``) of each level and revision, the project's own checks and
the hand-off views. It was run on a checkout cloned from the repository into an empty folder,
with an empty ``HOME``, ``PNR_THREADS=8`` and ``SYNTH_THREADS=8``.

Run release_2
-------------

Commit ``f001eda``, ``SIGNOFF_JOBS=8``, 18:21 to 19:03 (42 minutes). It ended::

    FAIL signoff: LEVEL=bojnice_eq PARTITION_VIEWS=routed layout bump-sources signoff-level, ...

==============================  ==================================================================
Step                            Result
==============================  ==================================================================
eq_lane, release sign-off       SIGNOFF PASS
eq_train, release sign-off      SIGNOFF PASS
bojnice_eq layout               global routing stopped with congestion (GRT-0116)
every step on the top's layout  failed for want of the top's final layout
eq_lane_eco, eq_train_eco       SIGNOFF FAIL in design: ``build/eco/tb`` was not made first
eco-lec                         PASS, the ECO netlist equals the patched RTL
own checks on the partitions    port skew, SLVT share, four-state reset run, top floorplan: PASS
check-channels                  open (1 gcell edge at 100% on M2)
==============================  ==================================================================

The top's placement and clock tree held the partitions' budgets by a flow constraint, and its
repair buffered the broadcast nets inside the channel between ``u_lane1`` and ``u_train``. Global
routing then asked for 1.23 M units against 0.59 M in ``top_route_5`` and overflowed (the run
record of the top's partition budgets gives the report). Commit ``55bcbae`` withdrew the
constraint and made revision 2's sign-off runs build the patched sources first.

Run release_3
-------------

Commit ``55bcbae``, in the build of ``release_2`` (so the lane's and eq_train's layouts were
not built again, their stamps being unchanged), ``SIGNOFF_JOBS=12``, from 19:11. The loop ran
every level's release sign-off and the own checks of revision 1. Revision 2's lane and eq_train
runs and its own checks were started beside it with the same targets (``SIGNOFF_STEPS`` given
on the command line, ``SIGNOFF_JOBS=6``) to save time, and the loop was stopped once it reached
them. The top of revision 2 then ran by hand, as below.

=================================  ========================================================
Step                               Result
=================================  ========================================================
eq_lane, release                   SIGNOFF PASS
eq_train, release                  SIGNOFF PASS
bojnice_eq layout                  routed, 0 overflow; flow's own setup -0.8 ps at SS
bojnice_eq, release                SIGNOFF FAIL in gatesim and record (27 passed)
lec of the top's final netlist     PASS, every compare point proved
budgets                            PASS, worst 558.6 ps (u_lane2 output) of 600 ps
port skew, lane / eq_train / top   PASS, 3.7 / 8.4 / 18.7 ps (limit 47.4 ps)
flat timing, func / shift          PASS, setup +10.0 ps, hold +6.4 ps / +5,413.9 ps
check-channels                     open (1 gcell edge at 100% on M2)
check-top-floorplan                PASS
check-sram-power                   PASS, lowest 3.221 mW
check-vt, lane / eq_train / top    PASS, 10.0% / 4.2% / 5.9% SLVT
xcheck, scan-sim (26 chains)       PASS, PASS (9,925 bits)
eq_lane_eco, release               SIGNOFF PASS, frozen with 0 changes
eco-lec                            PASS, the ECO netlist equals the patched RTL
eq_train_eco, release              SIGNOFF PASS, 197 cells added and 0 moved
port skew, check-vt of eq_train 2  PASS, 8.7 ps, 4.9% SLVT
flat timing with eq_train 2        PASS, setup +9.5 ps, hold +6.3 ps; shift +5,413.9 ps
scan-sim with eq_train 2           PASS, 26 chains, 10,075 bits
bojnice_eq_eco (recording run)     SIGNOFF FAIL in gatesim alone (seed2, as revision 1)
hand-off                           see below
=================================  ========================================================

The top's gate-level failure comes from sign-off's random start state seed2: every run stops at
1 ns on the assertion of eq_train's register window that one access runs at a time::

    [1000] %Error: eq_train_regs.sv:199: Assertion failed in bojnice_eq_tb.dut.u_u_train.u_regs

The assertion is disabled while eq_train's registered reset is 1, and that flop starts at 0 in
this start state while ``request`` and ``host_pending`` start at 1. The runs from seed1, seed3
and all ones pass. It is listed in ``signoff/pending``; the fix changes the RTL's assertion and
so rebuilds every level.

The record check of the top failed because the new lane and layout moved its figures (setup at
SS from +11.1 to +2.9 ps, wire length). Run ``top_record_3``
(``signoff run signoff/bojnice_eq.toml --record``, which a release run cannot be) wrote the
top's rows of ``runs/signoff.csv`` from the same layout: SIGNOFF FAIL in gatesim alone, the record written, setup +2.9 ps at SS and hold +6.2 ps at FF. The top of revision 2 had no
rows, so it too ran as a recording run (``top_eco_record_1``), and no release run of it was made.

The hand-off (``make handoff``) then built both revisions at every level into ``build/handoff``,
with identical pin orders in both revisions (``PASS pin-order: 3 layouts``) and 14,105 scan
flops in revision 2 against 14,099 in revision 1.

Run release_4
-------------

Commit ``8734ee8``, which starts the assertion of eq_train's register window that fired in
release_3 only once reset has been sampled (the table of RTL changes gives the row; synthesis
does not read the assertion, so no netlist changed). ``make signoff SIGNOFF_JOBS=8
PNR_THREADS=8 SYNTH_THREADS=8`` on a clone of the repository into an empty folder, with an
empty ``HOME`` (``scripts/install.sh`` first), from 22:14 to 23:11: 57 minutes and 26 seconds
of wall time, at most 7.4 GB resident. Nothing was started by hand; CI ran beside it for its
first 19 minutes. It ended::

    signoff: open, listed in signoff/pending: check-channels
    OPEN signoff: every level signed off, and the checks above are open

=================================  ========================================================
Step                               Result
=================================  ========================================================
eq_lane, release                   SIGNOFF PASS (28 passed)
eq_train, release                  SIGNOFF PASS (28 passed)
bojnice_eq, release                SIGNOFF PASS (29 passed; gatesim 24 of 24, record 16 of
                                   16)
lec of the top's final netlist     PASS, EQUIVALENT, every compare point
budgets                            PASS, worst 558.6 ps (u_lane2 err_data[4]) of 600 ps
port skew, lane / eq_train / top   PASS, 3.7 / 8.4 / 18.7 ps (limit 47.4 ps)
flat timing, func / shift          PASS, setup +10.0 ps, hold +6.4 ps / +5,413.9 ps
check-channels                     open (1 gcell edge at 100% on M2, listed)
check-top-floorplan                PASS, 6 channels at most 12 um
check-sram-power                   PASS, lowest 3.221 mW
check-vt, lane / eq_train / top    PASS, 10.0% / 4.2% / 5.9% SLVT
xcheck, scan-sim (26 chains)       PASS, PASS (9,925 bits)
eq_lane_eco, release               SIGNOFF PASS (29 passed), frozen with 0 changes
eco-lec                            PASS, the ECO netlist equals the patched RTL
eq_train_eco, release              SIGNOFF PASS (29 passed), 197 cells added and 0 moved
bojnice_eq_eco, release            SIGNOFF PASS (30 passed), frozen with 0 changes
port skew, check-vt of eq_train 2  PASS, 8.7 ps, 4.9% SLVT
flat timing with eq_train 2        PASS, setup +9.5 ps, hold +6.3 ps; shift +5,413.9 ps
scan-sim with eq_train 2           PASS, 26 chains, 10,075 bits
hand-off                           PASS, both revisions (pin order of 3 layouts, 14 chains)
=================================  ========================================================

Every figure of the three levels came out as in release_3, so the record check passed at
every level. Sign-off's figures of each run (from ``build/signoff/NAME/report.json``):

=================  =============  =============  ===========  ===========  ========  =======
Level, revision    Setup SS / TT  Hold FF / TT   Setup FF,    Shift setup  IR VDD /  Cells
                   / FF (ps)      / SS (ps)      hold SS      SS (ns)      VSS (%)
=================  =============  =============  ===========  ===========  ========  =======
eq_lane, 1 and 2   +29.5 /        +10.0 / +18.4  +155.8 /     +5.68        0.61 /    10,044
                   +113.3 /       / +32.5        +32.5                     0.49
                   +155.8
eq_train, 1        +38.8 /        +9.3 / +15.5   +172.3 /     +5.69        0.41 /    25,445
                   +127.0 /       / +17.9        +17.9                     0.43
                   +172.3
eq_train, 2        +39.2 /        +9.3 / +15.1   +171.8 /     +5.69        0.41 /    25,642
                   +127.8 /       / +17.8        +17.8                     0.43
                   +171.8
bojnice_eq, 1      +2.9 /         +6.2 / +16.9   +162.2 /     +5.41        1.34 /    14,589
and 2              +106.9 /       / +30.6        +30.6                     1.46      own
                   +162.2
=================  =============  =============  ===========  ===========  ========  =======

TNS is 0 and DRC and router violations are 0 in every run. The ECO's frozen figures at
eq_train: 197 cells added, 0 moved, 0 removed, 0 resized, 1,116 nets rerouted; at the lane and
the top, 0 changes of every kind.

Revision 2's partition budgets were measured afterwards in the same build, with eq_train's
revision 2 views and the top's unchanged layout (run ``budgets_eco_1``, the command that
commit ``76365d0`` then made a step of ``make signoff``)::

    PASS budgets: final, every boundary path within its partition's budget: u_lane0 in 504.7
    out 425.3, u_lane1 in 505.1 out 487.0, u_lane2 in 457.2 out 558.6, u_lane3 in 458.1 out
    512.2, u_train in 288.3 out 475.5 ps

Run release_5
-------------

Commit ``e61904a``, which adds to ``8734ee8`` only records, documents, the reason text of the
pending row and revision 2's budgets as a step of ``make signoff``. The same command on a new
clone into an empty folder, empty ``HOME``, from 23:14 to 00:16: 1 hour 1 minute 40 seconds of
wall time, at most 7.7 GB resident, with CI (``ci_14``, 19.8 minutes, 16 of 16 steps passed)
beside it for its first 20 minutes. It ended as release_4::

    SIGNOFF PASS bojnice_eq_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS budgets: final, every boundary path within its partition's budget: u_lane0 in 504.7
    out 425.3, u_lane1 in 505.1 out 487.0, u_lane2 in 457.2 out 558.6, u_lane3 in 458.1 out
    512.2, u_train in 288.3 out 475.5 ps
    signoff: open, listed in signoff/pending: check-channels
    OPEN signoff: every level signed off, and the checks above are open

Every step gave the verdict and figures of release_4, and the new step (revision 2's budgets)
passed as in ``budgets_eco_1``. The hand-off left the generated pin order and scan tables of
the integration notes unchanged. The one figure that differed is the top's share of control
mutants caught in revision 1, 95% against 90% in release_4 (at least 70% is asked; 96.7% of
all mutants in both), so mutant runs are not repeatable exactly between runs.

Release 1.1
-----------

Run signoff_spares_1
~~~~~~~~~~~~~~~~~~~~

Commit ``3da01f3``, the first with the spare cells at every level and revision 2 on spares,
``make signoff`` on the working build (58 minutes). Every level's sign-off and every project check
passed but sign-off's record check of the top and of eq_train's revision 2: the spare cells had
moved the top's wire length 2.75% below the record (291,936 against 300,199 um), and revision 2's
ECO cells from 197 to 0. The top's revision 2 failed its levels check on that. Runs with
``--only`` and ``--record`` on the same layouts renewed the three records (``b5269fa``).

Run release_6
~~~~~~~~~~~~~

Commit ``b5269fa``, ``make signoff`` on a new clone into an empty folder, with an empty ``HOME``,
``PNR_THREADS=8``, ``SYNTH_THREADS=8`` and ``SIGNOFF_JOBS=8``, from 04:42 to 05:43: 1 hour
1 minute 13 seconds of wall time. It ended::

    SIGNOFF PASS eq_train_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bojnice_eq_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS check-spares: 16 clusters of 35 spares as planned, 256 used, core within 105.45 um of a cluster
    wire-changes: NETS: 1572 of 26326 nets differ
    PASS handoff: rev1 rev2 in build/handoff
    PASS signoff: every level signed off and every check passed

==============================  ==================================================================
Step                            Result
==============================  ==================================================================
eq_lane, eq_train, bojnice_eq   SIGNOFF PASS (release), revision 1
eq_lane, eq_train, bojnice_eq   SIGNOFF PASS (release), revision 2; eq_train frozen 5 of 5 items
                                with base layers, 0 cells added, moved, removed or resized
lec, eco-lec                    PASS, the top's final netlist and the ECO netlist proved equal
budgets                         PASS, worst 494.1 ps (u_lane2 in); revision 2 u_train in 285.6,
                                out 457.5 ps
port-skew                       PASS, lane 5.8, eq_train 9.4 (revision 2 9.2), top 8.3 ps
flat-timing                     PASS, func setup +21.5 / hold +8.3 ps (revision 2 +21.2 / +8.0)
check-channels                  PASS, worst edge 83.3% (M3)
check-top-floorplan             PASS, utilization within a point of the plan
check-sram-power                PASS, lowest SRAM 3.221 mW
check-vt                        PASS, SLVT 8.7%, 10.5% and 5.3% (revision 2 10.5%)
check-spares and its test       PASS on every level and revision 2 (256 spares used), and the
                                test (check-spares-test) saw all 14 altered layouts fail
xcheck, scan-sim                PASS, 26 chains of the top in both revisions
eco-wire-changes                1,572 nets differ, on M1 to M6 and V1 to V5, no supply net
handoff                         PASS, both revisions with resolved constraints and spare lists
==============================  ==================================================================

Every figure equalled that of signoff_spares_1 but one: the top's share of control mutants caught
in revision 1 was 90%, against 95% in signoff_spares_1 (96.7% of all mutants in both). Mutant runs
do not repeat exactly between runs, as release_4 and release_5 showed. The sign-off reports
named above stand in ``build/signoff/`` of the run. Its lines for the eq_train revision 2::

    PASS  slack        36 of 36 items passed, 86 s
    PASS  frozen       5 of 5 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

CI ran on a clean clone of ``3da01f3`` with an empty ``HOME`` (``ci_16``): 16 of 16 steps passed in
17.8 minutes.

Release 1.2
-----------

Run release_7
~~~~~~~~~~~~~

Commit ``ec87ca1``, ``make signoff`` of the nominal grade on a new clone into an empty folder,
with an empty ``HOME``, ``PNR_THREADS=8``, ``SYNTH_THREADS=8`` and ``SIGNOFF_JOBS=4``, beside
the faster grade's record runs: 1 hour 40 minutes of wall time. Every level of both revisions
gave SIGNOFF PASS in its release run, and every project check passed with the figures of
release_6, the new ones too (``check-pins``, ``check-pins-test``, ``hold-buffers``,
``handoff-agreement``). The layouts equal release 1.1's: a rebuild of the lane and of eq_train
from this commit's flow gave final DEFs byte for byte equal to release_6's. One step failed::

    FAIL signoff: worst-paths

``worst-paths`` ran before the revision 2 sign-off runs whose reports it reads. Commit
``5ff02cf`` moves revision 2's part after them, and the step then ran on release_7's reports
with the fixed Makefile. The checkout stayed clean. The hand-off agreement, in its first
release run, read registers within 0.79 ps and ports at most 68.4 ps worse (the top's outputs at
SS) and never better.

==============================  ==================================================================
Step                            Result
==============================  ==================================================================
eq_lane, eq_train, bojnice_eq   SIGNOFF PASS (release), both revisions
budgets                         PASS, worst 494.1 ps (u_lane2 in); revision 2 u_train in 285.6,
                                out 457.5 ps
port-skew                       PASS, lane 5.8, eq_train 9.4 (revision 2 9.2), top 8.3 ps
hold-buffers                    lane 1,576 (20 within 50 ps of a setup miss), eq_train 2,494 (2),
                                top 839 (127, on 36 endpoints)
flat-timing                     PASS, func setup +21.5 / hold +8.3 ps (revision 2 +21.2 / +8.0)
check-channels, check-pins      PASS, worst edge 83.3% (M3); every pin as listed
check-vt, check-spares          PASS, SLVT 8.7%, 10.5%, 5.3%; 256 spares used in revision 2
handoff, handoff-agreement      PASS, both revisions, every level at slow and fast
worst-paths                     FAIL in the run (see above), then the excerpts below
==============================  ==================================================================

The worst setup and hold path of each run, written by ``make worst-paths`` from release_7's
reports. For an input port the launch clock is that of sign-off's reference register::

    eq_lane func SS, worst max path: slack +33.9 ps
      from upd_we[4] (input port clocked by clk)
      to   u_update_gate.u_cell
      launch clock at g_position[0].u_position.pair[184]$_DFF_P_/CLK: 221.0 ps
      data arrival 944.5 ps
      capture clock at u_update_gate.u_cell/CLK: 1043.2 ps
      data required 978.5 ps
    eq_lane func FF, worst min path: slack +10.4 ps
      from win_codes[42] (input port clocked by clk)
      to   window_codes[42]$_DFF_P_
      launch clock at g_position[0].u_position.pair[20]$_DFF_P_/CLK: 117.4 ps
      data arrival 163.1 ps
      capture clock at window_codes[42]$_DFF_P_/CLK: 138.0 ps
      data required 152.7 ps
    eq_train func SS, worst max path: slack +36.0 ps
      from cfg_req (input port clocked by clk)
      to   u_regs.request$_SDFF_PP0_
      launch clock at s1_data[42]$_DFF_P_/CLK: 310.5 ps
      data arrival 1123.1 ps
      capture clock at u_regs.request$_SDFF_PP0_/CLK: 1210.6 ps
      data required 1159.2 ps
    eq_train func FF, worst min path: slack +8.3 ps
      from update_data[2030]$_DFF_P_
      to   update_data[2033]$_DFF_P_
      launch clock at update_data[2030]$_DFF_P_/CLK: 158.7 ps
      data arrival 188.6 ps
      capture clock at update_data[2033]$_DFF_P_/CLK: 187.1 ps
      data required 180.3 ps
    bojnice_eq func SS, worst max path: slack +12.7 ps
      from ovl_in[22] (input port clocked by clk)
      to   u_align.overlap_codes[22]$_DFF_P_
      launch clock at u_stats.error[54]$_DFF_P_/CLK: 494.9 ps
      data arrival 1314.7 ps
      capture clock at u_align.overlap_codes[22]$_DFF_P_/CLK: 1373.3 ps
      data required 1327.4 ps
    bojnice_eq func FF, worst min path: slack +8.8 ps
      from u_stats.square[20][0]$_DFF_P_
      to   u_soft_out.soft_data[190]$_DFF_P_
      launch clock at u_stats.square[20][0]$_DFF_P_/CLK: 259.9 ps
      data arrival 292.8 ps
      capture clock at u_soft_out.soft_data[190]$_DFF_P_/CLK: 296.3 ps
      data required 284.0 ps

    eq_train_eco func SS, worst max path: slack +36.4 ps
      from cfg_req (input port clocked by clk)
      to   u_regs.request$_SDFF_PP0_
      launch clock at s2_old[195]$_DFF_P_/CLK: 311.2 ps
      data arrival 1123.9 ps
      capture clock at u_regs.request$_SDFF_PP0_/CLK: 1211.8 ps
      data required 1160.3 ps
    eq_train_eco func FF, worst min path: slack +8.1 ps
      from update_data[2030]$_DFF_P_
      to   update_data[2033]$_DFF_P_
      launch clock at update_data[2030]$_DFF_P_/CLK: 158.8 ps
      data arrival 188.8 ps
      capture clock at update_data[2033]$_DFF_P_/CLK: 187.5 ps
      data required 180.7 ps
    bojnice_eq_eco func SS, worst max path: slack +12.7 ps
      from ovl_in[22] (input port clocked by clk)
      to   u_align.overlap_codes[22]$_DFF_P_
      launch clock at u_stats.error[54]$_DFF_P_/CLK: 494.9 ps
      data arrival 1314.7 ps
      capture clock at u_align.overlap_codes[22]$_DFF_P_/CLK: 1373.3 ps
      data required 1327.4 ps
    bojnice_eq_eco func FF, worst min path: slack +8.8 ps
      from u_stats.square[20][0]$_DFF_P_
      to   u_soft_out.soft_data[190]$_DFF_P_
      launch clock at u_stats.square[20][0]$_DFF_P_/CLK: 259.9 ps
      data arrival 292.8 ps
      capture clock at u_soft_out.soft_data[190]$_DFF_P_/CLK: 296.3 ps
      data required 284.0 ps

Run release_7_fast
~~~~~~~~~~~~~~~~~~

Commit ``0afe55a``, ``make signoff GRADE=fast`` on a new clone into an empty folder, with an
empty ``HOME``, ``PNR_THREADS=8``, ``SYNTH_THREADS=8`` and ``SIGNOFF_JOBS=6``, beside ``ci_21``:
1 hour 1 minute of wall time. Every level of both revisions of the faster grade gave SIGNOFF PASS
in its release run, with the figures of the record runs (README, table Faster grade)::

    SIGNOFF PASS eq_lane_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eq_train_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bojnice_eq_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS eq_lane_fast_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS eq_train_fast_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bojnice_eq_fast_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every project check passed (budgets, port skew, hold buffers, flat timing, pins, top floorplan,
SRAM power, SLVT share, spares and their test, xcheck, scan shift of 26 chains, the top's proof
and eco-lec) but three, and the run ended ``FAIL signoff: handoff, handoff-agreement``:

- ``check-channels`` failed as listed (``fast:check-channels``, one M2 edge at 100%).
- ``handoff`` failed on the top: the clock arrival that the hand-off measures for ``aclk``
  came to a mean of 385.199 ps against sign-off's 386.194 ps, 1.0 ps apart where 0.25 ps is
  allowed (``build/fast/handoff/work/rev1/arrival/bojnice_eq_slow.log``). The faster grade's
  hand-off views are therefore not delivered by this release. The cause was not found before
  the release; the top's aclk tree of the faster grade has not been read yet.
- ``handoff-agreement`` then had no hand-off constraints of the top to read and failed, with a
  Python traceback for each missing file, which is an unparsed failure of the check itself.

The checkout stayed clean.


Release 1.2.1
-------------

Release 1.2.1 delivers the faster grade's hand-off views, which release 1.2 did not. Two causes
stopped them in ``release_7_fast``:

- The hand-off's clock arrival check set its measured mean arrival of each clock against
  sign-off's reference register, not sign-off's mean over the registers. For the faster top's
  ``aclk`` the hand-off measured a mean of 385.199 ps, sign-off's mean is 385.250 ps and its
  reference register (``u_axi.req_wdata[7]``, the one nearest the mean) stands at 386.194 ps.
  Every input was the same on both sides (constraints, views, SPEF, corner and clocks). Commit
  ``7c6a614`` compares means with means, and the agreement check now ends with one FAIL line
  for every missing, unreadable or truncated input, which the CI step ``agreement-test`` sees.
- The agreement then timed the project's constraints in the place-and-route tool, which reads
  sign-off's helper with the kit's SRAM clock pins counted among a clock's registers, so its
  reference register moved and registers read up to 1.46 ps apart. Commit ``5d7e036`` times
  both sides in OpenROAD on sign-off's layout database (``tools/README.rst``).

Runs release_8 and release_8_fast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``5d7e036``, ``make signoff`` and ``make signoff GRADE=fast``, each on a new clone into an
empty folder with an empty ``HOME``, side by side with ``PNR_THREADS=8`` and ``SYNTH_THREADS=8``
(the defaults) and the default sign-off jobs: ``release_8`` from 19:56:23 to 22:20:02
(2 hours 24 minutes), ``release_8_fast`` from 19:56:03 to 22:20:04 (2 hours 24 minutes), beside
trial layouts of release 1.3 for the first 50 minutes. Every level of both revisions of both
grades gave SIGNOFF PASS, with the figures of ``release_7`` and ``release_7_fast`` (budgets,
port skew, hold buffers, flat timing, SLVT share, spares, pins, xcheck and scan shift equal).
``release_8`` ended ``PASS signoff: every level signed off and every check passed``.
``release_8_fast`` ended ``OPEN signoff: every level signed off, and the checks above are open``,
with ``check-channels`` open as listed in ``tb/pending`` (one M2 edge at 100%, x = 61.56 um,
y = 40.47 um), and ``PASS handoff: rev1 rev2 in build/fast/handoff``. The hand-off measured the
faster top's ``aclk`` at a mean of 385.199 ps against sign-off's 385.250 ps, and ``clk`` at
382.929 against 382.988 ps. Both checkouts stayed clean.

``make handoff-agreement`` timed every level and revision at both corners under the project's
and the hand-off constraints (``PASS handoff-agreement: rev1 rev2, every level at slow fast``
in both runs). Registers agree within the figure given; no port end read better under the
hand-off constraints (at most 0.000 ps), and the worse figure is the most that a port end lost:

==================  ========  ====================  ====================  ====================  ====================
Level, revision     Corner    Nominal: registers    Nominal: ports        Faster: registers     Faster: ports
                              agree to (ps)         worse by (ps)         agree to (ps)         worse by (ps)
==================  ========  ====================  ====================  ====================  ====================
eq_lane, rev1       slow      0.002                 33.8                  0.008                 29.3
eq_lane, rev1       fast      0.011                 20.2                  0.022                 19.6
eq_train, rev1      slow      0.002                 46.4                  0.020                 39.4
eq_train, rev1      fast      0.015                 26.3                  0.029                 25.1
bojnice_eq, rev1    slow      0.010                 68.3                  0.008                 56.3
bojnice_eq, rev1    fast      0.011                 39.9                  0.010                 34.4
eq_lane, rev2       slow      0.002                 33.8                  0.008                 29.3
eq_lane, rev2       fast      0.011                 20.2                  0.022                 19.6
eq_train, rev2      slow      0.032                 45.8                  0.012                 40.4
eq_train, rev2      fast      0.001                 26.4                  0.004                 25.9
bojnice_eq, rev2    slow      0.010                 68.3                  0.008                 56.3
bojnice_eq, rev2    fast      0.011                 39.9                  0.010                 34.4
==================  ========  ====================  ====================  ====================  ====================

A port end reads worse under the hand-off constraints because they give an output a number where
sign-off credits the clock path that it shares with its reference register (see the flow guide,
section Hand-off constraints).

Release 1.3
-----------

Runs release_11 and release_11_fast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``7eea27b``, ``make signoff`` and ``make signoff GRADE=fast``, each on a new clone into an
empty folder with an empty ``HOME``, side by side with ``PNR_THREADS=8`` and ``SYNTH_THREADS=8``:
``release_11_fast`` ran from 02:44:16 to 05:01:02 (2 hours 16 minutes) and ``release_11`` from
02:44:31 to 05:02:11 (2 hours 17 minutes); CI (``ci_25``) ran on the same commit beside them. Both
ended "PASS signoff: every level signed off and every check passed" with exit code 0, and both
checkouts stayed clean. Against ``6eca0ed`` the commit changes the ``crossings`` check (unread
inputs counted apart), the faster grade's revision 2 reset source and the ECO's stop on a setup
miss (flow guide, section Revision 2 ECO of eq_train), and the faster revision 2 record
(``record_13_fast_eco``, ``record_14_fast_eco``). Revision 1 at both grades and revision 2 at the
nominal grade gave the same figures as ``release_10`` and ``release_10_fast``.

==============================  ===========================================================
Step (nominal / faster)         Result
==============================  ===========================================================
eq_lane, eq_train, bojnice_eq   SIGNOFF PASS / SIGNOFF PASS (revision 1)
eq_lane_eco, eq_train_eco,      SIGNOFF PASS / SIGNOFF PASS (revision 2); eq_train 256 of
bojnice_eq_eco                  560 spares, 0 ECO cells, frozen items 0 changes, nets
                                rerouted 1,478 / 1,496
eco-lec, the top's proof        EQUIVALENT / EQUIVALENT
budgets, revision 1             PASS: worst 549.0 ps (u_lane1 out), u_train in 315.2 out
                                450.1 / worst 545.2 ps (u_lane2 out), u_train in 210.7
                                out 525.1 ps
budgets, revision 2             PASS: u_train in 314.6 out 450.6 / in 208.7 out 527.1 ps
crossings, both revisions       PASS in func and shift at slow and fast / the same; 2 unread
                                inputs (u_train/cfg_addr[1:0]) counted apart
port-skew                       PASS: lane 6.2, eq_train 10.1 (revision 2 9.9), top 18.9 ps
                                / 4.3, 4.4 (4.5), 21.7 ps
hold-buffers                    lane 574, eq_train 547, top 796 / 1,124, 144, 746; the same
                                in revision 2
flat-timing, revision 1         PASS: setup +28.1, hold +3.2 ps / +22.0, +3.3 ps
flat-timing, revision 2         PASS: setup +27.8, hold +3.3 ps / +21.8, +3.6 ps
check-channels                  PASS: worst 85.7% (M2) / 81.8% (M3)
check-pins, check-pins-test     PASS / PASS
check-top-floorplan             PASS / PASS
check-sram-power                PASS: lowest 3.221 mW / 3.379 mW
check-vt                        PASS: 11.1%, 8.1%, 6.5% / 7.7%, 8.1%, 16.5%
check-spares and its test       PASS / PASS (revision 2: 256 used)
wire-changes, pin-order         PASS / PASS
xcheck, scan-sim                PASS (26 chains, both revisions) / PASS
scan-table                      PASS: 14 chains in 2 revisions / the same
handoff                         PASS: rev1 rev2 in build/handoff / build/fast/handoff
handoff-agreement               PASS: rev1 rev2, every level at slow and fast / the same
==============================  ===========================================================

Hand-off agreement (``sdc-agreement`` lines): registers agree within 0.031 ps at every level,
revision, corner and grade; no port end reads better under the hand-off constraints, and port ends
read at most 65.8 ps worse (the nominal top at SS; 58.0 ps in the faster grade).

Runs release_10 and release_10_fast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``6eca0ed``, ``make signoff`` and ``make signoff GRADE=fast``, each on a new clone into an
empty folder with an empty ``HOME``, side by side with ``PNR_THREADS=8`` and ``SYNTH_THREADS=8``:
both started at 23:21 and were in the tops' revision 2 sign-off at 01:10, when this record was written (1 hour 49 minutes in). ``release_10_fast`` was stopped then, after its top's revision 2 slack check had failed, so that CI on the last commit had the cores; ``release_10`` went on. Each level's layout equals that of the trial builds ``trial_13`` and
``trial_13_fast`` (the lanes' final DEFs compared byte for byte), on which the sign-off record of
``6eca0ed`` was taken (``record_13``).

An earlier pair, ``release_9`` and ``release_9_fast`` on ``974d544``, was stopped after its lanes:
each lane gave SIGNOFF FAIL on the record check alone (cell area 1,220.2 um2 against the 1,310
recorded for release 1.2), since the record of the new layouts had not been taken. Commit
``6eca0ed`` renews it (``signoff run --only placement,routing,slack,power --record`` on every level
and revision). The faster grade's revision 2 levels were left out of that renewal by mistake, so
their record stays release 1.2's in ``6eca0ed``; their record runs came after the release runs
had started, and a later commit holds their figures.

==============================  ===========================================================
Step (nominal / faster)         Result
==============================  ===========================================================
eq_lane, eq_train, bojnice_eq   SIGNOFF PASS / SIGNOFF PASS (revision 1)
eq_lane_eco                     SIGNOFF PASS / FAIL on record alone (cell area 1,236.7
                                against 1,309.7 recorded)
eq_train_eco                    SIGNOFF PASS / FAIL on record alone (3,532.4 against 3,659);
                                256 of 560 spares, 0 ECO cells, frozen items 0 changes
eco-lec                         EQUIVALENT / EQUIVALENT
bojnice_eq_eco                  SIGNOFF PASS (01:35) / slack FAIL: min_period at u_train/clk
                                -0.57 ps (printed before the run ended)
budgets                         PASS: worst 549.0 ps (u_lane1 out) / worst 545.2 ps
                                (u_lane2 out)
crossings                       FAIL / FAIL: 2 pins with a minimum delay have no timed
                                path (u_train/cfg_addr[1:0]); fixed in ecf9670
port-skew                       PASS: lane 6.2, eq_train 10.1, top 18.9 ps / 4.3, 4.4,
                                21.7 ps
hold-buffers                    lane 574, eq_train 547, top 796 / 1,124, 144, 746
flat-timing                     PASS: setup +28.1, hold +3.2 ps / +22.0, +3.3 ps
check-channels                  PASS: worst 85.7% (M2) / 81.8% (M3)
check-pins, check-pins-test     PASS / PASS
check-top-floorplan             PASS / PASS
check-sram-power                PASS: lowest 3.221 mW / 3.379 mW
check-vt                        PASS: 11.1%, 8.1%, 6.5% / 7.7%, 8.1%, 16.5%
check-spares and its test       PASS / PASS
xcheck, scan-sim                PASS (26 chains) / PASS (26 chains)
the top's proof                 EQUIVALENT / EQUIVALENT
handoff, handoff-agreement      PASS handoff and revision 1 agreement lines (nominal;
                                the run was stopped after them when the session ended) /
                                not reached (stopped at 01:10)
==============================  ===========================================================

The lanes' final DEFs of both runs equal the trial builds' byte for byte, and every figure that
``record_13`` took came out the same. Port skew, hold buffers and flat timing above are the
project's own checks on each run's sign-off outputs.


Release 1.4
-----------

Runs release_24, release_24_fast and release_24_short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``de1ff5a``: ``make signoff``, ``make signoff GRADE=fast`` and ``make signoff
OUTLINE=short``, with the system's paths, an empty ``HOME`` and ``PNR_THREADS=8``, side by side
from 22:28 (the derivative from 22:37). Each ran in the clone of an earlier run of this release
(``release_20``, ``release_21_fast``, ``release_20_short``), checked out at ``de1ff5a``, and
took over the layouts that the clone held where their inputs had the same content: the
partitions from ``release_20`` to ``release_23``, the nominal and derivative tops from the trial
builds of ``top_trial_22`` with ``6a22123``'s files, the faster top from ``release_23_fast``. In
the faster clone, a stopped run had left eq_train's ECO stage without its parasitics; that stage
and the views after it were run again in the clone before ``release_24_fast``.

==============================  ==========================  ==========================  ==========================
Step                            release_24                  release_24_fast             release_24_short
==============================  ==========================  ==========================  ==========================
time                            22:28:22 to 23:41:27        22:28:22 to 23:41:35        22:37:47 to 23:19:24
eq_lane, eq_train               SIGNOFF PASS, figures as    SIGNOFF PASS, figures as    SIGNOFF PASS
                                release 1.3's records       release 1.3's records
top                             SIGNOFF PASS, 29 checks:    SIGNOFF PASS: setup +13.7,  SIGNOFF PASS: setup +6.1,
                                setup +16.7, hold +4.0 ps   hold +8.7 ps                hold +9.8 ps
top's proof                     EQUIVALENT                  EQUIVALENT                  EQUIVALENT
budgets                         PASS, worst 584.5 ps        PASS, worst 530.8 ps        FAIL, open: u_train
                                (u_lane1 out)               (u_lane2 in)                cfg_ack 714.1 ps
crossings                       PASS, both modes, SS, FF    PASS, both modes, SS, FF    FAIL at FF, open (update
                                                                                        word 9.8 to 22.9 ps
                                                                                        against 30.0)
crossings-test                  PASS                        PASS                        FAIL, open (no clean case)
port-skew (lane/train/top)      6.2 / 10.1 / 22.0 ps        4.3 / 4.4 / 28.1 ps         5.6 / 14.4 / 32.3 ps
hold-buffers (lane/train/top)   574 / 547 / 886             1,124 / 144 / 800           636 / 182 / 1,331
flat-timing func setup / hold   +29.8 / +0.1 ps             +22.0 / +5.8 ps             +11.7 / -2.8 ps: FAIL,
                                                                                        open
reset-valids (SS max, FF min)   +30.7 / +11.9 ps            +27.7 / +8.6 ps             +32.5 / +12.6 ps
reset-valids-test               PASS                        PASS                        PASS
check-channels                  PASS, worst 85.7%           PASS, worst 81.8%           FAIL, open: 20 edges at
                                                                                        90% or more
check-pins and its test         PASS                        PASS                        PASS
check-top-floorplan             PASS                        PASS                        PASS
check-sram-power                PASS, lowest 3.221 mW       PASS, lowest 3.379 mW       PASS, lowest 3.221 mW
check-vt (lane/train/top)       11.1 / 8.1 / 4.7%           7.7 / 8.1 / 19.1%           7.9 / 8.0 / 7.4%
check-spares and its test       PASS                        PASS                        PASS
xcheck, scan-sim                PASS, PASS                  PASS, PASS                  PASS, PASS
revision 2 levels               SIGNOFF PASS (lane, train,  SIGNOFF PASS (lane, train,  one revision
                                top); eco-lec EQUIVALENT    top); eco-lec EQUIVALENT
revision 2 budgets, crossings,  PASS; flat +29.8 / +0.3 ps  PASS; flat +21.8 / +5.8 ps
flat timing
handoff, handoff-agreement      PASS, PASS (rev1 and rev2)  PASS, PASS (rev1 and rev2)  PASS, PASS (rev1)
end                             PASS signoff, exit 0        PASS signoff, exit 0        OPEN signoff, exit 0
==============================  ==========================  ==========================  ==========================

How the release got here, with the runs in ``runs/runs.csv``:

- ``release_20`` and ``release_20_fast`` (clean clones of ``591b8f8``, where the synchronizer's
  second stage masked the valids): the partitions signed off with release 1.3's figures; the
  faster top's global routes missed setup by 37.5 ps on the clk reset into the statistics, the
  repair there inserted 14,498 buffers and 6,484 hold cells, and global routing failed with 8,138
  tracks of overflow. On the nominal top, ``make reset-valids`` found the mask's path through the
  stage's clear 201.9 ps past the port budgets at SS (run ``reset_valids_20``), and sign-off's
  crossings check passed on that layout with ``aresetn`` wired to the mask gate by hand (run
  ``crossings_raw_20``); ``0b6abbf`` masks with ``aresetn`` itself.
- ``release_22`` (``9a3933e``): three nets over the slew limit on the nominal top's global routes
  started repair_design, which buffered 18,456 nets, and routing failed; the placer had also
  moved 146 of the top's 589 pins off the list. The derivative's top failed the same way on a
  setup miss of 116.2 ps in the statistics. ``6a22123`` gives the top its pin list at every
  outline and a midpoint buffer on each net over a limit in place of repair_design.
- ``release_22_fast``: the faster top signed off but for its record (cell area 2150.6 against
  2060.6 um2); the tops' figures were recorded on the layouts of ``6a22123`` (``de1ff5a``).
- ``release_23``: every top sign-off was killed when three top sign-offs and three record runs
  side by side ran out of memory.

Run release_16_short
~~~~~~~~~~~~~~~~~~~~

Commit ``0edcf63``, ``make signoff OUTLINE=short`` on a new clone into an empty folder with an
empty ``HOME`` and ``PNR_THREADS=8``, from 12:13:32 to about 13:15, exit code 2 ("FAIL signoff:
budgets, crossings-test, flat-timing, check-sram-power, handoff"; check-channels open as listed). Three earlier starts stopped:
``release_13_short`` on ``51ea1c9`` failed eq_lane_short's design check because a clean clone
had no patched bench copy (fixed in ``ace3e64``), ``release_14_short`` was stopped after a minute
to make the reset X check read revision 2's RTL (``0edcf63``), and ``release_15_short`` stopped
when the disk filled.

==============================  ===========================================================
Step                            Result
==============================  ===========================================================
eq_lane_short                   SIGNOFF PASS, 28 checks
eq_train_short                  SIGNOFF PASS, 28 checks
bojnice_eq_short                SIGNOFF PASS, 29 checks (record, levels and goals among
                                them; die 368.064 x 198.720 um)
the top's proof                 EQUIVALENT
budgets                         PASS: worst 599.6 ps (u_lane2 in), u_train in 316.0 out
                                547.5 ps
crossings                       FAIL at fast in func: update word into the lanes 23.3 to
                                27.2 ps against 30.0 ps (6 classes); func at slow PASS
crossings-test                  FAIL: the unedited inputs do not pass
port-skew                       PASS: lane 5.6, eq_train 14.4, top 24.0 ps
hold-buffers                    lane 636, eq_train 182, top 2,575
flat-timing                     FAIL: func hold at fast -2.1 ps (TNS -8.3 ps)
check-channels                  FAIL, open in tb/pending: 20 edges at 90% or more
check-pins and its test         PASS, ovl_in and ovl_out at one height
check-top-floorplan             PASS
check-sram-power                FAIL on the folder name ``eq_lane_short``; fixed in
                                ``8214779``, which passes on this run's reports (lowest
                                3.221 mW)
check-vt                        PASS: 7.9%, 8.0%, 6.5%
check-spares and its test       PASS: lane 12 clusters within 34.55 um, eq_train 16, top 12
xcheck, scan-sim                PASS, PASS (26 chains, 9,935 bits)
handoff                         views written; the table compare FAILED on a quoting error
                                (``doc/.rst``), fixed in ``ca475ff``; ``make handoff
                                OUTLINE=short`` of ``ca475ff`` on this run's build then
                                passed, both tables equal to the integration notes'
handoff-agreement               PASS: revision 1, every level at slow and fast
==============================  ===========================================================

Runs release_12 and release_12_fast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``2ae9ff2``, ``make signoff`` and ``make signoff GRADE=fast`` on new clones with an empty
``HOME``, side by side with the derivative's work: ``release_12_fast`` from 08:58:15 to 11:53:15
and ``release_12`` from 08:58:30 to 11:55:04. Both ended "PASS signoff: every level signed off
and every check passed" with exit code 0. Every check line equals ``release_11``'s and
``release_11_fast``'s but for the new ``PASS crossings-test`` and the names of temporary files, and
the final DEF of every level and revision equals release 1.3's.

The runs on the release commits themselves, ``release_13`` and ``release_13_fast`` on
``51ea1c9``, signed off their lanes and then stopped when the disk filled at about 11:55, and were
not repeated. Between ``2ae9ff2`` and ``0edcf63`` the released grades' builds read these changed
files: the top's pin, routing and ECO scripts (each change acts only where a level's settings
ask for it, which only the derivative's do), the ECO's list of locked cells (kept by name in
place of by object), and ``make check-pins``, which now also holds ``ovl_in`` and ``ovl_out`` at one
height. A worktree of ``0edcf63`` with an empty build folder rebuilt every level of both grades
level by level at the default 8 threads (run ``verify_0edcf63``), and every final DEF equals
``release_12``'s and release 1.3's; ``make check-pins`` passes on them.

Not run
-------

The SRAM checker's extra bench does not count in a release run (see the run record of the
bench with scan_en raised). Revision 2's budgets were not a step of release_4's ``make signoff``;
they were of release_5's.
