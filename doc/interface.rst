Bojnice-EQ interface
====================

Bojnice-EQ equalizes eight dual-polarization symbols in every cycle of the main clock ``clk``.
This page gives what is seen at the ports and registers of every level, with the arithmetic that
the reference model and the RTL share bit for bit. Register offsets are byte addresses on the
AXI4-Lite port.

Parameters
----------

=================  =====  ===========================================================
Name               Value  Meaning
=================  =====  ===========================================================
``TAPS``           4      symbols in the equalizer window of one position
``POSITIONS``      8      symbols per cycle
``BANKS``          8      tables per position, bank ``b = 2t + x`` (tap ``t``, input
                          polarization ``x``: X = 0, Y = 1)
``FIELD_W``        16     signed field of a table entry
``TREE_W``         19     width of the sum of eight fields
``SOFT_W``         8      signed soft value
``ERR_W``          10     signed error component
=================  =====  ===========================================================

Every width in the port tables follows from these. Only ``TAPS`` = 4 gives the 36-bit overlap
link and the 72 SRAMs that the requirements fix.

Bit layouts
-----------

A symbol is 12 bits: ``{Y.Q, Y.I, X.Q, X.I}``, each code 3 bits and unsigned. Within
``code_data`` and ``ovl_in``, symbol ``p`` of polarization ``x`` occupies bits
``[12p + 6x +: 6]`` as ``{Q, I}``.

A table entry and every four-component vector (sums, soft values, errors) use the component
order ``c``: 0 = X.I, 1 = X.Q, 2 = Y.I, 3 = Y.Q, with component ``c`` in the lowest bits for ``c``
= 0. An entry holds field ``c`` in bits ``[16c +: 16]``.

========================  ===============================================================
Vector                    Layout
========================  ===============================================================
``soft_data[255:0]``      position ``p``, component ``c`` at ``[32p + 8c +: 8]``
lane ``soft_data[63:0]``  lane position ``j`` (0, 1), component ``c`` at ``[32j + 8c +: 8]``
lane ``err_data[79:0]``   lane position ``j``, component ``c`` at ``[40j + 10c +: 10]``
``*_addr[47:0]``          bank ``b`` at ``[6b +: 6]``
``*_data[511:0]``         bank ``b`` at ``[64b +: 64]``
``*_we[7:0]``             bank ``b`` at bit ``b``
``samp*_err[39:0]``       component ``c`` at ``[10c +: 10]``
========================  ===============================================================

Top-level ports (``bojnice_eq``)
--------------------------------

Budgets are input or output delays in mode func, counted from the mean clock arrival at the
registers.

====================  ===  =====  ======  ==============================================
Port                  Dir  Width  Clock   Meaning
====================  ===  =====  ======  ==============================================
``clk``               in   1              main clock, 0.9475 ns
``aclk``              in   1              AXI clock, 1.895 ns, divided from ``clk``
``rst_n``             in   1              reset of the ``clk`` domain, asserted low
``aresetn``           in   1              reset of the ``aclk`` domain, asserted low
``code_data``         in   96     clk     eight symbols, input delay 0.426 ns
``code_valid``        in   1      clk     the eight symbols are valid
``ovl_in``            in   36     clk     west neighbour's positions 5 to 7, one cycle
                                          after their codes, input delay 0.616 ns
``ovl_out``           out  36     clk     own positions 5 to 7 from the code input
                                          register, output delay 0.616 ns
