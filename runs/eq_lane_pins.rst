eq_lane pins for the turned floorplan
=====================================

Runs ``eq_lane_pins_1`` to ``eq_lane_pins_3``, ``eq_lane_signoff_2`` and ``eq_lane_signoff_3``.
The training partition's new floorplan needs every lane's update and sample pins near the
middle of the die's height. The four lanes share one layout, so the top turns the south lanes
over (MX and R180), and the lane puts those 657 pins in one row on its east edge, from 2.172 to
65.148 um above its south edge, two M4 tracks apart. The samples come first, then the banks row
by row from the south, so that each bank's word enters the lane near its replicas. ``eq_train``
repeats the row in the same order, and the top's check finds every pin on its partner's height.
The sample registers joined the update registers in the east strip.

Repair cells outside their strip
--------------------------------

The first run kept the window pins on the north edge. Its ECO fixed 3.5 ps of hold at FF and
left setup at -86.1 ps at SS on an update input::

    44.7  855.1 ^ input794/Y (HB1xp67_ASAP7_75t_R)
    52.0  907.1 ^ hold4194/Y (HB2xp67_ASAP7_75t_R)
    93.6 1000.7 ^ hold4195/Y (HB1xp67_ASAP7_75t_R)
   135.4 1136.1 ^ hold5037/Y (HB1xp67_ASAP7_75t_R)
         -86.1   slack (VIOLATED)

The ECO's hold cell ``hold5037`` stood at x = 71.0 um, west of the east SRAM column (73.0 to
81.4 um), while its register stood at 84.4 um in the east strip. Cells that belong to no fence
are kept out of one, and with every other cell locked the legalizer found no place nearer. Every
chain of buffers, inverters and delay cells on a strip's port path now joins the strip, at
placement and after each repair, unless an ECO has locked it. The next run's ECO left setup at
+38.1 ps and hold at +7.1 ps.

Window pins
-----------

Turned over, a south lane's north edge faces the die's south edge, so its window pins stood
about 290 um from the code registers in the north strip. At the top's placement the codes of
``u_lane3`` arrived 679 ps after the clock, against the 600 ps that the lane's constraints
allow outside it. The window pins now stand on the south edge with the soft, error, clock,
reset and scan pins, and the window register in the south strip. Every lane then meets the
channel between the two lanes of its column with all its signal pins. The north strip went from
5.40 to 2.16 um and the south strip from 8.10 to 11.34 um, so the core keeps its 127.44 um.

====================================  ===============  ===============  ===============
Run                                   signoff_1        pins_2           pins_3
====================================  ===============  ===============  ===============
Window pins                           north edge       north edge       south edge
Setup WNS, SS, extracted (ps)         +24.5            +38.1            +20.2
Hold WNS, FF, extracted (ps)          +6.3             +7.1             +5.1
Macro channel usage, worst layer      32.1%            33.5%            34.2%
Router violations                     0                0                0
Cells (no taps or fill)               9,802            10,249           10,159
====================================  ===============  ===============  ===============

The worst paths still run from the tap sum through the slicer to the sample error register.
Floorplan to GDS and views took 1 minute 35 seconds on 8 threads.

Sign-off
--------

Run ``eq_lane_signoff_2`` is ``make LEVEL=eq_lane signoff`` on the ``pins_3`` layout, 8
minutes. Every check of function, timing, layout and decks passes, the gate-level runs
included. The record check failed, because the wire length had moved by more than 2%::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 1.2603e+05, recorded as 1.3453e+05 (within 2.69e+03)

Run ``eq_lane_signoff_3`` repeated it with ``--record``, which wrote the new figures to
``runs/signoff.csv``::

    SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================================  =======================
Figure                              Value
==================================  =======================
Setup WNS, func, SS / TT / FF (ps)  +25.6 / +125.6 / +162.7
Hold WNS, FF / TT / SS (ps)         +5.1 / +16.1 / +29.1
Setup WNS, shift, SS (ns)           +5.70
Clock pin slew (ps)                 45.8
Clock skew (ps)                     10.4
Port register skew (ps)             5.3
Static IR drop                      0.64% (4.5 mV)
Router violations, DRC markers      0, 0
Utilization                         46.7%
Power (mW)                          58.5
==================================  =======================
