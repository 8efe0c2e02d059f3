.. ============================================================================
.. release-1.0.rst
.. Release 1.0 of both revisions
.. ============================================================================

Run release-1.0: release sign-off of A0 and B0
==============================================

Release 1.0 is commit 7f88b1f. Its layouts are those of run release-5, a
single ``make signoff`` on a clean checkout of commit 75dc3db. That run built
A0 and signed it off, ran the B0 ECO and signed B0 off. It also proved B0
equal to A0, ran the project's own checks on both layouts and wrote both
sets of hand-off views. Commit 7f88b1f adds to 75dc3db the figures that run
recorded (``runs/signoff.csv``), the layout picture and a fix to the B0 start
report's recipe, which ``make signoff`` does not run. The release run was
then made in the same checkout, updated to 7f88b1f, so no stage was built
again. It ran the sign-off command with ``--release`` on both
configurations, side by side with 7 jobs each, each into a folder of its own.

Both levels ended in SIGNOFF PASS, with the release bars set and no item
open:

==============  ==============================  ===========  ==================================
Level           Configuration                   Passed       Not applicable
==============  ==============================  ===========  ==================================
linosa_sce      ``signoff/linosa_sce.toml``     29           frozen, antenna, rebuilt, levels,
                                                             faults
linosa_sce_b0   ``signoff/linosa_sce_b0.toml``  30           antenna, rebuilt, levels, faults
==============  ==============================  ===========  ==================================

The record check compared every figure of each level with ``runs/signoff.csv``
(23 figures at A0, 24 at B0), and all lay within their bounds. A0's frozen
check does not apply, because A0 is not built from another layout.

Sign-off excerpt
----------------

The A0 run gave, among others::

   PASS  slack        42 of 42 items passed, 372 s
   PASS  electrical   13 of 13 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 1217 s
   PASS  drc          3 of 3 items passed, 1785 s
   PASS  mutants      2 of 2 items passed, 1840 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The B0 run gave, among others::

   PASS  frozen       6 of 6 items passed, 401 s
   PASS  slack        42 of 42 items passed, 387 s
   PASS  electrical   13 of 13 items passed, 380 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS linosa_sce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

The main figures of both levels are listed below, from the release run's
reports. They equal those of release-5.

=========================================  ==============  ==============
Figure                                     A0              B0
=========================================  ==============  ==============
Setup WNS at SS, func                      +45.0 ps        +45.0 ps
Hold WNS, worst corner                     +7.9 ps (FF)    +6.3 ps (FF)
Hold uncertainty of the level              5 ps            10 ps
Worst data-net transition at SS            117.2 ps        82.5 ps
Static IR drop, worse rail                 1.63%           1.63%
Power at the workload, TT                  82.0 mW         82.0 mW
ECO share of A0's instances                n/a             0.80%
Mutants, all and control                   28/30, 19/20    28/30, 19/20
=========================================  ==============  ==============

Not covered
-----------

The release run repeats the sign-off command's checks only. The project's
own checks, the B0 equivalence job and the hand-off views come from
release-5, on the same layouts. The mutant survivors (9, 11 and 97) and
the other open items are listed in the README.
