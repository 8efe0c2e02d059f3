.. ============================================================================
.. runs.rst
.. Table of layout runs of linosa_sce
.. ============================================================================

Runs
====

Each row is one run of the flow. Slack is setup at SS in func mode and hold
at the worst corner. Figures of routed runs are sign-off's, on extracted
parasitics. Earlier stages give the flow's own timer with ideal clocks
before the clock tree. A record of each run that decided something is
linked from the first column.

============================  ========  =========  ========  ========  =============  ========  =======  ===========
Run                           Commit    Stage      WNS (ps)  TNS (ns)  Hold (ps)      Overflow  Markers  Cells (um2)
============================  ========  =========  ========  ========  =============  ========  =======  ===========
`synth-1 <synth-1.rst>`_      c4b7aa5   synthesis  +10 est.  0         n/a            n/a       n/a      3,256
`place-1 <place-1.rst>`_      c4b7aa5   placement  -74.1     -6.62     n/a            0         n/a      n/a
`route-1 <route-1.rst>`_      4846f68   routed     -79.7     -0.164    +8.1           0         52       n/a
`route-2 <route-2.rst>`_      see note  routed     +44.6     0         +5.6           0         0        5,281
release-1                     1462b50   sign-off   +41.3     0         +6.5           0         0        5,260
release-2                     bd13553   sign-off   +41.3     0         +5.6           0         0        5,260
`release-3 <release-3.rst>`_  1f2fc12   sign-off   +45.0     0         +7.9           0         0        5,236
release-4                     bb99c03   sign-off   +45.0     0         +7.9           0         0        5,236
`b0-start <b0-start.rst>`_    1f2fc12   B0 report  n/a       n/a       +2.9 (10 ps)   n/a       n/a      n/a
release-5, A0                 75dc3db   sign-off   +45.0     0         +7.9           0         0        5,237
`b0-eco <b0-eco.rst>`_        75dc3db   B0 sign.   +45.0     0         +6.3 (10 ps)   0         0        5,248
release-1.0, A0               7f88b1f   release    +45.0     0         +7.9           0         0        5,237
release-1.0, B0               7f88b1f   release    +45.0     0         +6.3 (10 ps)   0         0        5,248
g5600-start_                  7f88b1f   5600 rep.  -74.0     -17.8     +2.9 (10 ps)   n/a       n/a      n/a
g5600-1_                      see note  grade      -24.3     -0.024    -1.4 (10 ps)   0         0        5,561
g5600-2_                      see note  grade      +11.5     0         +6.1 (10 ps)   0         0        5,621
g5600-3_                      see note  grade      +8.9      0         +11.7 (10 ps)  0         0        5,640
release-6, A0                 89fd44a   sign-off   +45.0     0         +7.9           0         0        5,237
release-6, B0                 89fd44a   B0 sign.   +45.0     0         +6.3 (10 ps)   0         0        5,248
release-6, 5600               89fd44a   grade      +8.9      0         +11.7 (10 ps)  0         0        5,640
g5600-4_                      see note  grade      +13.8     0         +12.3 (10 ps)  0         0        5,531
g5600-5_                      see note  grade      +13.8     0         +12.8 (10 ps)  0         0        5,532
release-7, A0                 bb02de9   sign-off   +45.0     0         +7.9           0         0        5,237
release-7, B0                 bb02de9   B0 sign.   +45.0     0         +6.3 (10 ps)   0         0        5,248
release-7, 5600               bb02de9   grade      +13.8     0         +12.8 (10 ps)  0         0        5,532
`b1-patch <b1-patch.rst>`_    7cdb408   B1 size    n/a       n/a       n/a            n/a       n/a      n/a
`b1-eco <b1-eco.rst>`_        358b8af   B1 sign.   +33.5     0         +6.6 (10 ps)   0         0        5,310
release-8, A0                 85fee9c   sign-off   +45.0     0         +7.9           0         0        5,237
release-8, B0                 85fee9c   B0 sign.   +45.0     0         +6.3 (10 ps)   0         0        5,248
release-8, B1                 85fee9c   B1 sign.   +33.5     0         +6.6 (10 ps)   0         0        5,310
release-8, 5600               85fee9c   grade      +13.8     0         +12.8 (10 ps)  0         0        5,532
`c1-patch <c1-patch.rst>`_    46bcc3c   C1 size    n/a       n/a       n/a            n/a       n/a      n/a
`c0-eco <c0-eco.rst>`_        fc528f7   C0 sign.   +33.5     0         +6.6 (10 ps)   0         0        5,370
`c1-eco <c1-eco.rst>`_        fc528f7   C1 sign.   +33.5     0         +6.6 (10 ps)   0         0        5,370
release-10, A0                3d9f8e2   sign-off   +45.0     0         +7.9           0         0        5,237
release-10, B0                3d9f8e2   B0 sign.   +45.0     0         +6.3 (10 ps)   0         0        5,248
release-10, B1                3d9f8e2   B1 sign.   +33.5     0         +6.6 (10 ps)   0         0        5,310
release-10, C0                3d9f8e2   C0 sign.   +33.5     0         +6.6 (10 ps)   0         0        5,370
release-10, C1                3d9f8e2   C1 sign.   +33.5     0         +6.6 (10 ps)   0         0        5,370
release-10, 5600              3d9f8e2   grade      +13.8     0         +12.8 (10 ps)  0         0        5,532
d360-floorplan_               f90ca3c   placement  +48.5     0         n/a            n/a       n/a      n/a
`d360-1 <d360-1.rst>`_        b82e6ea   360 sign.  +40.1     0         +12.1 (10 ps)  2         0        5,767
`d360-nodt <d360-nodt.rst>`_  b82e6ea   placement  n/a       n/a       n/a            n/a       n/a      n/a
release-11, A0                3c48d23   sign-off   +45.0     0         +7.9           0         0        5,237
release-11, B0                3c48d23   B0 sign.   +45.0     0         +6.3 (10 ps)   0         0        5,248
release-11, B1                3c48d23   B1 sign.   +33.5     0         +6.6 (10 ps)   0         0        5,310
release-11, C0                3c48d23   C0 sign.   +33.5     0         +6.6 (10 ps)   0         0        5,370
release-11, C1                3c48d23   C1 sign.   +33.5     0         +6.6 (10 ps)   0         0        5,370
release-11, 5600              3c48d23   grade      +13.8     0         +12.8 (10 ps)  0         0        5,532
release-11, 360               3c48d23   360 sign.  +40.1     0         +12.1 (10 ps)  2         0        5,767
`d0-1 <d0-1.rst>`_            see note  D0 sign.   +13.4     0         +10.9 (10 ps)  n/a       0        n/a
`d0-2 <d0-2.rst>`_            see note  D0 route   +23.7     0         n/a            n/a       0        n/a
`d0-3 <d0-3.rst>`_            see note  D0 sign.   +40.5     0         +10.8 (10 ps)  n/a       0        n/a
`d0-4 <d0-4.rst>`_            see note  D0 sign.   +15.9     0         +10.8 (10 ps)  n/a       0        n/a
`d0-5 <d0-5.rst>`_            see note  D0 sign.   +40.5     0         +10.8 (10 ps)  n/a       0        n/a
`d0-6 <d0-6.rst>`_            see note  D0 route   +43.0     0         n/a            n/a       0        n/a
`d0-7 <d0-7.rst>`_            ad513d0   D0 sign.   +52.7     0         +10.5 (10 ps)  8         0        5,832
release-12, A0                6092df9   release    +45.0     0         +7.9           0         0        5,237
release-12, B0                6092df9   release    +45.0     0         +6.3 (10 ps)   0         0        5,248
release-12, B1                6092df9   release    +33.5     0         +6.6 (10 ps)   0         0        5,310
release-12, C0                6092df9   release    +33.5     0         +6.6 (10 ps)   0         0        5,370
release-12, C1                6092df9   release    +33.5     0         +6.6 (10 ps)   0         0        5,370
release-12, 5600              6092df9   release    +13.8     0         +12.8 (10 ps)  0         0        5,532
release-12, 360               6092df9   release    +40.1     0         +12.1 (10 ps)  2         0        5,767
release-12, D0                6092df9   release    +52.7     0         +10.5 (10 ps)  8         0        5,832
mends-1_                      0806ae6   sign-off   +58.5     0         +11.5 (10 ps)  n/a       0        5,305
mends-1, B1                   0806ae6   B1 sign.   +29.0     0         +10.5 (10 ps)  n/a       0        n/a
mends-1, C0                   b0868c2   C0 sign.   +28.9     0         +10.3 (10 ps)  n/a       0        n/a
mends-1, C1                   b0868c2   C1 sign.   +28.9     0         +10.3 (10 ps)  n/a       0        n/a
mends-1, 5600                 0999b58   grade      +2.3      0         +13.6 (10 ps)  n/a       0        n/a
mends-1, 360                  0806ae6   360 sign.  +15.4     0         +14.5 (10 ps)  n/a       0        n/a
mends-1, D0                   0806ae6   D0 sign.   +30.6     0         +13.7 (10 ps)  n/a       0        n/a
mends-2, C0                   f70c549   C0 sign.   +28.9     0         +10.3 (10 ps)  n/a       0        n/a
mends-2, C1                   f70c549   C1 sign.   +28.9     0         +10.3 (10 ps)  n/a       0        n/a
release-13, A0                861bea9   release    +58.5     0         +16.5          n/a       0        5,305
release-13, B0                861bea9   release    +58.5     0         +11.5 (10 ps)  n/a       0        5,310
release-13, B1                861bea9   release    +29.0     0         +10.5 (10 ps)  n/a       0        5,373
release-13, C0                861bea9   release    +28.9     0         +10.3 (10 ps)  n/a       0        5,432
release-13, C1                861bea9   release    +28.9     0         +10.3 (10 ps)  n/a       0        5,432
release-13, 5600              861bea9   release    +2.3      0         +13.6 (10 ps)  n/a       0        5,818
release-13, 360               861bea9   release    +15.4     0         +14.5 (10 ps)  n/a       0        5,882
release-13, D0                861bea9   release    +30.6     0         +13.7 (10 ps)  n/a       0        5,852
mends-3_                      467d981   sign-off   +21.2     0         +9.4           n/a       0        5,776
mends-3, B0                   467d981   B0 sign.   +20.7     0         +10.1 (10 ps)  n/a       0        5,799
mends-3, B1                   467d981   B1 sign.   +22.9     0         +10.1 (10 ps)  n/a       0        5,857
mends-3, C0                   467d981   C0 sign.   +24.7     0         +9.9 (10 ps)   n/a       0        5,922
mends-3, C1                   467d981   C1 sign.   +24.7     0         +9.9 (10 ps)   n/a       0        5,922
mends-3, 5600                 467d981   grade      +9.9      0         +13.4 (10 ps)  n/a       0        6,228
mends-3, 360                  467d981   360 sign.  +30.2     0         +13.7 (10 ps)  n/a       0        6,334
mends-3, D0                   467d981   D0 sign.   +0.2      0         +14.1 (10 ps)  n/a       0        6,393
mends-4_                      a7a9ba5   sign-off   +60.3     0         +14.9          n/a       0        5,823
mends-4, B0                   a7a9ba5   B0 sign.   +14.5     0         +9.9 (10 ps)   n/a       0        5,841
mends-4, B1                   a7a9ba5   B1 sign.   +23.4     0         +9.7 (10 ps)   n/a       0        5,902
mends-4, C0                   a7a9ba5   C0 sign.   +23.4     0         +8.4 (10 ps)   n/a       0        5,961
mends-4, C1                   a7a9ba5   C1 sign.   +23.4     0         +8.4 (10 ps)   n/a       0        5,961
mends-4, 5600                 a7a9ba5   grade      +29.4     0         +2.0 (10 ps)   n/a       0        6,218
mends-4, 360                  a7a9ba5   360 sign.  +42.4     0         +13.7 (10 ps)  n/a       0        6,349
mends-4, D0                   a7a9ba5   D0 sign.   +14.0     0         +12.9 (10 ps)  n/a       0        6,474
release-14, A0                0e9999d   release    +60.3     0         +14.9          n/a       0        5,823
release-14, B0                0e9999d   release    +14.5     0         +9.9 (10 ps)   n/a       0        5,841
release-14, B1                0e9999d   release    +23.4     0         +9.7 (10 ps)   n/a       0        5,902
release-14, C0                0e9999d   release    +23.4     0         +8.4 (10 ps)   n/a       0        5,961
release-14, C1                0e9999d   release    +23.4     0         +8.4 (10 ps)   n/a       0        5,961
release-14, 5600              0e9999d   release    +29.4     0         +2.0 (10 ps)   n/a       0        6,218
release-14, 360               0e9999d   release    +42.4     0         +13.7 (10 ps)  n/a       0        6,349
release-14, D0                0e9999d   release    +14.0     0         +12.9 (10 ps)  n/a       0        6,474
============================  ========  =========  ========  ========  =============  ========  =======  ===========