``soft_data``         out  256    clk     soft values, output delay 0.379 ns
``soft_valid``        out  1      clk     ``soft_data`` holds eight valid symbols
``axi_awaddr``        in   12     aclk    write address, input delay 0.853 ns
``axi_awvalid``       in   1      aclk
``axi_awready``       out  1      aclk    output delay 0.853 ns, as every ``axi_`` output
``axi_wdata``         in   32     aclk
``axi_wstrb``         in   4      aclk
``axi_wvalid``        in   1      aclk
``axi_wready``        out  1      aclk
``axi_bresp``         out  2      aclk
``axi_bvalid``        out  1      aclk
``axi_bready``        in   1      aclk
``axi_araddr``        in   12     aclk
``axi_arvalid``       in   1      aclk
``axi_arready``       out  1      aclk
``axi_rdata``         out  32     aclk
``axi_rresp``         out  2      aclk
``axi_rvalid``        out  1      aclk
``axi_rready``        in   1      aclk
``scan_en``           in   1              scan shift enable, 0 in mode func
``scan_in``           in   26             chain inputs, 40% of the period
``scan_out``          out  26             chain outputs, 40% of the period
====================  ===  =====  ======  ==============================================

Scan chains: bits 0 to 15 are the lanes' (lane ``L`` takes bits ``4L`` to ``4L + 3``), 16 to 21
eq_train's, 22 to 24 the top's ``clk`` chains and 25 the top's ``aclk`` chain.

Lane partition ports (``eq_lane``)
----------------------------------

Lane ``L`` serves positions ``2L`` and ``2L + 1``. Every input is registered inside the lane,
and every output comes straight from a register.

==================  ===  =====  ==================================================
Port                Dir  Width  Meaning
==================  ===  =====  ==================================================
``clk``             in   1      main clock
``rst_n``           in   1      synchronous reset, asserted low
``scan_en``         in   1      scan shift enable
``scan_in``         in   4      chain inputs
``scan_out``        out  4      chain outputs
``win_codes``       in   60     symbols ``2L - 3`` to ``2L + 1``, symbol ``2L - 3 + k``
                                at ``[12k +: 12]``
``win_valid``       in   1      the window's symbols are valid
``win_ready``       in   1      tables-ready, carried with the window
``upd_we``          in   8      broadcast word: write enable of each bank
``upd_addr``        in   48     broadcast word: address of each bank
``upd_data``        in   512    broadcast word: entry of each bank
``soft_data``       out  64     soft values of the lane's two positions
``soft_valid``      out  1
``err_data``        out  80     error components of the lane's two positions
``err_valid``       out  1
``samp_valid``      out  1      a training sample is offered
``samp_addr``       out  48     the sample's eight bank addresses
``samp_err``        out  40     the sample's four error components
==================  ===  =====  ==================================================

Training partition ports (``eq_train``)
---------------------------------------

Every input is registered inside eq_train, and every output comes straight from a register.
``N`` is 0 to 3.

=================  ===  =====  =======================================================
Port               Dir  Width  Meaning
=================  ===  =====  =======================================================
``clk``            in   1      main clock
``rst_n``          in   1      synchronous reset, asserted low
``scan_en``        in   1      scan shift enable
``scan_in``        in   6      chain inputs
``scan_out``       out  6      chain outputs
``sampN_valid``    in   1      lane ``N`` offers a sample
``sampN_addr``     in   48     its eight bank addresses
``sampN_err``      in   40     its four error components
``updN_we``        out  8      broadcast word for lane ``N``, one register copy each
``updN_addr``      out  48
``updN_data``      out  512
``cfg_req``        in   1      a register access, one cycle long
``cfg_write``      in   1      the access is a write
``cfg_addr``       in   12     byte address (eq_train decodes 0x100 to 0x1FF)
``cfg_wdata``      in   32     write data
``cfg_ack``        out  1      the access has completed, one cycle long
``cfg_err``        out  1      with ``cfg_ack``: the access was refused
``cfg_rdata``      out  32     with ``cfg_ack``: read data
``tables_ready``   out  1      every replica holds the swept tables
=================  ===  =====  =======================================================

The top issues at most one ``cfg_req`` until the matching ``cfg_ack``.

Data path
---------

Pipeline
~~~~~~~~

A code presented on ``code_data`` in cycle ``n`` (sampled at the rising edge that ends cycle
``n``, edge 1 below) leaves on ``soft_data`` in cycle ``n + 8``. There is no stall.

