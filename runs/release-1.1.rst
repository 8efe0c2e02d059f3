.. ============================================================================
.. release-1.1.rst
.. Release 1.1 of A0, B0 and the 5600 grade
.. ============================================================================

Run release-1.1: release sign-off of all three levels
=====================================================

Release 1.1 is commit a49757b. Its layouts are those of run release-6, a
single ``make signoff`` on a clean checkout of commit 89fd44a, which built
A0, B0 and the 5600 grade, signed all three off (SIGNOFF PASS at each, 28,
29 and 29 items), proved B0 equal to A0, ran the project's own checks on
each layout and wrote the three hand-off folders. It took 1 h 35 min on 8
threads, with a largest process of 9.4 GB. A0's and B0's final DEFs are byte
for byte those of release 1.0, and the grade's is that of run g5600-3.
Commit a49757b adds the figures that release-6 recorded (``runs/signoff.csv``,
where only the grade's rows are new). The release run was made in the same
checkout, updated to a49757b, so no stage was built again. It ran the
sign-off command with ``--release`` on the three configurations side by
side, five jobs each, each into a folder of its own.

The last line of each level's run is given below.

::

   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three levels ended in SIGNOFF PASS with the release bars set and no
item open, and the record check found each level's figures within their
bounds in ``runs/signoff.csv``. The release runs took 52 minutes side by
side. CI passed on commit bdc1c9b in 11.2 minutes. The later code change,
the hand-off's threshold voltages in ``tools/handoff.mk``, is not run by CI
and was built by release-6.