.. _g5600-start: g5600-start.rst
.. _g5600-1: g5600-closure.rst
.. _g5600-2: g5600-closure.rst
.. _g5600-3: g5600-closure.rst
.. _g5600-4: g5600-closure.rst
.. _g5600-5: g5600-closure.rst
.. _d360-floorplan: d360-floorplan.rst
.. _mends-1: release-1.6.rst
.. _mends-3: mends-3.rst
.. _mends-4: mends-4.rst

route-2 used the RTL as it stood between commits 4846f68 and ee91c1d and the
layout scripts of commit 9ed067b. DRC and LVS were not run on route-1 or
route-2. release-1 and release-2 are described in the record of release-3,
which they led to. release-2's figures are those of its report.json, whose
routed netlist failed equivalence on one output bit. release-4 repeated
release-3 after the last pending row was removed and ended in SIGNOFF PASS.

The RTL freeze and the frozen outline are recorded in `rtl-freeze <rtl-freeze.rst>`_.

The release sign-off of the layouts of release-8, on commit 58770e1, is
recorded in `release-1.2 <release-1.2.rst>`_. B1's patch, bench and ECO are
recorded in `b1-patch <b1-patch.rst>`_, `b1-bench <b1-bench.rst>`_ and
`b1-eco <b1-eco.rst>`_.

