eq_train sign-off
=================

Run ``eq_train_signoff_3``: ``signoff run signoff/eq_train.toml --record -j 8``
on the final layout of ``eq_train_route_7``, 10 minutes. Every check passes::

    PASS  slack        36 of 36 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 130 s
    PASS  routing      5 of 5 items passed, 275 s
    PASS  ir           2 of 2 items passed, 463 s
    PASS  gatesim      22 of 22 items passed, 529 s
    PASS  drc          3 of 3 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 602 s
    SIGNOFF PASS eq_train: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===================================  =======================
Figure                               Value
===================================  =======================
Setup WNS, func, SS / TT / FF (ps)   +38.8 / +127.0 / +172.3
Hold WNS, FF / TT / SS (ps)          +9.3 / +15.5 / +17.9
Setup WNS, shift, SS (ns)            +5.69
TNS, setup and hold                  0
Clock pin slew (ps)                  34.5
Clock skew (ps)                      17.0
Port register skew (ps)              8.5
Static IR drop                       0.43% (3.0 mV), fed at its M6 pins
Router violations, DRC markers       0, 0
Utilization                          50.6%
Die                                  43.632 x 267.840 um
Placed cells (no taps or fill)       25,445
Cell area, macro area (um2)          3,634.7, 1,872.6
Power (mW)                           31.4
Lines and branches covered           100%, 100%
Mutants caught, all / control        90%, 95%
===================================  =======================

The partition is tested through the top's bench, as ``dut.u_train``.
The deck ran on 36 of the die's 135 windows, as sign-off draws them;
other draws (``--seed``) have not run.

Earlier runs
------------

``eq_train_signoff_1`` passed every layout, timing, deck and function
check, and failed on the unread ``cfg_addr[1:0]`` (listed under
``[[allow]]`` since, because the register window decodes word addresses),
on pending rows under which nothing failed any more, and on the missing
record. ``eq_train_signoff_2`` wrote the record and failed only because
the pending row for the record was still in place.
