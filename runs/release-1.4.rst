.. ============================================================================
.. release-1.4.rst
.. Release 1.4 of all six levels and the derivative 360
.. ============================================================================

Run release-1.4: release sign-off of all seven levels
=====================================================

Release 1.4 is commit 3c48d23. Its layouts are those of run release-11, a
single ``make signoff THREADS=8`` on a clean checkout of that commit (build
folder a link to an empty cache folder), which built A0, B0, B1, C0, C1,
the 5600 grade and the derivative 360, signed all seven off, proved B0
equal to A0 and B1, C0, C1 and the derivative each equal to its patched
synthesis and patched RTL, ran the project's own checks on each layout and
wrote the seven hand-off folders. The pin order check held the seven pin
order files to A0's, the derivative's east pins' x apart. The last lines of
its sign-off runs and own checks were::

   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS own_checks: 7 checks passed
   SIGNOFF PASS linosa_sce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 8 checks passed
   SIGNOFF PASS linosa_sce_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 9 checks passed
   SIGNOFF PASS linosa_sce_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 11 checks passed
   SIGNOFF PASS linosa_sce_c1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 9 checks passed
   SIGNOFF PASS linosa_sce_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 7 checks passed
   SIGNOFF PASS linosa_sce_360: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 11 checks passed

The run took 2 h 7 min of wall time on 8 threads, and its largest process
held 10.7 GB (``/usr/bin/time -v``). CI on a clean clone and the release
sign-off runs below ran beside it, so its time is longer than it would be
alone (release-10 alone took 1 h 39 min). The machine's memory in use was
read only at times (22 of 47 GB once, with two release runs beside it), not
logged over the run, so its peak is not known. The final DEFs are given
below by md5.

=========  ==============  ==========================================
Level      DEF md5         Same as
=========  ==============  ==========================================
A0         69d21bea...     release 1.0 to 1.3
B0         89b2a086...     release 1.0 to 1.3
5600       6a4caaf9...     release 1.1 to 1.3
B1         9353ed08...     release 1.2 and 1.3
C0         bfcfa984...     release 1.3
C1         6231d538...     release 1.3
360        4b4e84e2...     run d360-1
=========  ==============  ==========================================

1. Release sign-off
-------------------

The sign-off command ran with ``--release`` on the seven configurations,
each into its own folder, two and then three side by side with three jobs
each, in a checkout of commit 3c48d23 whose build folder was the
development build. That build holds the same seven DEFs as release-11's,
and its synthesized netlists and patched copies are those of the same
sources. Each run took 32 to 39 minutes. The last line of each level's run
is given below.

::

   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_c1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_360: 30 passed; not applicable: antenna, rebuilt, levels, faults

2. CI
-----

``.ci/run`` on a clean clone of commit 3c48d23 with an empty HOME passed
its 23 steps in 14.6 minutes, with run release-11 beside it. The
derivative's steps lay it out through placement (20 s), run its early
sign-off on that placement (73 s), its floorplan check, the check of its IR
sources against its floorplan's grid and the spare tie probe (24 s).
