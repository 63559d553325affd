Complete logic proof of the top
===============================

Runs ``place_top_6`` and ``proof_top_1``: the top taken through synthesis and placement with
the partitions' placed abstracts, once as before and once with ``STATS_LOWERED=1``. Sign-off's
``rtl`` and ``equiv`` checks then ran on the placed DEF of ``proof_top_1`` from a scratch copy
of the top's configuration, with ``--only rtl,equiv -j 4``.

Cause
-----

In ``top_signoff_2`` the ``rtl`` check passed only on random runs::

    not a full proof: 551 of 9824 compare points rest on 20000 random cycles
    (u_stats.pol_sum[0][10], u_stats.pol_sum[0][11], u_stats.pol_sum[0][12] and 548 more)

All 551 points lie in three register groups of the error statistics: ``square`` (357 bits,
the upper 11 or 12 of each 19), ``lane_sum`` (152) and ``pol_sum`` (42 of 46). Every register of the RTL
is in the netlist under its own name (``u_stats.square[0][10]$_DFF_P_``), because the
synthesis script already keeps registers, so no register was merged, dropped or retimed. The
arithmetic between them was rebuilt. The synthesis estimate lists each square as a
``product 10 x 10 in digits of radix 4`` and each lane and polarization sum as a
``sum of 4 rows`` in its own compressor tree of full adder cells. The check's reference
builds the same operators as rows of AND gates and a different carry-save tree, so the two
sides share no inner nets above the lowest bits, and its bounded proof gives up there. No
synthesis setting changes the form of a product. A build with the option that leaves out hard
rewrites gave a byte-identical netlist, and the area goal, the lowest effort and free periods
at both ends of the trade-off all kept radix 4.

Fix
---

With ``STATS_LOWERED=1`` the top's RTL is elaborated by Yosys first (``flow/top_arith.tcl``),
and only the multi-operand sums and products of ``eq_stats`` are lowered there to partial
products and full adders. The final two-row adders stay words, so synthesis still picks their
carry network. Synthesis reads that file as its only source and keeps the lowered form. The
setting lives in the top's build settings, so neither partition is touched. It is off by
default because of the timing cost below.

Results
-------

===================================  ===============  ===============
Figure                               ``place_top_6``  ``proof_top_1``
===================================  ===============  ===============
Statistics arithmetic                synthesized      lowered first
Undecided compare points (``rtl``)   551              0
``rtl`` check time (s)               622              72
Synthesis cells (estimate)           9,022            14,347
Synthesis area (um2)                 1,361.4          2,023.7
Cells at placement                   14,350           24,946
Setup WNS, func, SS (ps)             +38.4            -2,077.9
Setup TNS, func, SS (ps)             0                -166,182.6
Hold WNS (ps)                        +3.5             +5.9
===================================  ===============  ===============

The undecided count and check time of the first column are from ``top_signoff_2``, whose
netlist is byte-identical to the one placed in ``place_top_6``. Cells at placement exclude tap
cells and the five partitions. The sign-off lines of ``proof_top_1``::

    PASS  equiv        6 of 6 items passed, 46 s
    PASS  rtl          6 of 6 items passed, 72 s
    registers 2177 of 2177 registers' next states proved equal to the RTL

``points.txt`` of both checks is empty. The worst path of ``proof_top_1`` runs from
``u_stats.error[16]`` to ``u_stats.square[1][18]``. It spends 1.35 ns in a chain of buffers
before its first full adder, because the lowered statistics (1,448 um2 of movable cells in
the main region against 785 um2) spread out along the top's 10 um channels.

With ``STATS_LOWERED`` unset or 0, ``make LEVEL=eq_lane synth`` and ``make LEVEL=eq_train synth``
give netlists that are byte-identical to those before the change (``cmp``, SHA-256
``2fe0c5e5`` and ``18c5bf02``), and the top's netlist is also unchanged.

Equivalence
-----------

Before run ``lec_top_1``, ``make LEVEL=bojnice_eq lec`` did not cover the top. The checker rejected the netlist
because the reference from the RTL held no ``eq_lane`` box. It was run by hand on the placed
netlist of ``proof_top_1``, with the reference written with ``eq_lane`` and ``eq_train`` as
boxes and both clocks listed. It ended equivalent.

Run ``lec_top_1`` (``make LEVEL=bojnice_eq lec LEC_NETLIST=build/flow/bojnice_eq/final.v``)
proved the final netlist of ``top_signoff_2`` equivalent to the RTL in 14 s, with the
statistics synthesized as usual and the partitions compared at their pins. Every one of the 334
outputs and 2,959 partition pins was proved for every input sequence, so this proof decides
what the 551 points of the ``rtl`` check leave to random runs, as far as the outputs show it.

With signoff 1.6d
-----------------

In run ``release_4`` (``make signoff`` at ``8734ee8``, signoff 1.6d), sign-off's ``rtl`` check of
the top, on a netlist synthesized from the same RTL with the same settings (the statistics
synthesized as usual, 9,017 cells as in ``release_3``), proved every point and left none to
random runs::

    pass 334 of 334 outputs proved equal to the RTL
    pass 2177 of 2177 registers' next states proved equal to the RTL
    pass 2959 of 2959 macro inputs proved equal to the RTL

The synthesis inputs did not change between ``release_3`` and ``release_4``, while the machine's
``signoff`` did, so the undecided points of the earlier runs most likely came from the check's
version; this was not traced further. ``STATS_LOWERED`` stays off.

Not done
--------

The lowered top was neither routed nor signed off, and its timing has not been repaired. The
floorplan would need room for the statistics in one channel before the setting can be on by
default. The runs used the placed partition abstracts, not the routed views of
``top_signoff_2``.
