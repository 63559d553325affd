Bojnice-EQ integration notes
============================

Bojnice-EQ is one slice of a lookup-table equalizer. In every cycle of its 1.0554 GHz clock it
takes eight dual-polarization 16QAM symbols as 3-bit codes and sends out their 8-bit soft values
eight cycles later. The chip places 14 slices and connects them by the overlap link, which gives
each slice the last three symbols of the slice before it.

Hand-off views
--------------

Every level (``eq_lane``, ``eq_train`` and the top ``bojnice_eq``) is delivered as the files
below, which ``make LEVEL=LEVEL layout`` writes under ``build/flow/LEVEL/``. When the top is
built, make first builds any partition layout or view that is missing. With
``PARTITION_VIEWS=routed`` the top reads the partitions' routed views instead of their placed
abstracts.

=======  ===============================  ====================================================
View     File                             Contents
=======  ===============================  ====================================================
GDS      ``final.gds``                    final layout with the cells' layouts, and in the top
                                          also the partitions'
LEF      ``views/LEVEL.lef``              abstract with the edge pins and the supply straps as
                                          pins, every layer that the level uses blocked
Liberty  ``views/LEVEL_CORNER.lib``       timing model for each ``CORNER``: ``slow`` (SS),
                                          ``fast`` (FF) and ``typical`` (TT)
Netlist  ``final.v``                      final netlist, taps and fill included
SPEF     ``views/LEVEL_CORNER.spef``      parasitics of the final layout for each corner
SDC      ``constraints/LEVEL.func.sdc``,  constraints of the functional and the shift mode,
         ``constraints/LEVEL.shift.sdc``  in the repository
=======  ===============================  ====================================================

The SRAM (``fakeregfile_64x64``) has no layout in the PDK, so it stays an empty cell in every GDS
and is checked as a black box at its LEF pins. The views also contain ``views/LEVEL.CORNER.sdc``, the copy of
the constraints that the timing models were written from, without ``set_driving_cell``. The
constraint files load the sign-off command's SDC helper to count port delays from the mean clock
arrival at the port registers, so your timing setup must provide it or an equivalent.

Clocks and resets
-----------------

=============  ==========  =======================================================================
Port           Period      Source
=============  ==========  =======================================================================
``clk``        0.9475 ns   chip clock, 1.0554 GHz
``aclk``       1.895 ns    ``clk`` divided by two outside the block, rising edges on every second
                           rising edge of ``clk``
``rst_n``                  reset of the ``clk`` domain, asserted low, at least 8 ``clk`` cycles
``aresetn``                reset of the ``aclk`` domain, asserted low, at least 8 ``aclk`` cycles
=============  ==========  =======================================================================

The block times ``clk`` and ``aclk`` as related clocks with the same origin, and a path between
them gets one ``clk`` period. There is no synchronizer between the two domains. You must deliver
the divided clock to the ``aclk`` pin with its rising edges aligned to those of ``clk`` at the
``clk`` pin, because the top's clock tree balances ``aclk`` to ``clk`` from the pins. In scan shift
both clocks run at 10 ns.

Both resets can be asserted asynchronously and released at any time. Each is released through a
synchronizer of its own domain inside the top, so you need not synchronize them. The minimum
lengths cover the synchronizer, the registers behind it and the handshake between the domains.
Either reset can be applied alone (Bojnice-EQ interface, section Resets). During ``rst_n`` the
code input register is not reset, so ``ovl_out`` keeps carrying the codes and a slice in reset
does not disturb the window of the next slice.

Port budgets
------------

Each budget below is the share of the cycle outside the block, given as an input or output delay
in the functional mode. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF. The share left inside is derived in Bojnice-EQ specification, section Timing budgets.

==================================  =============  ======  ============================
Ports                               Edge           Clock   Outside budget
==================================  =============  ======  ============================
``code_data``, ``code_valid``       north          clk     input 0.426 ns
``ovl_in``                          west, north    clk     input 0.616 ns
``ovl_out``                         east, north    clk     output 0.616 ns
``soft_data``, ``soft_valid``       south          clk     output 0.379 ns
``axi_*``                           south, west    aclk    input and output 0.853 ns
``rst_n``, ``scan_*`` but bit 25    south, east    clk     40% of the period (0.379 ns)
``aresetn``, ``scan_*`` bit 25      south, east    aclk    40% of the period (0.758 ns)
==================================  =============  ======  ============================

The clock and reset pins are on the south edge and the scan pins at the south end of the east
edge. In the shift mode every port gets 40% of the 10 ns period.

Partition budgets
-----------------

Each partition was signed off with 600 ps of the cycle outside every pin in the functional mode,
counted from the mean clock arrival at its registers, and 40% of the period in the shift mode.
The top's clock tree puts the partitions' registers within 10 ps of its own mean. ``make
budgets`` measures every path at a partition pin on the top's final timing at SS and fails when
one uses more than 600 ps. If you replace a partition, you must hold the top's side of each
boundary path to the same share. The worst path of each partition instance and direction on
the signed-off top (run ``top_budgets_1``) is given below, in ps.

