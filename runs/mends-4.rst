.. ============================================================================
.. mends-4.rst
.. Layouts of the RTL whose length claims spill into the overflow store
.. ============================================================================

Run mends-4: every level on the RTL whose length claims spill
=============================================================

The claim spill (run port-defects, section 5) adds one register and one
term to the overflow store's write condition. Every level was laid out again
from it, A0 by the whole flow, B0, B1, C0 and C1 by their scripted ECOs on
the new routed databases in turn, and the grade, the derivative and D0 by
their own runs. The same runs were used to close the port-register skew
that run mends-3 left open.

1. Trials
---------

Each level was first laid out and read by sign-off's corners, parasitics,
slack, clocks and electrical checks and by the own clock check. The faults
and what changed are in the table.

=====================================  ==========================================  ==========================================
Level and reading                      Cause                                       Change
=====================================  ==========================================  ==========================================
A0 to C1, own check: port skew         the s_str_tready and s_len_ready registers  the registers that drive core_clk output
50.7 ps; D0: 45.4 ps, sign-off         take no input port, so they had no port     ports get port taps as well (flow/cts.tcl,
42.8 ps (run mends-3)                  tap and sat on leaves near the root         port_tap_groups)
A0, global route: -86.1 ps against a   the full route after the hold repair        below the floor, the setup repair runs
floor of -83 ps, on the table          detoured nets that the setup repair had     once more on the new routes, and the
read-back chain (-0.2 ps on the        just closed                                 layout is routed again (flow/route.tcl)
repair's estimate)
A0, own check: clock pin 61.0 ps at    the E6 gate drove its repeater half-way     the repeater stands at 35% of the way
the jump chain's repeater (56.7 ps     across 85 um, and the slew repair's moves   from a gate, half-way from a tap
in the flow)                           of it were legalized 12 rows off its line   (flow/clock.tcl)
C1, ECO stopped: "the needs-core       synthesis gave the decode two loads         every load of the decode moves, however
decode has 2 loads, not 3"                                                         many there are (flow/c1_eco.tcl)
grade, flow: clknet_4_0__f at 70.6 ps  a BUFx24 drove loads 80 um apart, and five  CLOCK_SPLIT: such a driver hands the far
after eight rounds                     moves of its slowest load left it there     side of its loads to a second buffer
grade, sign-off: hold -1.4 ps at FF    the s_len tap came out 33 ps after the      none of its own; gone after the split
on s_len_data                          port budget's reference                     (+3.0 ps)
grade, sign-off: port skew 46.3 ps     the port skew repair moved the s_len tap    PORT_SKEW_LATE_LIMIT=12: no move may leave
(limit 35.7); own check 47.7 ps        from 16.5 ps early to 23.6 ps late, and     a tap more than 12 ps late;
                                       found no later net for the m_len_ready      PORT_DELAY_CELL: a BUFx4 in front of a tap
                                       tap, 47.7 ps early                          that no net within reach serves
B0, B1 and C0, own check: ECO share    A0's, B0's and B1's instance counts had     the bases were renewed: 46,430, 46,651
base                                   changed                                     and 47,158
=====================================  ==========================================  ==========================================

The table below gives the readings before and after each change, on the
layout that it was tried on. Port skew is the own check's unless marked.

=====================================  ==================  ==================
Reading                                Before              After
=====================================  ==================  ==================
A0, port-register skew                 50.7 ps (mends-3)   12.5 ps
D0, port-register skew                 45.4 ps (mends-3)   21.3 ps
D0, port skew at sign-off (SS)         42.8 ps (mends-3)   35.3 ps
A0, global route before the gate       -86.1 ps            +15.9 ps
A0, worst clock pin                    61.0 ps             55.6 ps
grade, worst clock net in the flow     70.6 ps             under 56 ps
grade, port-register skew              47.7 ps             30.8 ps
grade, port skew at sign-off (SS)      46.3 ps             32.0 ps
=====================================  ==================  ==================

