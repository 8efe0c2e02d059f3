.. ============================================================================
.. release-1.3.rst
.. Release 1.3 of A0, B0, B1, C0, C1 and the 5600 grade
.. ============================================================================

Run release-1.3: release sign-off of all six levels
===================================================

Release 1.3 is commit 3d9f8e2. Its layouts are those of run release-10, a
single ``make signoff`` on a clean checkout of that commit (build folder a
link to an empty cache folder), which built A0, B0, B1, C0, C1 and the 5600
grade, signed all six off, proved B0 equal to A0 and B1, C0 and C1 each
equal to its patched synthesis and patched RTL, ran the project's own
checks on each layout and wrote the six hand-off folders. The last lines of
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

The run took 1 h 39 min on 8 threads, and its largest process held 10.6 GB.
Up to three release sign-off runs and the end of release-9 ran beside it,
and the machine's memory in use reached 47.6 of 48.3 GB once, for about a
minute, with four sign-off runs at once; no process was stopped. Its own
peak could not be told apart. Release-9 alone took 1 h 41 min, with a
largest process of 10.9 GB. The final DEFs are given below by md5.

=========  ==============  ==========================================
Level      DEF md5         Same as
=========  ==============  ==========================================
A0         69d21bea...     release 1.0, 1.1 and 1.2
B0         89b2a086...     release 1.0, 1.1 and 1.2
5600       6a4caaf9...     release 1.1 and 1.2
B1         9353ed08...     release 1.2
C0         bfcfa984...     runs c0-eco and release-9
C1         6231d538...     runs c1-eco and release-9
=========  ==============  ==========================================

1. release-9
------------

An earlier ``make signoff`` on a clean checkout of commit fc528f7, run
release-9, built the same six DEFs and signed off A0, B0, B1 and C0
(``SIGNOFF PASS`` with 29, 30, 30 and 30 checks). C1's sign-off failed on
missing files: ``make signoff`` did not build C1's patched copy and
synthesized netlist, because C1's metal-only layout is made from C0's
database alone and nothing else needed them. Commits 200cd10 and 3d9f8e2
add each revision's synthesis as a prerequisite of its sign-off and its
proofs, and run release-10 repeated the whole build on them.

2. Release sign-off
-------------------

The sign-off command ran with ``--release`` on the six configurations, each
into a folder of its own, two side by side with three jobs each, in a
checkout of commit 3d9f8e2 whose build folder was release-9's. That build
holds the same six DEFs as release-10's, and ``make c1_synth`` added C1's
patched copy and synthesized netlist, byte for byte those of the
development runs. Each run took 31 to 37 minutes. A0 and B0 first ran
on commit 8e389f5, before the fix, and passed with the same lines; they were
run again on 3d9f8e2 so that all six verdicts are that commit's. The last line of each level's run is given
below.

::

   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_c1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults

3. CI
-----

``.ci/run`` on a clean clone with an empty HOME runs C0's and C1's lock,
design and bench checks on their patched copies (``make c0_bench``,
``make c1_bench``) and the early sign-off of their constraints on their
synthesized netlists (``make c0_early``, ``make c1_early``), beside B1's.
Their layouts, proofs, coverage, mutants and full sign-off are left to
``make signoff``, which CI does not run. CI passed on commit fc528f7 in
12.9 minutes (18 steps), with run release-9 beside it, and on commit
3d9f8e2 in 10.5 minutes, with the last release sign-off runs beside it.
