Bench with scan_en raised
=========================

Runs ``lane_mutants_3``, ``top_mutants_3`` and ``train_mutants_1``:
``signoff run signoff/NAME.toml --only bench,mutants,coverage -j 4`` on each
level, after ``reset_min`` gained a phase with ``scan_en`` raised and the SRAM
macro checker was added as an extra bench.

Cause
-----

Lane mutant 102 holds the write enable of the replica macro of position 0,
bank 4 at 1. It survived ``lane_mutants_2`` because no run raised
``scan_en``, and in mode func the macro's write clock pulses only when its
write enable is 1 anyway. Bojnice-EQ specification, section Clocks and modes,
states that a shift cannot write the tables, and the mutant breaks that rule.
A reset after the shift rewrites every table with the sweep, so the ports
cannot show it. The bench on a copy of the RTL with the mutant applied by hand
passed ``reset_min`` without the checker::

    run reset_min: 30130 cycles, up to 10 model copies open
    BENCH PASS

Fix
---

``reset_min`` raises ``scan_en`` in three bursts during traffic and training,
then applies both resets at their minimum length and reads every entry back.
A checker bound to every ``fakeregfile_64x64`` fails the run when ``ren_in``
or ``wen_in`` is 1 at a macro clock edge with ``scan_en`` at 1. Sign-off
rejects a bind in the main bench, so the checker runs as an extra bench
(``reset_min`` with ``+macro_check``). On the mutant copy::

    ERROR cycle 2973: bojnice_eq_tb.dut.u_lane0.g_position[0].u_position.g_bank[4].u_sram.u_macro.u_scan_check: ren_in 0, wen_in 1 with scan_en at 1
    BENCH FAIL: 10 errors

Sign-off's own draw gives the same verdict::

    102,control,caught,"bojnice_eq_tb.test=reset_min,seed=1,macro_check",rtl/eq_sram.sv:22: g_position[0].u_position.g_bank[4].u_sram.write_active stuck at 1

Results
-------

==================================  ==================  ==================
Figure                              Before              After
==================================  ==================  ==================
Lane mutants, all / control         96.7% / 90%         96.7% / 95%
Lane control, main bench alone      90%                 80%
Top mutants, all / control          96.7% / 90%         96.7% / 90%
eq_train mutants, all / control     90% / 95%           90% / 95%
Lines and branches, every level     100% / 100%         100% / 100%
``reset_min`` cycles                29,858              30,100
Bench, 12 runs on the RTL (s)       6.4                 4.0
==================================  ==================  ==================

The bench times are Verilator's, from ``signoff run --only
lock,design,bench`` on the top (``bench_top_before`` and ``bench_top``). They
follow the machine's load more than the bench, and the added phase costs
under 1% of the cycles of ``reset_min``. The extra bench adds one
``reset_min`` run to every mutant and to coverage.

The lane's mutants 92 and 109, which let bank 2 read or write during a shift,
were set aside in ``lane_mutants_2`` and are now drawn. Only the checker
catches them, so the lane's control score by the main bench alone, which is
the score at a release, falls from 90% to 80% against a bar of 70%.

Gate level and what was not run
-------------------------------

``signoff run signoff/eq_lane.toml --only gatesim -j 4`` (run
``lane_gatesim_1``), on the lane's synthesized and final netlists of the main
build, passes all 24 items with the new ``reset_min`` phase::

    PASS  gatesim      24 of 24 items passed, 152 s

On a netlist the shift moves the bench's ``scan_in`` (all 0) into the chains,
and the bench compares nothing until ``rst_n`` is released. The gate-level
runs of the training partition and of the top, and the whole sign-off of any
level, were not repeated.