=====  ======  =================================================================
Edge   Level   Register
=====  ======  =================================================================
1      top     code input register (data not reset, sampled every cycle); positions
               5 to 7 drive ``ovl_out``; ``code_valid`` register
2      top     own codes delayed one cycle, ``ovl_in`` register, valid, and
               ``tables_ready`` from eq_train: the aligned window of eleven symbols
3      lane    window register (``win_``)
4      SRAM    replica read address captured
5      lane    read data, with the first adder level
6      lane    the rest of the adder tree
7      lane    round, saturate, slice: ``soft_``, ``err_`` and ``samp_`` registers
8      top     ``soft_data``, ``soft_valid`` and the error statistics input
=====  ======  =================================================================

The aligned window is ``{own codes delayed, ovl_in register}``, in which symbol ``-3`` to ``-1``
are ``ovl_in`` positions 0 to 2 and symbols 0 to 7 are the slice's own. Lane ``L`` gets symbols
``2L - 3`` to ``2L + 1``.

A symbol is valid at the lane when ``win_valid`` and ``win_ready`` are both 1 in the window
register. ``soft_valid``, ``err_valid`` and ``samp_valid`` carry that bit. A symbol read before
tables-ready therefore never reaches the statistics or training, and never shows as valid.

Table look-up and sum
~~~~~~~~~~~~~~~~~~~~~

Position ``p`` reads bank ``b = 2t + x`` at address ``{Q, I}`` of symbol ``p - t`` in
polarization ``x``. For each component ``c`` the eight fields are summed exactly into the signed
19-bit ``sum[c]``. The tables' unit is 1024 per 16QAM level.

=================  ===========================================================================
Result             Definition (``>>>`` is an arithmetic shift)
=================  ===========================================================================
``eq[c]``          ``(sum[c] + 4) >>> 3``, unit 128 per level
``soft[c]``        ``(sum[c] + 16) >>> 5`` saturated to -128 .. 127, unit 32 per level
``decision[c]``    -3 if ``sum[c] < -2048``, -1 if ``sum[c] < 0``, +1 if ``sum[c] < 2048``,
                   else +3
``err[c]``         ``128 * decision[c] - eq[c]`` saturated to -512 .. 511
=================  ===========================================================================

Training sample
~~~~~~~~~~~~~~~

In every cycle each lane offers one sample at edge 7: the eight bank addresses and the four
``err`` components of one of its positions, all from the same symbol. The lane's position select
is reset to 0 and toggles in every cycle, so successive samples of one lane alternate between its
positions. ``samp_valid`` is the symbol's valid bit.

Training and table updates
--------------------------

Requests
~~~~~~~~

eq_train keeps the eight master banks and serves four kinds of request through one accept
register. Each request that writes a master also leaves as one broadcast word, which every
replica writes on the same edge.

==============  =============  ===========================  ==============================
Kind            Reads          Writes                       Broadcast enables
==============  =============  ===========================  ==============================
sample          all 8 banks    all 8 banks, LMS update      all 8
host read       one bank       nothing                      none (no broadcast)
host write      nothing        one bank, the host's entry   that bank only
sweep word      nothing        all 8 banks, identity entry  all 8
==============  =============  ===========================  ==============================

When the accept register is free, or issues in the same cycle, it takes the first of:

#. the next sweep word, while a sweep runs,
#. the pending host table operation, once the last sweep word is in every replica and no
   resweep waits to start, so that it can enter at the edge at which ``tables_ready`` rises,
#. the sample of lane ``rr``, if it is valid, training is enabled (``TRAIN_CTRL.enable``) and
   ``tables_ready`` is 1.

Nothing but sweep words is therefore accepted until the last sweep word is in every replica.

``rr = (c + g) mod 4``, where ``c`` is a 2-bit counter that advances in every cycle and ``g`` a
2-bit counter that advances whenever ``c`` wraps to 0. Both are reset to 0. Every lane therefore
gets exactly one slot in every four cycles, and because the lanes toggle their position in every
cycle, each lane is trained on its two positions in turn. A sample that is not taken in its
cycle is dropped, because the lanes never stall.

