bojnice_eq sign-off
===================

Run ``top_signoff_2``: ``signoff run signoff/bojnice_eq.toml --record -j 8``
on the final layout of ``top_route_5``, with the partitions' routed views
and the supply fed at the bumps, 27 minutes, of which DRC took 12::

    PASS  slack        48 of 48 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  crossings    3 of 3 items passed, 296 s
    PASS  gatesim      22 of 22 items passed, 418 s
    PASS  clocks       16 of 16 items passed, 418 s
    PASS  routing      5 of 5 items passed, 477 s
    PASS  rtl          7 of 7 items passed, 623 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  lvs          7 of 7 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 900 s
    PASS  drc          3 of 3 items passed, 1617 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS bojnice_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==============================
Figure                                  Value
======================================  ==============================
Setup WNS, func, SS / TT / FF (ps)      +11.1 / +114.3 / +169.1
Hold WNS, FF / TT / SS (ps)             +7.2 / +13.6 / +22.2
Setup WNS, shift, SS (ns)               +5.46
TNS, setup and hold                     0
Clock pin slew (ps)                     28.5
Clock skew of own registers (ps)        22.6
Port register skew (ps)                 15.5
Static IR drop, VDD / VSS               1.34% / 1.46% (10.2 mV worst)
Router violations, DRC markers          0, 0
Die                                     251.856 x 295.920 um
Own cells (no taps or fill), area       16,214, 2,170.8 um2
Cells of every level                    48,904 logic cells
Power (mW)                              279.2, of which partitions 265.5
Lines and branches covered              100%, 100% (2 points excluded)
Mutants caught, all / control           93.3%, 90%
======================================  ==============================

The partitions count with the power of their own runs (58.5 mW a lane,
31.4 mW for eq_train). The logic check is not a full proof: 551 of
9,824 compare points, in the statistics accumulators, rest on 20,000
random cycles. The deck ran on 156 of the die's 780 windows; other draws
have not run. The partitions are traced to their pins by LVS and timed
by their Liberty views, so flat timing below stands for the paths across
them.

Four mutants survive, within the bars: 7 (a lane's reset term of its
update enable), 12 (the reset term of a training clock gate's enable), 92
and 97 (the second stage of a reset synchronizer's delay, as the
statistics and the AXI slave see it). The testbench guide lists what each
would need to be seen.

Project checks on this run
--------------------------

``make flat-timing`` reads the final netlists and sign-off's extracted
parasitics of all three levels (``TIMING_SOURCE=signoff``)::

    PASS flat-timing: bojnice_eq func, setup WNS +24.5 ps (slow), hold WNS +6.1 ps (fast), no failing endpoint at slow or fast
    PASS flat-timing: bojnice_eq shift, setup WNS +5454.5 ps (slow), hold WNS +6.1 ps (fast), no failing endpoint at slow or fast

``make port-skew`` at each level::

    PASS port-skew: eq_lane port registers within 5.3 ps of the mean arrival (slow clk at update_data[238]$_DFF_P_/CLK), limit 47.4 ps
    PASS port-skew: eq_train port registers within 8.4 ps of the mean arrival (fast clk at update_data[1958]$_DFF_P_/CLK), limit 47.4 ps
    PASS port-skew: bojnice_eq port registers within 27.7 ps of the mean arrival (slow clk at u_align.code_register[63]$_DFF_P_/CLK), limit 47.4 ps

The insertion delay at the top is 426.8 ps at SS and 266.1 ps at FF for
``clk`` (13,992 registers of all levels), and 457.9 ps and 278.9 ps for
``aclk``. ``make LEVEL=bojnice_eq scan-sim`` shifts all 26 chains through
the three final netlists::

    PASS scan-sim: 26 chains of bojnice_eq, 9925 bits shifted through in order and polarity

Bench after this run
--------------------

After ``top_signoff_2`` the bench gained the run ``reset_broadcast``,
which pulses ``rst_n`` at its minimum length while broadcast words are in
flight and compares the eight positions' soft values in every cycle. It
catches mutant 7, which the earlier runs left. ``signoff run --only
bench,mutants,coverage`` with it (runs ``top_mutants_2`` and
``lane_mutants_2``): the top catches 96.7% of all mutants and 90% of the
control ones, with 100% of lines and branches, and the lane 96.7% and
90%. The whole sign-off runs were not repeated on the new bench; the
layouts and RTL are unchanged by it.
