.. ============================================================================
.. release-1.6.rst
.. Release 1.6: every level laid out again from the mended RTL
.. ============================================================================

Run mends-1: release candidate 1.6 on the mended RTL
====================================================

The four mends of run port-defects change A0's netlist, and with it every
level, so every level was laid out again: A0 by the full flow, B0, B1, C0
and C1 by their scripted ECOs on the new routed databases in turn, and the
grade, the derivative and D0 by their own runs. The layouts that the
released settings gave on the mended netlists did not pass, and the flow was
changed in the steps below before run mends-1, one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on the development build that renewed
runs/signoff.csv. C0 and C1 were signed off again in run mends-2, and the
release run, release-13, built and signed off every level from a clean
checkout (sections 3 and 4).

1. Flow changes
---------------

=====================================  ======================================  ==========================================
Seen on the mended netlists            Cause                                   Change
=====================================  ======================================  ==========================================
A0's die sized 450.90 x 90.18 um, and  the outline was sized from the cell     A0 keeps release 1.0's outline from a
the grade's frozen check failed on     area, which grew by a row               committed file (flow/a0_outline.tcl)
its outline and all 394 pins
A0's clock pins at 77.3 ps and its     A0's released tree settings             A0 takes the later levels' port clock
port-register skew at 42.1 ps (own                                             plan and routed repair (flow/a0.mk):
check), one data pin at 137.6 ps                                               21.1 ps of skew, 54.4 ps of clock pin
lookup gate copies at 62 to 64 ps      the tree builder left copies at ICGx2   the clock repair steps a gate copy up one
after eight repair rounds              and the repair could only move loads    drive in its own threshold voltage
the grade's routed trunk at 74.7 ps,   clock leaves built to 50 ps came out    the grade and the derivative build their
the derivative's leaves at 61 to 64    slower once routed                      leaves to 40 ps; a net split that was
ps                                                                             tried loaded the trunk above it (86 ps)
                                                                               and was dropped
cfg_rst_n met logic with no buffer on  a rebuffering hung the acknowledge      every input gets a kept buffer at its
D0 (sign-off's port buffer check)      gate on the pin                         pin, with the pin's net kept; keeping
                                                                               the loads that were there instead froze
                                                                               the scan enable's tree (grade 97 to
                                                                               119 ps)
B1's ECO found no scan enable tap,     the kept port net, and a tree with      the ECOs walk the tree through inverter
C0's ECO no clock leaf within 18 um    inverter pairs; a register-port cell    pairs; C0's cfg_clk sites need a leaf in
of two sites                           52.8 um from any cfg_clk leaf           reach and near sites move towards it
scan enable pins at up to 122.9 ps     the routed repair holds scan_en by      the route stage repairs the scan enable
(grade) and 133.4 ps (B0)              case analysis; the ECO's last cells     tree alone on routed wires, and the ECO
                                       were routed after its repair            repairs twice more after its last route
one D0 scan enable pin at 93.0 ps      a net read lighter by the flow          D0's ECO holds data nets 20% under
                                                                               the limit
the grade's setup at -0.5 ps (one      a tight path after the routed repair    the grade repairs setup on its routed
path), then 21 data pins at up to      undid its slew rounds, each of which    wires first, to a 10 ps margin, and its
119.2 ps                               cost 0.5 to 2.3 ps of setup             routed repair holds data nets 5% under
                                                                               the limit, where its rounds are kept
C1's sign-off found 36 registers'       C1's change took its decode gate by     the decode is found by its cone, the 49
next states unequal to the RTL          release 1.5's synthesis name, which     flip-flops of addr_seen, wdata_seen and
                                        the mended netlist gave another gate    we_seen
=====================================  ======================================  ==========================================

C0's spare distance was then measured at 40.74 um for 16 cells, against
40 um. Run mends-2 (section 3) mends it.

