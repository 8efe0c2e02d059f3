.. ============================================================================
.. release-1.5.rst
.. Release 1.5 of all eight levels
.. ============================================================================

Run release-12: release 1.5, all eight levels in one clean rebuild
==================================================================

Release 1.5 is commit 6092df9. Run release-12 was a single ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` on a clean checkout of that commit (build
folder a link to an empty cache folder). It built A0, B0, B1, C0, C1, the
5600 grade, the derivative 360 and D0, signed all eight off with ``signoff
run --release`` in the sustained window, proved B0 equal to A0 and B1, C0,
C1, the derivative and D0 each equal to its patched synthesis and patched
RTL, ran the project's own checks on each layout, D0's idle power run with
its check, wrote the eight hand-off folders, and held the eight pin order
files to A0's, the derivative's east pins' x apart. The release runs of
release 1.5 are therefore those of this rebuild, each on its own level's
layout as the rebuild made it, and not separate runs on a development
build. The last lines of its sign-off runs and own checks were::

   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS own_checks: 7 checks passed
   SIGNOFF PASS linosa_sce_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 7 checks passed
   SIGNOFF PASS linosa_sce_360: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 11 checks passed
   SIGNOFF PASS linosa_sce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 8 checks passed
   SIGNOFF PASS linosa_sce_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 9 checks passed
   SIGNOFF PASS linosa_sce_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 12 checks passed
   PASS macro_idle_power: none of the 13 macros draws internal power in the idle window (within 1e-06 mW each)
   SIGNOFF PASS linosa_sce_c1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 9 checks passed
   SIGNOFF PASS linosa_sce_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 11 checks passed
   PASS pin_order_check: pin order of A0, B0, 5600, b1, c0, c1, d0, 360 identical, east x of a derivative apart

The run took 1 h 55 min of wall time. Its largest process held 10.6 GB
(``/usr/bin/time -v``), and the machine's memory in use, sampled each
minute, was at most 23.3 GB of 48 GB. CI on a clean clone of the same
commit ran beside it and passed 29 steps in 16.0 minutes. D0's hand-off
pin order file is identical to A0's.
The final DEFs are given below by md5.

=========  ==============  ==========================================
Level      DEF md5         Same as
=========  ==============  ==========================================
A0         69d21bea...     release 1.0 to 1.4
B0         89b2a086...     release 1.0 to 1.4
5600       6a4caaf9...     release 1.1 to 1.4
B1         9353ed08...     release 1.2 to 1.4
C0         bfcfa984...     release 1.3 and 1.4
C1         6231d538...     release 1.3 and 1.4
360        4b4e84e2...     release 1.4
D0         7393d3f4...     run d0-7
=========  ==============  ==========================================

1. Side by side
---------------

``make signoff`` first makes the sources, the syntheses and A0's floorplan,
which several levels read, and then runs the eight levels with four make
jobs. Each level's sign-off run takes one of two slots, a lock file in
build/slots, with four jobs. Two earlier attempts at this release did not
end:

- The first, with four levels and eight jobs each and no slots, ran the
  machine out of memory: the kernel ended the grade's and the derivative's
  sign-off runs, whose processes held 8.1 and 5.5 GB, while eight timing
  jobs of 1.5 to 2.4 GB each ran beside them. It was stopped, and the
  slots were added (commit 2fdf6d4).
- The second, on commit 2fdf6d4, ran the slots and signed A0, B0, B1, the
  grade and the derivative off (SIGNOFF PASS with 29 and 30 items), with
  at most 28.0 GB in use, before the cache folder's disk filled up with
  earlier builds of this machine; C0's, C1's and D0's runs and several own
  checks then failed to write their files. The old builds were removed and
  the run was made again from an empty folder on commit 6092df9, which
  adds only records and documents to 2fdf6d4.

2. Figures
----------

The figures of every level are in the README's table, from this run. The
seven released layouts give the figures of release 1.4 but for power and IR
drop, which are the sustained-rate figures of run sustained-power, and D0's
those of run d0-7.
