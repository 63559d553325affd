eq_lane clock tree
==================

Runs ``eq_lane_cts_1`` and ``eq_lane_cts_2``, both at the slow and the
fast corner with estimated wires.

Cause
-----

The first tree left the SRAM read clocks off the clock net and hung each
of them afterwards on the leaf net of its bank's write gate. Each read
clock pin loads its net with 25 fF, so the leaf nets that took two SRAMs
slowed the subtree behind them. The window registers in the north strip
arrived 50 ps after the mean, and the write clocks 9 to 35 ps after it.
Their inputs then missed hold by up to 66 ps, and hold repair stopped at
its buffer limit::

    [INFO RSZ-0046] Found 1627 endpoints with hold violations.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 1909 buffers
    flow: cts fast setup wns 133.7 ps, tns 0.0 ps, hold wns -65.9 ps

Fix
---

The SRAM read clocks and the write gates stay off the tree while it is
built. Then each SRAM column gets a buffer fed from the tree net that
arrives about 160 ps before the registers' mean, and each SRAM a buffer
beside its read clock pin. The write gates hang on the column buffer,
sized to ``ICGx4_ASAP7_75t_L`` and moved beside their pins. The tree's
skew bound went from 30 to 15 ps with buffers at most 40 um apart, and hold
repair may use the ``HB1xp67`` and ``HB2xp67`` delay cells::

    flow: SRAM column 0 fed from clknet_0_clk, 46.3 ps after the clock edge
    flow: cts slow clock arrival mean 207.1 ps, registers from -3.4 to +6.1 ps of it
    flow: cts slow SRAM rclk from -66.1 to -50.6 ps of the mean
    flow: cts fast setup wns 157.4 ps, tns 0.0 ps, hold wns 10.0 ps

================================  ==============  ==============
Slow corner, estimated wires      Before          After
================================  ==============  ==============
Registers about the mean (ps)     -44.5 to +49.5  -3.4 to +6.1
SRAM write clocks (ps)            +9 to +35       -42 to -27
Setup WNS (ps)                    +26.1           +41.7
Hold WNS, FF (ps)                 -65.9           +10.0
Hold cells at the tree            2,229, stopped  1,181
Design area (um2)                 5,190           5,100
================================  ==============  ==============

Most of the hold cells that remain pad the input ports, whose minimum
delay is 0 from the mean clock arrival while the registers behind them
see the 5% derates and 8 ps of uncertainty.