D0 and the derivative use none of the new options. Their DEFs came out
byte for byte the same before and after the changes to flow/clock.tcl.

2. Result
---------

Run mends-4 was one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at
commit a7a9ba5 on the development build. It laid out every level again from
the committed scripts and gave the verdicts below. Setup is at SS and hold
at the worst corner, both from sign-off; the clock check is the project's
own.

======  =================  =========  ==============  ==================================
Level   Sign-off           Setup      Hold            Own checks
======  =================  =========  ==============  ==================================
A0      PASS, 28 passed    +60.3 ps   +14.9 ps (5)    PASS (7): 55.6 ps, skew 12.5 ps
B0      PASS, 29 passed    +14.5 ps   +9.9 ps (10)    PASS (8): 55.6 ps, skew 12.5 ps
B1      PASS, 29 passed    +23.4 ps   +9.7 ps (10)    PASS (9): 55.6 ps, skew 12.4 ps
C0      PASS, 29 passed    +23.4 ps   +8.4 ps (10)    PASS (11): 55.6 ps, skew 12.4 ps
C1      PASS, 29 passed    +23.4 ps   +8.4 ps (10)    PASS (9): 55.6 ps, skew 12.4 ps
5600    PASS, 29 passed    +29.4 ps   +2.0 ps (10)    PASS (7): 57.8 ps, skew 30.8 ps
360     PASS, 29 passed    +42.4 ps   +13.7 ps (10)   PASS (11): 58.2 ps, skew 20.0 ps
D0      PASS, 29 passed    +14.0 ps   +12.9 ps (10)   PASS (12): 57.2 ps, skew 21.3 ps
======  =================  =========  ==============  ==================================

Sign-off's port skew at SS read 29.9 ps on A0 and B0, 29.7 ps on B1, 29.6
ps on C0 and C1, 32.0 ps on the grade (limit 35.7 ps), 28.0 ps on the
derivative and 35.3 ps on D0. The eleven proofs were EQUIVALENT: B0 to A0,
and B1, C0, C1, the derivative and D0 each to its patched synthesis and
that synthesis to its patched RTL. D0's macro idle check and the pin order
check passed. Bench and coverage passed on every level; 93% of all mutants
and 95% of control ones were caught, with mutants 9, 28 and 104 surviving
as in run mends-3. The ECO shares were B0's 2.03% of A0's 46,430
instances, B1's 1.15% of B0's 46,651 and C0's 0.09% of B1's 47,158
without its spares. A0's utilization is 49.3%.

The grade's hold at FF keeps 2.0 ps, where run mends-3 kept 13.4 ps. Its
worst hold end is an s_str input register (s_str_tdata[57] to
u_window_former.in_data[57]). Input ports are budgeted from a register at
the mean clock arrival, and the port skew repair moved three s_str taps
about 11 ps later, towards that mean, which leaves their registers less
hold from the port. The slack stays positive, and the grade is listed as
open with it.

3. Release run
--------------

Run release-14 was one ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on
a clean checkout of commit 0e9999d, in a checkout that holds the locked
copy beside it, so the lock check ran. It took 1 h 29 min, with a CI run
beside it for its first 20 minutes. The verdicts were::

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

The eleven proofs were EQUIVALENT. The record check passed on every level,
so every recorded figure of runs/signoff.csv was measured again, and all
eight hand-off folders were written. The DEFs are byte for byte those of run
mends-4:

========  ============  ========  ============
Level     DEF md5       Level     DEF md5
========  ============  ========  ============
A0        a47dd8c6...   C1        f9c32f08...
B0        5c1a32ca...   grade     ee4a6c6f...
B1        6a4df9b7...   360       308bb658...
C0        7b86c00b...   D0        9d3bbf81...
========  ============  ========  ============

CI (``.ci/run``, clean clone, empty HOME) passed on commit 95a708a, which
changes only run records, pictures and the integration notes against
0e9999d: 29 steps in 19.7 minutes, beside the release run.