C1's sizing, C0's and C1's ECOs and the release 1.3 bench are recorded in
`c1-patch <c1-patch.rst>`_, `c0-eco <c0-eco.rst>`_, `c1-eco <c1-eco.rst>`_
and `bench-1.3 <bench-1.3.rst>`_. The c0-eco and c1-eco rows are the
development runs of ``make c0_signoff`` and ``make c1_signoff`` with
``--record`` at commit fc528f7. release-10 is one ``make signoff`` on a
clean checkout that built and signed off all six levels, and its release
sign-off is recorded in `release-1.3 <release-1.3.rst>`_. The earlier
release-9, on commit fc528f7, built the same six DEFs and signed off five
levels, but C1's sign-off failed on files that the target did not build;
the same record gives the cause and the fix.

release-5 is one ``make signoff`` on a clean checkout, which built and signed
off both revisions. The b0-eco row is its B0 level, and the record gives the
ECO's before-and-after figures. release-1.0 is ``signoff run --release`` on
both configurations of the release commit, on the layouts of release-5, and
is recorded in `release-1.0 <release-1.0.rst>`_.

mends-1 is the development sign-off of all eight levels laid out again
from the mended RTL, with ``--record``: one ``make signoff`` at commit
0806ae6 for all eight levels, then the grade's sign-off at commit 0999b58
and C0's and C1's at commit b0868c2, after their last fixes. Its first row is A0 and B0 (B0's hold at 10 ps; A0's is
+16.5 ps at 5 ps). The flow changes that the mended netlists needed, the
runs that showed them, and the release run are recorded in `release-1.6
<release-1.6.rst>`_; the mends themselves in `port-defects
<port-defects.rst>`_. mends-2 signed C0 and C1 off again, with
``--record``, after C0's spare sites were moved; the same record gives the
cause. release-13 is the release run of release 1.6, one ``make signoff``
with ``--release`` on a clean checkout of commit 861bea9 that built and
signed off all eight levels, recorded in the same file.

