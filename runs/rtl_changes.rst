RTL changes after the first full-size synthesis, and RTL freeze
================================================================

The first full-size synthesis of every level is recorded in the trial synthesis record. This
record lists each change to ``rtl/`` and ``sim/`` after it, with the report, review or test that
called for it, and the freeze.

Changes
-------

===========  =========================  ==========================================  =====================================
Commit       File                       Change                                      Reason
===========  =========================  ==========================================  =====================================
``f5fe373``  ``rtl/eq_pkg.sv``          ``TOP_CLK_CHAINS`` 2 to 3, so the top has   scan stage of the top: its 2,058 clk
                                        26 scan chains; training step widths        flops do not fit two chains of at
                                        ``STEP_W`` and ``STEP_SUM_W`` named in the  most 1,000 flops
                                        package (no change of logic)
``36f5659``  ``rtl/eq_regs.sv``         removed the assertion that a training       gate-level run of the bench from all
                                        register acknowledge comes only while the   ones: the assertion fired before
                                        top waits and has no request out            reset had acted; the training side's
                                                                                    assertion that a request arrives only
                                                                                    with no access pending stays in
                                                                                    ``rtl/eq_train_regs.sv``
``9ddc328``  ``eco/rtl.patch``          revision 2 as a patch on                    the functional ECO of the
                                        ``rtl/eq_train.sv`` and                     requirements (Bojnice-EQ
                                        ``rtl/eq_train_regs.sv``: register          requirements, section ECO); the
                                        ``ERR_LIMIT`` at 0x12C and the discard of   frozen RTL stays in ``rtl/`` so
                                        samples over it; ``rtl/`` is unchanged      that revision 1 still rebuilds
``067d008``  ``rtl/eq_train_regs.sv``  the assertion that one access runs at a     gate-level run of the top from
                                        time starts once the registered reset has   sign-off's random start state seed2
                                        been sampled at 1 (a simulation-only flag   (release_3): the reset flop came up
                                        beside it); both stand outside synthesis,   at 0 with a request and an access
                                        so no netlist changes                       pending, and every run stopped at
                                                                                    1 ns
``591b8f8``  ``rtl/eq_reset_sync.sv``,  the synchronizer gives its second stage     the AXI standard (AMBA AXI and ACE
             ``rtl/eq_axi_slave.sv``,   as ``rst_n_early``; the AXI slave masks     Protocol Specification, section
             ``rtl/bojnice_eq.sv``      ``axi_bvalid`` and ``axi_rvalid`` with it;  Reset) has a slave drive both valids
                                        the response registers become ``bvalid``    low during reset; the top bench of
                                        and ``rvalid``                              the lock failed ``reset_axi`` and
                                                                                    ``reset_min`` with both high at the
                                                                                    first three aclk edges of aresetn
``0b6abbf``  ``rtl/eq_reset_sync.sv``,  ``aresetn`` itself masks the two valids;    on the top of run ``release_20`` the
             ``rtl/eq_axi_slave.sv``,   the synchronizer is as before ``591b8f8``   mask's path through the stage's
             ``rtl/bojnice_eq.sv``                                                  clear missed the port budgets by
                                                                                    202 ps at SS (``make
                                                                                    reset-valids``)
===========  =========================  ==========================================  =====================================

The changes that the design reviews called for (symmetric leak and step rounding, resets asserted
on an edge, the latched identity tap, the round-robin pointer) were made before the first
full-size synthesis and are in the review table (Bojnice-EQ design review, rows R1 to R4).

RTL freeze
----------

The RTL was frozen at commit ``36f5659``: ``rtl/`` and ``sim/`` changed after it in the
assertion of ``067d008`` above, which synthesis does not read, and in the top's AXI reset mend
of ``591b8f8`` and ``0b6abbf``, which changes the top's logic; every sign-off run in the table of
runs before ``591b8f8`` was made from the frozen logic (the assertion that ``36f5659`` removed is not
synthesized either, so the layouts before it have the same logic). A later
change to ``rtl/`` or ``sim/`` needs a reason from a report, a review or a failing test, and a row
in the table above.

The sign-off runs on the frozen RTL found nothing that calls for an RTL change: the open items
(the top's static IR drop, and the records) are layout and configuration items. The changes of
``591b8f8`` and ``0b6abbf`` came from the top bench, which now checks the AXI standard's reset
rule for a slave at every ``aclk`` edge; they change the top's netlist in both revisions, both
grades and the short derivative, and every level that holds the top was laid out again.