===========  ========  =========  =========================================================
Instance     Input     Output     Worst path
===========  ========  =========  =========================================================
u_lane0      516.2     496.6      ``win_ready`` in, ``soft_valid`` out
u_lane1      517.2     499.1      ``win_ready`` in, ``soft_valid`` out
u_lane2      528.9     645.6      ``soft_data[58]`` out to the soft output register
u_lane3      543.3     476.4      ``win_codes[58]`` in, ``soft_valid`` out
u_train      319.0     514.7      ``cfg_wdata[7]`` in, ``upd3_addr[13]`` out to ``u_lane3``
===========  ========  =========  =========================================================

``u_lane2`` misses its output budget by 45.6 ps on that layout. The top's layout now holds the
budgets in placement and the clock tree, where every instance stayed within 562.8 ps (run
``top_budgets_2``, estimated wires), but the routed top with that change has not yet been
signed off, and in that run the top's own statistics adders missed setup by 69.8 ps. The scan pins of the partitions are wired straight to the top's scan ports and are
held by the top's own 379 ps port budget instead. They use up to 649.3 ps of the partitions'
func budget, which is of no consequence because scan data moves only in the shift mode.

Slice chaining
--------------

Connect ``ovl_out`` of slice ``s`` straight to ``ovl_in`` of slice ``s + 1``, for ``s`` = 0 to 12.
``ovl_out`` comes straight from the stage 1 code register, so it carries positions 5 to 7 one
cycle after their codes, and ``ovl_in`` expects them with exactly that delay. Both ends keep
331 ps of the cycle inside, so the wire between the two pins, repeaters included, has
947.5 - 2 x 331 = 285.5 ps when the two slices' clocks arrive together. Clock skew between the
slices comes out of that figure.

The wrap path from slice 13 to slice 0 needs one more ``clk`` register outside the blocks.
Slice 0's positions 0 to 2 need the last three symbols of the previous cycle, which slice 13
drives on ``ovl_out`` one cycle before slice 0 expects them on ``ovl_in``. The register must meet
the output budget of slice 13 on its input side and the input budget of slice 0 on its output
side. No test inside the block covers this path (Bojnice-EQ design review, section Ordinary
operation), so it must be checked in your chip testbench.

The bit layout of ``code_data`` and ``ovl_in`` and the cycle in which each register takes its
symbols are given in Bojnice-EQ interface, sections Bit layouts and Data path.

Scan
----

The top's ``scan_in[25:0]`` and ``scan_out[25:0]`` carry 26 chains. Every register but the reset
synchronizers is on a chain, and each chain stays inside one level and one clock domain.

=========  ============  =====================  ======  ====================
Bits       Level         Chains                 Clock   Flops in each chain
=========  ============  =====================  ======  ====================
0 to 15    ``eq_lane``   4 in each lane, lane   clk     424, 424, 424, 422
                         ``L`` on ``4L`` to
                         ``4L + 3``
16 to 21   ``eq_train``  6                      clk     859
22 to 24   top           3                      clk     686
25         top           1                      aclk    111
=========  ============  =====================  ======  ====================

``scan_en`` must be held low in the functional mode. Shift at 100 MHz with ``scan_en`` high.
While it is high the SRAM read and write enables are held low, so a shift cannot write the
tables, and every clock gate is open. The scan flops have only an inverted output, so a chain of
odd length (``eq_train`` and the top's ``aclk`` chain) returns its data inverted. The order of
each chain is listed in ``build/flow/LEVEL/scan_chains.txt``.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V. It contains no pads and no level shifters.
Budget the slice's power from the figure given with the README's table of targets.

The partitions carry M5 and M6 straps with their supply pins on M6. The top adds M7 straps at a
5.4 um pitch, which land on the partition pins, and a mesh of M8 and M9 straps 1.6 um wide at a
7.2 um pitch. The top's supply pins are the M9 straps of this mesh.

The static IR drop may reach 3% of 0.7 V on each rail. The top's share is 2.0%, down to the
partition pins, and each partition's own share is 1.0% from its pins.

Bump positions
--------------

You must place the supply bumps of every slice at the positions below. They are given in the
block's own coordinates, from the lower-left corner of its die (251.856 x 295.920 um).

======  ======================  ======================  =====
Rail    x (um), i = 0 to 6      y (um), j = 0 to 7      Bumps
======  ======================  ======================  =====
VDD     12.2 + 35 i             16.7 + 35 j             56
VSS     29.7 + 35 i             34.2 + 35 j             56
======  ======================  ======================  =====

Each rail has its bumps 35 um apart, and the two grids are offset by 17.5 um in x and y, so the
nearest bump of the other rail is 24.7 um away. Each bump lands on a 16 um square pad, centred on
its position, that contacts the M9 straps of its own net under it.

The pitch follows from the power density of about 5 W/mm2 (Bojnice-EQ specification, section
Power grid).

The top's static IR drop is analysed with the supply fed on the M9 straps under these pads. In
the top's sign-off run ``top_signoff_2`` it was 1.34% on VDD and 1.46% on VSS, at a power of
279.2 mW.