mends-3 is the development sign-off of all eight levels laid out again from
the RTL that counts zero-length strings, with ``--record``: one ``make
signoff`` at commit 467d981. Its first row is A0 (hold at 5 ps). It signed
off A0, B0, B1, C0, C1, the grade and the derivative, and failed D0 on
port skew, and the own clock check failed on port-register skew on every
level but the grade and the derivative. A first pass at commit 8285c89, the
causes of its faults and the flow changes that followed are recorded in
`mends-3 <mends-3.rst>`_; the RTL mend itself in `port-defects
<port-defects.rst>`_, section 4.

mends-4 is the development sign-off of all eight levels laid out again from
the RTL whose length claims spill into the overflow store, with
``--record``: one ``make signoff`` at commit a7a9ba5. Its first row is A0
(hold at 5 ps). It signed off all eight levels, and every own check passed.
The trials before it, the flow changes that they led to, and release-14,
the release run of release 1.7 on a clean checkout of commit 0e9999d, are
recorded in `mends-4 <mends-4.rst>`_; the RTL mend itself in `port-defects
<port-defects.rst>`_, section 5.

Other records are listed below.

- `tests-1 <tests-1.rst>`_: bench tests for the surviving mutants, the
  reset-release counts and the streaming assertion.
- `clock-nets <clock-nets.rst>`_: the clock-net transition repair after
  routing, and the steps that were tried and dropped.
