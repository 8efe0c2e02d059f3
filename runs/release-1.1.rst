.. ============================================================================
.. release-1.1.rst
.. Release 1.1 of A0, B0 and the 5600 grade
.. ============================================================================

Run release-1.1: release sign-off of all three levels
=====================================================

Release 1.1 is commit 8ddb436. Its layouts are those of run release-7, a
single ``make signoff`` on a clean checkout of commit bb02de9, which built
A0, B0 and the 5600 grade, signed all three off (SIGNOFF PASS at each, 28,
29 and 29 items), proved B0 equal to A0, ran the project's own checks on
each layout (7, 8 and 7 passed) and wrote the three hand-off folders. It
took 1 h 43 min on 8 threads, with a largest process of 10.7 GB and at most
21.9 GB of the machine's memory in use. A0's and B0's final DEFs are byte for
byte those of release 1.0 (md5 69d21bea... and 89b2a086...), and the grade's
is that of run g5600-5 (md5 6a4caaf9...).

Commit 8ddb436 adds the figures that release-7 recorded
(``runs/signoff.csv``, where only the grade's rows changed). The release run
was made in the same checkout, updated to 8ddb436, so no stage was built
again. It ran the sign-off command with ``--release`` on the three
configurations side by side, five jobs each, each into a folder of its own,
and took 50 minutes.

The last line of each level's run is given below.

::

   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults

First release 1.1
-----------------

A first release 1.1, commit a49757b, was signed off for release on the
layouts of run release-6 (SIGNOFF PASS at 29, 30 and 30 items). Its grade's
clock tree was built on placement estimates, which read clock arrival about
31 ps late (run g5600-clock-estimate), and A0's hand-off timing views were
written under A0's crosstalk aim. This release replaces it. A0's and B0's
layouts and figures are the same in both; the grade's layout and its figures
differ, as runs/g5600-closure.rst gives for g5600-3 and g5600-5.

CI
--

``.ci/run`` passed on a clean clone of commit 5010668, which adds this
record's first version and the README to 8ddb436, with an empty HOME, in
17.2 minutes (12 steps passed). It builds the grade only through placement
and early sign-off, so the tree stage's estimate and the routed guard of
this release are not run by CI; release-7 built them.
