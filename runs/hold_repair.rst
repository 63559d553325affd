Hold repair at its cause (release 1.3)
======================================

Runs ``hold_budgets_0``, ``hold_trial_1`` to ``hold_trial_4``, ``trial_13`` and
``trial_13_fast``, and the release runs ``release_9`` and ``release_9_fast``. The trials took
each level from synthesis to the final layout (``make LEVEL=... layout``, the top with
``PARTITION_VIEWS=routed``); their figures are the flow's own and those of ``make
hold-buffers TIMING_SOURCE=flow``. Sign-off ran only in the release runs.

Release 1.2
-----------

Release 1.2's final netlists, read by this release's ``make hold-buffers`` on the sign-off
outputs of ``release_8`` and ``release_8_fast`` (release 1.2.1, whose layouts are release 1.2's;
run ``hold_classes_12``), carried these delay cells of hold repair (``HB1xp67``, ``HB2xp67``,
spares left out):

=====================  ======  ===============================================  =======  =====  ======
Level, grade           All     Inputs                                           Outputs  Scan   Inside
                                                                                         hops
=====================  ======  ===============================================  =======  =====  ======
eq_lane, nominal       1,576   1,397 (update 1,228, windows 151, scan 17,       0        59     120
                               reset 1)
eq_train, nominal      2,494   1,175 (samples 607, sample errors 504,           0        929    390
                               register 52, scan 11, reset 1)
bojnice_eq, nominal    839     519 (``code_data`` 374, ``ovl_in`` 127, other    0        172    148
                               18)
eq_lane, faster        2,455   1,565 (update 1,372, windows 182, scan 8,        225      91     574
                               reset 3)
eq_train, faster       2,517   1,119 (samples 543, sample errors 468,           0        937    461
                               register 100, scan 8)
bojnice_eq, faster     984     545 (``code_data`` 447, ``ovl_in`` 72, other     20       246    173
                               26)
=====================  ======  ===============================================  =======  =====  ======

Two causes stood out: every partition input took a minimum delay of 0 from its reference
register, as if the outside had no delay, and eq_train's chains joined flops whose clocks part
near the root. The specification (section Partition hold budgets) sets the budgets from the
outside minimum delays that ``hold_budgets_0`` read in release 1.2's flat timing
(``make crossings`` on the layouts of ``release_7`` and ``release_7_fast``), and the run
record of eq_train's scan chain order gives the chains' side.

Trials
------

Each trial changed what the one before it had shown, at ``PNR_THREADS=4``:

- ``hold_trial_1``: the budgets alone. The lane came to 574 delay cells, 376 of them on the
  update word (1,146 on ``upd_data`` in release 1.2). eq_train (988 delay cells) and the top
  (1,812) still padded ends that met the hold margin narrowly: the place and route tool's hold
  repair also pads the ends near its worst path, and at the nominal top 1,530 delay cells went
  to five such ends.
- ``hold_trial_2``: eq_train and the top repair only the ends that miss the margin
  (``hold_missed_only``, passed by a hook in ``tools/``): eq_train 547, the top 1,265. The lane
  keeps the default, since with the option its hold after the tree stayed at 0.9 ps and the
  repair on the global routes put 225 delay cells on its outputs (802 in all, against 574).
- ``hold_trial_3``: the top repairs hold on its global routes to 0 ps (``route_hold_margin``),
  not 10. The global routes read the lanes' long clock branches about 16 ps later than
  extraction does, and the margin of 10 ps had put 2,581 delay cells on the update word into the
  lanes, where the final hold was +64 ps. The top came to 836 delay cells, but its setup at SS
  after the ECO stage was -1.8 ps, at the overlap input ``ovl_in[9]``, whose three ``HB2xp67``
  met hold by 33.9 ps at FF.
- ``hold_trial_4``: the ECO stage swaps ``HB2xp67`` for ``HB1xp67`` on paths that miss the
  setup margin while hold stays at the margin (``trade_delay_cells``, flow guide, section Timing
  ECO): the nominal top from -1.8 to +4.9 ps. The faster eq_train stitched along the tree and
  repaired hold after routing to 10 ps (design review, row F4): 142 delay cells here at a 5 ps
  margin, and 144 at 10 ps in ``trial_13_fast``.

The lane's M2 relief (the run record of the lane's macro channels, section Release 1.3) came
last, and ``trial_13`` and ``trial_13_fast`` built every level of both grades with it at
``PNR_THREADS=8``, the release's thread count:

=====================  ==============  ==============================  ==========  ======  =======
Level, grade           Delay cells     Inputs                          Scan hops   Inside  Outputs
=====================  ==============  ==============================  ==========  ======  =======
eq_lane, nominal       574             383 (update 376, scan 7)        69          122     0
eq_train, nominal      547             412 (samples 236, errors 173)   15          120     0
bojnice_eq, nominal    796             493 (``code_data`` 333,         187         116     0
                                       ``ovl_in`` 131)
eq_lane, faster        1,124           530 (update 523, scan 7)        95          499     0
eq_train, faster       144             1 (scan)                        12          131     0
bojnice_eq, faster     746             391 (``code_data`` 286,         242         113     0
                                       ``ovl_in`` 71)
=====================  ==============  ==============================  ==========  ======  =======