In-flight compare and the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline issues the request in the accept register at edge ``I``: the master read address is
captured at ``I``, the old entries are registered at ``I + 1``, the new entries at ``I + 2``, and
the masters and the four broadcast register copies are written at ``W = I + 3``. Read to write is
therefore 3 edges. Each lane registers the broadcast word at ``W + 1``, and every replica writes
it at ``W + 2``.

An entry is in flight from the cycle in which its operation issues until its write edge ``W``.
In the cycle before an issue, the request in the accept register is compared with every entry
in flight, bank by bank: if any bank that the request reads or writes has an in-flight write to
the same address, the request waits in the accept register, and nothing else is taken while it
waits. Sweep words never wait, because nothing else runs during a sweep and their addresses
differ.

The outcomes where requests meet on one entry are these.

===========================================  ==================================================
Case                                         Outcome
===========================================  ==================================================
sample after a sample, same entry            the second waits, then reads the first one's result
sample after a host write, same entry        the sample waits, then updates the host's entry
host write after a sample, same entry        the host write waits, then overwrites the result
host read after any write, same entry        the read waits and returns the written entry
replica read and write on one edge           the read returns the old entry
host operation during a sweep                it waits for the sweep to end, then runs
sample during a sweep                        not taken (dropped)
===========================================  ==================================================

LMS update
~~~~~~~~~~

For a sample with error ``err[c]`` and the old field ``old`` of component ``c`` in each bank,
with ``mu`` and ``leak`` from ``TRAIN_CTRL``:

==============  ==========================================================================
Term            Definition
==============  ==========================================================================
``d``           ``8 * err[c]``
``delta``       ``d`` if ``mu`` = 0, else ``sign(d) * ((|d| + 2^(mu - 1)) >> mu)``
``leak_term``   0 if ``leak`` = 0, else ``sign(old) * (|old| >> leak)``
``new``         ``old - leak_term + delta``, saturated to -32767 .. 32767
==============  ==========================================================================

The leak truncates the magnitude and the step rounds it half away from zero; both restore the
sign, so a positive and a negative entry with opposite errors give mirrored results, and the leak
drives neither sign toward zero faster than the other.

Reset sweep and tables-ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the ``clk`` reset ends, and on the resweep command, eq_train writes every address of every
bank with the identity table and broadcasts each word. Word ``k`` (0 to 63, issued on 64
consecutive cycles) writes address ``k`` of all eight banks. With the tap ``T`` latched from
``TRAIN_CTRL.tap`` when the sweep starts, bank ``b = 2t + x`` at address ``{Q, I}`` holds
``level(I)`` in field ``2x``, ``level(Q)`` in field ``2x + 1`` and 0 elsewhere if ``t = T``, and 0
in every field otherwise, with ``level(code) = 512 * (2 * code - 7)``.

``tables_ready`` is 0 from reset and rises at ``W + 3`` of the last sweep word, one edge after
that word is in every replica. The resweep command (``TRAIN_CMD.resweep``) stops taking samples
and host operations, lets the accept register and the pipeline empty, lowers ``tables_ready``,
latches the tap and sweeps. A resweep command that lands during a sweep starts another sweep at
the edge at which the running one would raise ``tables_ready``, with the tap latched then;
``tables_ready`` stays 0 and ``TRAIN_STATUS`` bit 1 stays 1 in between. A symbol that read the
replicas after ``tables_ready`` fell is not valid, so no output or sample comes from a half-swept
table.

Registers
---------

AXI4-Lite
~~~~~~~~~

The AXI4-Lite slave runs on ``aclk``. It takes one write address and one write data beat in
either order or together, and one read address. Each access becomes one register access on the
``clk`` side. One register access runs at a time. When a complete write and a read are both
waiting in the same cycle, the write runs first. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are 1 only while the slave can take that channel and neither domain is in reset.
Responses follow the AXI4-Lite rules, with ``axi_bvalid`` and ``axi_rvalid`` held until taken.