Runs a0-try, grade-try and grade-try6 were layouts of single levels whose
sign-off was run in part (``signoff run --only`` with the checks named in the
table's first column, each with its own output folder), to judge a change
before the full run. Two full sign-offs of all levels were stopped when their
first levels showed the failures above, and their layouts replaced.

2. Run mends-1
--------------

Run mends-1 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the
development build at commit 0806ae6, for all eight levels, then the grade's
``make GRADE=5600 grade_signoff SIGNOFF_ARGS=--record`` at commit 0999b58
and ``make level_c0 level_c1 SIGNOFF_ARGS=--record`` at commit b0868c2,
after their last changes. The verdicts that stand were::

   SIGNOFF PASS linosa_sce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linosa_sce_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linosa_sce_b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linosa_sce_360: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linosa_sce_d0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linosa_sce_5600: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linosa_sce_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linosa_sce_c1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS own_checks: 7 checks passed      (A0, and the grade)
   PASS own_checks: 8 checks passed      (B0)
   PASS own_checks: 9 checks passed      (B1, and C1)
   FAIL own_checks: 1 of 11 checks failed (C0: spare_distance, worst 40.74 um)
   PASS own_checks: 11 checks passed     (derivative)
   PASS own_checks: 12 checks passed     (D0)
   PASS macro_idle_power: none of the 13 macros draws internal power in the idle window

The record check is not applicable in a run with ``--record``. The lock
check is not applicable on the development build, whose checkout has no
locked copy beside it; the committed project passes ``signoff lock``. The
earlier verdicts of the same run on the grade (setup -0.5 ps, then 21 data
pins over 90 ps) and on C1 (36 registers unequal) were replaced by the runs
after the fixes in section 1. The hand-off folders were written by the same
targets.

The figures are those of the README's table, and runs/signoff.csv holds
them as the record.

3. Run mends-2: C0's spare sites
--------------------------------

In run mends-1 the stage pulled the sites of groups 27 and 28 towards
their clock leaves after its site rounds, and read its own figure for the
farthest cell (34.4 um) before those pulls. The cell that lay farthest from
a spare (u_string_ctrl.u_len_path._5124_ at 285.9, 60.9 um) was 40.74 um
from group 23 and about 47 um from the pulled site of group 28.
C0's stage now moves every core_clk site again after the pulls, holding
each flip-flop group within reach of its leaf, and reads the farthest cell
on the sites that it places (``flow/c0_eco.tcl``, commit f70c549). C1 was
laid out again on the new C0 database by its unchanged script.

Run mends-2 is ``make level_c0 level_c1 SIGNOFF_ARGS=--record`` on the
development build at commit f70c549::

   SIGNOFF PASS linosa_sce_c0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS linosa_sce_c1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS own_checks: 11 checks passed      (C0)
   PASS own_checks: 9 checks passed       (C1)

======================================  ==================  ==================
C0 (C1 where it differs)                Run mends-1         Run mends-2
======================================  ==================  ==================
Farthest cell from a spare (own check)  40.74 um, 16 over   33.83 um, 0 over
Cells added besides the spares          40                  46
Setup at SS                             +28.9 ps            +28.9 ps
Hold at FF                              +10.3 ps            +10.3 ps
Worst clock pin (own check)             54.9 ps             54.9 ps
Nets C1 routed again                    9                   9
======================================  ==================  ==================

runs/signoff.csv holds C0's and C1's figures from this run.

4. Release run
--------------

Run release-13 was one ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on
a clean checkout of commit 861bea9, in a checkout that holds the locked
copy beside it, so the lock check ran. It took 1 h 21 min, and the
machine had at most 36.1 GB of 48 GB in use (sampled every 30 s, with a CI
run beside it for its first 18 minutes). The verdicts were::

   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_c1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_360: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS linosa_sce_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS own_checks: 7, 8, 9, 11, 9, 7, 11 and 12 checks passed (A0, B0, B1, C0, C1, grade, 360, D0)
   PASS macro_idle_power: none of the 13 macros draws internal power in the idle window
   PASS pin_order_check: pin order of A0, B0, 5600, b1, c0, c1, d0, 360 identical

The eleven proofs were EQUIVALENT: B0 to A0, and B1, C0, C1, the derivative
and D0 each to its patched synthesis and that synthesis to its patched RTL.
The record check passed on every level, so every recorded figure of
runs/signoff.csv was measured again. All eight hand-off folders were
written. The DEFs are byte for byte those of runs mends-1 and mends-2:

========  ============  ========  ============
Level     DEF md5       Level     DEF md5
========  ============  ========  ============
A0        53760ed5...   C1        16836aa2...
B0        11633aac...   grade     8a987484...
B1        3c03746b...   360       151b4d4a...
C0        64f27128...   D0        7afa2a9d...
========  ============  ========  ============

Mutants stood at 90% of all and 95% of control on every level, with 9, 11,
31 and 103 surviving (31 is drawn as 32 on D0). Line and branch coverage
were 100%. CI (``.ci/run``, clean clone, empty HOME) passed on the same
commit, 29 steps in 18.4 minutes.

5. Bench
--------

The release adds the short-behind-long phase to the bench's short_columns
run: 30 columns of a long string, a short one and four strings of 8 to 16
bytes, with the length after the short one offered 20 cycles late. Every
beat after a column's first must be taken after the closing length of the
window before (the encoder specification, section 4.2). On the RTL, 0 of
446 beats came early. With the held-length queue's long term forced in its
first slot, 12 of 446 did, and the bench failed. The same term forced in
the third slot, which is sign-off's mutant 103, and mutant 31 were not
caught, and both stay open.
