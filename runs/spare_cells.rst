Spare cells of release 1.1
==========================

Release 1.1 gives every level the spare cells that the specification plans (Bojnice-EQ
specification, section Spare cells), so that revision 2 is a change of eq_train's metal masks
alone. Each level was rebuilt with them through the whole flow. The table compares the release
sign-off runs of release 1.0 (run ``release_5``) with those of release 1.1 (run ``release_6``),
on the extracted final layouts. Slack is the worst of the functional mode, in ps.

=========================  ===================  ===================  ===================
Figure                     eq_lane              eq_train             bojnice_eq
                           1.0 / 1.1            1.0 / 1.1            1.0 / 1.1
=========================  ===================  ===================  ===================
Placed cells               10,044 / 9,513       25,445 / 24,948      14,589 / 14,110
Spare cells (tie cells)    0 / 192 (8)          0 / 560 (16)         0 / 300 (12)
Utilization                46.63 / 46.42%       50.58 / 50.61%       81.64 / 81.60%
Setup WNS at SS            +29.5 / +33.9        +38.8 / +36.0        +2.9 / +12.7
Setup WNS at FF            +155.8 / +149.4      +172.3 / +166.0      +162.2 / +166.5
Hold WNS at FF             +10.0 / +10.4        +9.3 / +8.3          +6.2 / +8.8
Hold WNS at SS             +32.5 / +32.7        +17.9 / +24.7        +30.6 / +30.0
Wire length (um)           132,269 / 131,136    289,479 / 285,438    300,199 / 291,936
Power (mW)                 58.5 / 58.6          31.4 / 31.4          278.0 / 277.8
Static IR drop, VDD / VSS  0.61, 0.49 /         0.41, 0.43 /         1.34, 1.46 /
                           0.68, 0.50%          0.32, 0.35%          1.34, 1.46%
=========================  ===================  ===================  ===================

The top's cells and power are its own, without the partitions. Every level has fewer placed
cells than in release 1.0 although the spares are among them: the rebuilt layouts needed fewer
repair buffers. The spares' area is about 21.5 um2 in a lane and 69.1 um2 in eq_train, and a
lane's and eq_train's utilization moved by -0.21 and +0.03 points. Both stay within a point of
their targets of 46% and 50%.

The spares of a level are held to its plan by ``make check-spares``, which ``make signoff`` runs
on every level and on revision 2. In ``release_6``:

==============  ========  ======  ====  ============  ===========
Level           Clusters  Spares  Used  Reach (um)    Limit (um)
==============  ========  ======  ====  ============  ===========
``eq_lane``     8         192     0     37.73         40
``eq_train``    16        560     0     105.45        110
eq_train rev 2  16        560     256   105.45        110
``bojnice_eq``  12        300     0     160.62        165
==============  ========  ======  ====  ============  ===========

With the lane rebuilt, its macro channels pass ``make check-channels``: the worst gcell edge is at
83.3% on M3, and M2, whose one edge stood at 100% in release 1.0, reaches 80.0%. The test of the
check (``make check-spares-test``) altered the lane's layout 14 ways and saw each bad copy fail.