=================================================  ======================================
Access                                             Response
=================================================  ======================================
mapped register, all four strobes                  OKAY (0b00)
write with any strobe low                          SLVERR (0b10), nothing written
address outside the map (also reserved words)      DECERR (0b11), read data 0
table operation refused (``TBL_OP`` not 1 or 2)    SLVERR
``clk`` domain reset during the access             SLVERR, read data 0
=================================================  ======================================

Address bits 1 and 0 are ignored. Registers not listed below read 0 with DECERR. A write with any
strobe low is refused with SLVERR at every address, also outside the map, and never reaches a
register. Writes to read-only
registers are ignored and answer OKAY. eq_train answers its reserved words with ``cfg_err``,
which the top turns into DECERR, and a refused ``TBL_OP`` with ``cfg_err``, which the top turns
into SLVERR. An access whose address or data was taken before or during a ``clk`` reset ends with
SLVERR, also when its write data arrives after the reset has ended.

Top registers (0x000 to 0x0FF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =================  ====  ===========  =============================================
Offset      Name               Acc   Reset        Meaning
==========  =================  ====  ===========  =============================================
0x000       ``ID``             RO    0x42455130   block identifier
0x004       ``STATUS``         RO    0            bit 0: tables-ready
0x008       ``STAT_WINDOW``    RW    0            [23:0] window length in cycles; 0 stops
                                                  the statistics
0x00C       ``STAT_SEQ``       RO    0            [15:0] windows completed
0x010       ``STAT_COUNT``     RO    0            symbols counted in the last window
0x014       ``STAT_X_LO``      RO    0            sum of squared X errors, bits 31:0
0x018       ``STAT_X_HI``      RO    0            bits 47:32
0x01C       ``STAT_Y_LO``      RO    0            sum of squared Y errors, bits 31:0
0x020       ``STAT_Y_HI``      RO    0            bits 47:32
==========  =================  ====  ===========  =============================================

A statistics window is ``STAT_WINDOW`` cycles long. It starts with the errors that the stage 8
register takes at the edge at which the ``STAT_WINDOW`` write lands, and its results appear 5
edges after its last cycle. During it, every valid symbol adds
``err[0]^2 + err[1]^2`` to the X sum and ``err[2]^2 + err[3]^2`` to the Y sum, and counts once.
At its end the sums and the count move to the result registers together, ``STAT_SEQ``
increments and a new window starts with the sums at 0. A write to ``STAT_WINDOW`` restarts the
window. A window that has ended is published, and counted in ``STAT_SEQ``, even when a
``STAT_WINDOW`` write lands before its results appear. Writing 0 stops the statistics and leaves
the results and ``STAT_SEQ`` as they are; no write clears ``STAT_SEQ``. The results hold for a
whole window, so a reader that needs all words of one window reads ``STAT_SEQ`` before and after
them.

Training registers (0x100 to 0x1FF, in eq_train)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ====================  ====  =======  =============================================
Offset      Name                  Acc   Reset    Meaning
==========  ====================  ====  =======  =============================================
0x100       ``TRAIN_CTRL``        RW    0x40     bit 0 ``enable``: samples are taken;
                                                 [7:4] ``mu``; [11:8] ``leak``;
                                                 [13:12] ``tap`` of the identity table
0x104       ``TRAIN_CMD``         WO             bit 0 ``resweep``: sweep again; reads 0
0x108       ``TRAIN_STATUS``      RO    0        bit 0 tables-ready, bit 1 sweep running
0x10C       ``TBL_ADDR``          RW    0        [5:0] entry address, [10:8] bank
0x110       ``TBL_WDATA_LO``      RW    0        entry bits 31:0 for a host write
0x114       ``TBL_WDATA_HI``      RW    0        entry bits 63:32
0x118       ``TBL_OP``            WO             1: read, 2: write the entry at ``TBL_ADDR``
0x11C       ``TBL_RDATA_LO``      RO    0        entry bits 31:0 of the last host read
0x120       ``TBL_RDATA_HI``      RO    0        entry bits 63:32
0x124       ``SAMPLE_COUNT``      RO    0        samples issued, wraps
0x128       ``WAIT_COUNT``        RO    0        cycles in which the accept register waited
                                                 on an entry in flight, wraps
0x12C       ``ERR_LIMIT``         RW    0x3F     revision 2 only: [5:0] error limit of the
                                                 training samples; reserved in revision 1
==========  ====================  ====  =======  =============================================

Bits that a register does not define read 0. ``TBL_OP`` and ``TRAIN_CMD`` read 0 with OKAY.
``TBL_OP`` takes only the values 1 and 2 over all 32 bits. ``TRAIN_STATUS`` bit 1 is 1 from the
edge at which sweep word 0 enters the accept register until ``tables_ready`` rises. A change of
``mu`` or ``leak`` applies to samples that issue after the write has landed.

A write to ``TBL_OP`` completes, and its AXI response comes, only once the operation has run: a
read at ``I + 2`` with its entry in ``TBL_RDATA``, a write at its master write edge ``W``. The
protocol model shows that a write could complete at ``I + 2`` as well, because the in-flight
compare holds every later access to that entry until the write edge; completing at ``W`` is the
simpler rule. A register access that is not a table operation is answered two edges after
``cfg_req``, and a write takes effect on that edge. ``mu`` and ``leak`` are taken when a sample
issues. A
table operation issued during a sweep waits for the sweep to end. Register writes do not wait
for the sweep, and the tap takes effect only at the next sweep.

Revision 2
----------

Revision 1 is the frozen design, and revision 2 is its functional ECO. Both are delivered. In
revision 2, eq_train discards a training sample whose error is too large, and everything else
behaves as in revision 1. You can tell the two apart by reading 0x12C: revision 2 answers OKAY
with the limit (0x3F after reset), revision 1 refuses the word (``cfg_err`` at eq_train, DECERR
with read data 0 at the AXI port).

Error limit
~~~~~~~~~~~

``ERR_LIMIT`` takes its 6-bit limit from bits 5:0 of the write data and ignores bits 31:6.

For each of the sample's four error components ``err[c]`` (``c`` = 0 to 3, the layout of
``samp*_err``), the check uses the magnitude ``m[c] = |err[c]|`` (0 to 512) without its four low
bits. The sample is discarded when ``(m[c] >> 4) > ERR_LIMIT`` for any ``c``. A component whose
high bits equal the limit passes. With the limit ``L``, a component passes when
``|err[c]| < 16 * (L + 1)``, so a limit of 0 passes only errors from -15 to 15. ``m[c] >> 4`` is
at most 32, so any limit from 32 to 63 turns the check off, and the reset value 0x3F does.

