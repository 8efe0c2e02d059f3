.. ============================================================================
.. release-1.2.rst
.. Release 1.2 of A0, B0, B1 and the 5600 grade
.. ============================================================================

Run release-1.2: release sign-off of all four levels
====================================================

Release 1.2 is commit 58770e1. Its layouts are those of run release-8, a
single ``make signoff`` on a clean checkout of commit 85fee9c (build folder
a link to an empty cache folder), which built A0, B0, B1 and the 5600
grade, signed all four off, proved B0 equal to A0 and B1 equal to the
patched synthesis and the patched RTL, ran the project's own checks on each
layout and wrote the four hand-off folders. The last lines of its sign-off
runs and own checks were::

   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS own_checks: 7 checks passed
   SIGNOFF PASS linosa_sce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 8 checks passed
   SIGNOFF PASS linosa_sce_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 9 checks passed
   SIGNOFF PASS linosa_sce_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 7 checks passed

The run took 1 h 5 min on 8 threads. Its largest process held 11.0 GB, and
at most 20.8 GB of the machine's memory was in use, with a CI run beside it
for part of the time. The final DEFs are given below by md5.

=========  ==============  ==========================================
Level      DEF md5         Same as
=========  ==============  ==========================================
A0         69d21bea...     release 1.0 and 1.1
B0         89b2a086...     release 1.0 and 1.1
5600       6a4caaf9...     release 1.1 (run g5600-5)
B1         9353ed08...     run b1-eco
=========  ==============  ==========================================

Commit 58770e1 adds only run records to 85fee9c, so the release run was
made in the same checkout, updated to 58770e1, and no stage was built again.
It ran the sign-off command with ``--release`` on the four configurations,
each into a folder of its own: A0, B0 and B1 side by side with four jobs
each, and the grade after A0. A0, B0 and B1 took 24 to 25 minutes, the grade
25 minutes after A0, and the whole release run 51 minutes. With three runs
side by side, up to 42.2 GB of the machine's 47 GB was in use, so four side
by side were not tried.

The last line of each level's run is given below.

::

   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
--

``.ci/run`` on a clean clone with an empty HOME runs B1's lock, design and
bench checks on the patched copy (``make b1_bench``) and the early sign-off
of B1's constraints on its synthesized netlist (``make b1_early``). B1's
coverage and mutants, its layout, its proofs and its full sign-off are left
to ``make signoff``, as A0's, B0's and the grade's layouts are, because they
need the routed B0 database, which CI does not build. CI passed on commit
f9f2a04 in 9.4 minutes and on commit c057f92, which adds the README and
this record to 58770e1, in 8.7 minutes (14 steps each).