- `worst-paths <worst-paths.rst>`_: the worst setup and hold paths of
  release-5 at both levels, the clock-pin margin and where the B0 repair
  landed.
- `latency-trace <latency-trace.rst>`_: the write latency and the drain
  delay traced in RTL simulation, and the drain delay corrected to 3 cycles.
- `release-1.1 <release-1.1.rst>`_: the release sign-off of all three
  levels on the layouts of release-7 (SIGNOFF PASS at 29, 30 and 30 items),
  which replaces a first one on the layouts of release-6.
- `crosstalk <crosstalk.rst>`_: the flow's timing of the release layouts
  with and without crosstalk, against sign-off.
- `g5600-clock-estimate <g5600-clock-estimate.rst>`_: the clock tree stage's
  estimate of every clock net against its extraction after routing.
- `sustained-power <sustained-power.rst>`_: the seven released layouts signed
  off again for power and IR drop over the workload run's traffic window,
  with each level's split, the macros' ce duty and its worst setup path.

The runs g5600-1 to g5600-3 were made on the working tree between commits
7f88b1f and bdc1c9b, and their layouts are the settings that each section of
the record names. release-6 is one ``make signoff`` on a clean checkout of
commit 89fd44a, which built and signed off all three levels. g5600-4 and
g5600-5 were made on the working tree at commit 229f210 with the edits of
commit 1daa0eb; g5600-4 failed sign-off's transition check on one pin
(91.3 ps against 90 ps), which g5600-5 mended. Their figures are from
sign-off's slack, electrical and clocks checks alone. release-7 is one
``make signoff`` on a clean checkout of commit bb02de9, which built and
signed off all three levels; A0's and B0's DEFs are those of release 1.0 and
the grade's that of g5600-5.

The derivative 360's floorplan, placement and buffer arrangement are
recorded in `d360-floorplan <d360-floorplan.rst>`_, its layout and sign-off
in `d360-1 <d360-1.rst>`_, and the spare tie check on a placement made
without the dont_touch in `d360-nodt <d360-nodt.rst>`_. Run d360-1 is the
only layout run of the derivative: it met every target at the first
attempt. Its overflow column gives the 2 tracks of its global route's final
congestion report. The same report of A0's release route stage also gives
2 and the grade's 4, which the rows above give as 0. Its detailed route
ended with no marker. d360-1's sign-off
read the working tree that commit b82e6ea then recorded.

Release-11, one ``make signoff`` on a clean checkout of commit 3c48d23,
built and signed off all seven levels. The six released DEFs are those of
release-10 and the derivative's that of d360-1. The release sign-off of
these layouts, on the same commit, is recorded in
`release-1.4 <release-1.4.rst>`_.

Revision D0's layout runs d0-1 to d0-6 were made on the working tree
between commits e238cb1 and ad513d0, each in a folder of its own or in
build/d0, with the settings that each record names; their figures are
sign-off's where the row says "D0 sign." and the route stage's own where it
says "D0 route". The row of d0-6 is its last trial, tF, whose settings are
D0's. Run d0-7 rebuilt tF's layout with the committed settings of commit
ad513d0, to the same DEF. Its overflow column gives the 8 tracks of its
global route's last report; its detailed route ended with no marker.

Release-12, one ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of commit 6092df9, built and signed off all eight levels, each sign-off a
release run; the seven released DEFs are those of release-11 and D0's that
of d0-7. Its record is `release-1.5 <release-1.5.rst>`_.