Discarded samples
~~~~~~~~~~~~~~~~~

The check is made in the cycle in which the sample of lane ``rr`` would otherwise enter the
accept register: the accept register is free or issues, no sweep word or host operation is
chosen, training is enabled, ``tables_ready`` is 1 and the sample is valid. It uses the limit
held in that cycle. A write of ``ERR_LIMIT`` that takes effect at edge ``E`` therefore applies to
a sample that would enter at ``E + 1`` or later, and not to one that enters at ``E``.

A discarded sample is dropped like a sample that is not taken in its cycle. It does not enter
the accept register, takes no in-flight slot, reads no master bank, never waits on an entry in
flight, writes nothing and sends no broadcast word. It is counted in neither ``SAMPLE_COUNT`` nor
``WAIT_COUNT``. The round-robin pointer ``rr`` advances as in revision 1, so the next lane's slot
comes in the next cycle as before. The accept register stays empty in the cycle after a discard,
because nothing else was chosen in its place. Host reads, host writes and sweep words are never
discarded.

Resets
------

Both resets are asserted asynchronously. Each passes through a reset synchronizer of its own
domain in the top, whose output then goes through two more registers of that domain, so that
every register, clock-gate enable and partition sees its reset assert and release on a clock
edge. Partitions take ``rst_n`` as a synchronous input and register it once more. The one
exception is the pair ``axi_bvalid`` and ``axi_rvalid``: ``aresetn`` itself masks both, so they
are low from the moment ``aresetn`` falls, as the AXI standard asks of a slave during reset.

