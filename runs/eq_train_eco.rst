eq_train revision 2 ECO
=======================

Revision 2 adds the ERR_LIMIT register and the discard of samples whose
error is over the limit. ``make eco-layout`` ran ``flow/eco_err_limit.tcl``
on revision 1's routed database (``eq_train_route_7``), and
``signoff run signoff/eq_train_eco.toml -j 4 --record`` signed it off as
``eq_train_eco_1`` in 27 minutes::

    PASS  frozen       5 of 5 items passed, 136 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  rtl          6 of 6 items passed, 803 s
    PASS  gatesim      24 of 24 items passed, 1155 s
    PASS  drc          3 of 3 items passed, 1159 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS eq_train_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

What was inserted
-----------------

The six ERR_LIMIT flops (``u_regs.error_limit[5:0]``, ``SDFHx1_ASAP7_75t_L``)
stand beside the register window. They hang on the clock leaf nets
``clknet_leaf_30_clk`` and ``clknet_leaf_31_clk`` of the nearest window
registers and are stitched into scan chain 3 ahead of
``u_regs.table_read[15]``, which makes that chain 865 flops long. The other
191 cells are SLVT gates: 9 for the write decode of 0x12C, 12 for loading
the limit, 13 for the read-back and ``cfg_err``, 22 for the lane select,
129 for the four-way select and compare of the four error components, and
6 for the discard in front of ``accept_valid``. No hold cell and no sizing
was needed. ``make eco-lec`` proved the ECO netlist equal to the patched
RTL, and the same proof against revision 1's RTL ends NOT-EQUIVALENT.

The first trial used LVT gates and one select per lane for all forty bits.
Each select net drove 40 loads, which gave 164 slew violations and -49.0 ps
of setup at SS on ``accept_valid``. With a select for each component the
slew violations went and setup rose to -21.4 ps, with the lane decode
(``slot_count`` to the select) and the carry chain of the compare on the
path. SLVT gates and a NAND3 in place of an AND2 and an OAI21 at the end
then left the new path with more slack than revision 1's own accept path.

Results
-------

Slack on ``accept_valid/D`` is from the layouts' sign-off parasitics, timed
in laypnr with the functional constraints.

===================================  =======================  =======================
Figure                               Revision 1               Revision 2
===================================  =======================  =======================
accept_valid setup, SS / FF (ps)     +199.6 / +552.3          +175.9 / +512.3
accept_valid hold, SS / FF (ps)      +119.0 / +53.7           +88.7 / +37.1
Setup WNS, func, SS / TT / FF (ps)   +38.8 / +127.0 / +172.3  +39.2 / +127.8 / +171.8
Hold WNS, FF / TT / SS (ps)          +9.3 / +15.5 / +17.9     +9.3 / +15.1 / +17.8
Setup WNS, shift, SS (ns)            +5.69                    +5.69
Cells added, moved (frozen check)                             197, 0
Cells removed, resized                                        0, 0
Nets rerouted (frozen / ECO script)                           1,116 / 405
Router violations, DRC markers       0, 0                     0, 0
Static IR drop, VDD / VSS            0.43%                    0.41% / 0.43%
Placed cells                         25,445                   25,642
Utilization                          50.6%                    50.8%
Power (mW)                           31.4                     31.6
SLVT share                           4.2%                     4.9%
Mutants caught, all / control        90%, 95%                 93%, 95%
===================================  =======================  =======================

The script's own count of rerouted nets (405) holds the nets whose pins
changed. Sign-off counts 1,116 because the router also moved wires of
neighbouring nets. The worst accept path is still revision 1's in-flight
compare, which the discard gate lengthens by one AND2.

The project's own checks on revision 2 passed: port skew of eq_train
(8.7 ps of the mean, limit 47.4 ps), flat timing of the top with eq_train's
revision 2 netlist and parasitics (func +22.5 ps setup, +5.5 ps hold,
against +24.5 and +6.1 in revision 1), the SLVT share and the scan shift
test of the whole top with the new chain list (26 chains, 10,075 bits).

Not run here
------------

The lane's revision 2 passed its whole run (``lane_eco_1``, SIGNOFF PASS,
setup +25.6 ps at SS, hold +5.1 ps at FF, 0 cells added or moved), which
equals revision 1's figures since the layout is the same.
The whole sign-off of the top's revision 2 (``signoff/bojnice_eq_eco.toml``)
has not run. Its frozen (6 of 6 items, nothing changed against revision
1's routed DEF), levels (eq_lane and eq_train_eco) and macros checks passed
with ``--only``. The ``--release`` runs of the three revision 2
configurations have not run either.