=========================  =====================================================================
Event                      Outcome
=========================  =====================================================================
``rst_n`` asserted         after at most 4 ``clk`` edges every ``clk`` register is in reset:
                           ``soft_valid`` 0, ``tables_ready`` 0, statistics and training
                           registers at their reset values. ``ovl_out`` keeps carrying
                           ``code_data``, one cycle late, because the code register is not
                           reset. The AXI slave runs on ``aclk`` and sees the ``clk`` reset one
                           register later than the ``clk`` registers: it takes no new access
                           from the sixth ``clk`` edge after ``rst_n`` falls, and an access
                           taken before then and not yet answered ends with SLVERR.
``rst_n`` released         the sweep starts; ``tables_ready`` rises about 72 cycles later;
                           ``soft_valid`` follows ``code_valid`` from symbols read after it
``aresetn`` asserted       ``axi_bvalid`` and ``axi_rvalid`` are 0 at every ``aclk`` edge while
                           ``aresetn`` is low; ``axi_awready``, ``axi_wready`` and
                           ``axi_arready`` are 0 from the fourth ``aclk`` edge that samples
                           ``aresetn`` low (before that they may be 1, which the standard
                           allows, since the master's valids are low). The slave drops all
                           channels, and with them every access that it has not passed on,
                           and answers nothing. The ``clk`` side has started an access
                           once the AXI slave has passed it on, which the slave does at the
                           ``aclk`` edge after the access's last handshake or after the access
                           ahead of it completes; it passes on nothing from the third ``aclk``
                           edge after ``aresetn`` falls. The ``clk`` side drops nothing that it
                           has started: it finishes such an access and discards its response
``aresetn`` released       the slave takes accesses once both domains are out of reset and the
                           ``clk`` side has finished an access that it had started
minimum length             ``rst_n`` 8 ``clk`` cycles; ``aresetn`` 8 ``aclk`` cycles
=========================  =====================================================================

Cycle timing after reset
~~~~~~~~~~~~~~~~~~~~~~~~

The reference model follows the design cycle by cycle, so the following is exact. Let ``rst_n``
be sampled high for the first time at ``clk`` edge ``e + 1``. The synchronizer's output is high
after ``e + 2``, and the two registers behind it after ``e + 3`` and ``e + 4``, so the top's
registers leave reset at edge ``e + 5``. Each partition registers ``rst_n`` once, so its first
edge out of reset is ``F = e + 6``.

==================================  ============================================================
Register                            At edge ``F + n``, ``n >= 0``
==================================  ============================================================
lane position select                the sample registered at ``F + n`` is of lane position
                                    ``n mod 2``
eq_train ``c``, ``g``               in the cycle before ``F + n``: ``c = n mod 4``,
                                    ``g = floor(n / 4) mod 4``, so the accept register can take
                                    lane ``(c + g) mod 4``'s sample register at ``F + n``
eq_train sample registers           hold, at ``F + n``, what the lanes' sample registers held
                                    after ``F + n - 1``
sweep word ``k``                    enters the accept register at ``F + k`` and issues at
                                    ``F + k + 1``
``tables_ready``                    1 after ``F + 70``
==================================  ============================================================

On the resweep command, no sample or host operation is taken from the cycle after the write of
``TRAIN_CMD`` lands; a sample may still be taken at the edge at which it lands. At the first later
edge at which the accept register and the pipeline are empty, ``tables_ready`` falls and sweep word
0 enters the accept register. The sweep then runs as after
reset, and ``tables_ready`` rises 70 edges after word 0 entered.

The latency of a register access from AXI to eq_train is not fixed by this page. A test that
makes a host operation meet a sample on one entry therefore accepts either order, and checks
that the entry holds the outcome of one of them and that no update is lost.
