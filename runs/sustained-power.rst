.. ============================================================================
.. sustained-power.rst
.. Power and IR of every released level at the sustained rate
.. ============================================================================

Run sustained-power: the released layouts in the traffic window
===============================================================

Up to release 1.4 sign-off's power check took its activity from the whole
workload run of the bench, 40.1 us, of which the traffic runs from
33,743.6 to 39,726.2 ns (the bench's FIGURE traffic_start_ns and
traffic_end_ns). 85% of the run is table load and idle time, so the released
power was not the sustained rate, and the static IR check ran at that power.
From commit e238cb1 the common sign-off file takes the window from those two
FIGURE lines (the architecture plan, section 15).

The seven released layouts were signed off again in that window, on the
development build, whose DEFs are byte for byte those of release 1.4:
``signoff run signoff/NAME.toml --only power,ir --record -j 4`` for each of
the seven configurations, two side by side, at commit e238cb1. Each run took
about 12 minutes. The --record runs renewed the power figures of
runs/signoff.csv. Both checks passed on every level. The same figures came
out of runs of the same commands without --record, and again in the clean
rebuild of release 1.5.

1. Power and IR drop
--------------------

The table gives each level's power and worse-rail static IR drop, release
1.4's over the whole run against this run's over the traffic window. The
window is 5,982.6 ns (5,128.0 ns on the grade, at 714 ps).

=======  ==============  ==============  =============  =============
Level    Power, 1.4      Power, window   IR drop, 1.4   IR drop,
         (mW)            (mW)                           window
=======  ==============  ==============  =============  =============
A0       82.04           95.41           1.63%          1.71%
B0       82.05           95.44           1.63%          1.71%
B1       82.18           95.59           1.63%          1.71%
C0       82.24           95.65           1.63%          1.71%
C1       82.24           95.65           1.63%          1.71%
5600     94.95           111.42          1.77%          1.79%
360      82.04           95.73           1.69%          1.71%
=======  ==============  ==============  =============  =============

The 3% limit holds on every level, and so does the 2% goal, with 0.21 to
0.29 points to spare. The drop barely moves, since the macros, whose power
hardly changes, draw most of the current at the macro columns, where the
worst drop stands.

2. Where the power goes
-----------------------

The split of the window's power by sign-off's groups is given below. The
macros are given by their timing views (internal, switching and leakage
power) and by the power that the limits state for IR analysis, which the
check adds: 31.8 mW on every level but the grade, 37.1 mW on the grade. The
groups include their leakage, which is given apart too.

=======  ========  ========  =====  ==========  =============  =======
Level    Macros,   Macros,   Clock  Sequential  Combinational  Leakage
         views     stated
=======  ========  ========  =====  ==========  =============  =======
A0       45.11     31.80     4.72   7.62        6.17           1.69
B0       45.11     31.80     4.72   7.62        6.19           1.69
B1       45.11     31.80     4.76   7.70        6.21           1.69
C0       45.11     31.80     4.78   7.75        6.21           1.69
C1       45.11     31.80     4.78   7.75        6.21           1.69
5600     52.39     37.10     5.30   8.75        7.89           1.74
360      44.89     31.80     4.60   7.66        6.79           1.69
=======  ========  ========  =====  ==========  =============  =======

Over the whole run release 1.4 gave A0 75.68 mW in the macros, 3.16 mW in
the clock, 2.26 mW sequential and 0.95 mW combinational. In the window the
standard cells (clock, sequential and combinational) rise from 6.4 to
18.5 mW, and the macros by 1.2 mW, their switching at the data pins. 42.0 mW
of the macros' view power is their clock: 1.345 pJ each edge, whatever ce
does, for 13 macros at 1.2 GHz, in every cycle.

3. Macro ce duty
----------------

The share of the window in which each macro's ce is high, from sign-off's
activity, is the same on every level and given below. Over the whole run
the architecture plan gives 15.5% for the lookup tables and 10.5% for the
output buffers.

===========================  =====  ================
Macros                       Count  ce high, window
===========================  =====  ================
Lookup tables                8      99.97%
Output-buffer pair 0         2      70.6%
Output-buffer pair 1         2      69.9%
Length store                 1      0%
===========================  =====  ================

The length store is never accessed in the window, since the length path
bypasses it whenever m_len is ready.

4. Worst setup paths
--------------------

The window moves no timing figure. Each level's worst setup path at SS, by
the same commit's full sign-off, is that of release 1.4, listed below.

=======  ========  ==========================================================
Level    Slack     Path
=======  ========  ==========================================================
A0, B0   +45.0 ps  ``u_string_ctrl.u_len_scanner.g_spare[2].run[0]`` to
                   ``run[23]``, the length scanner's spare-end counter
B1, C0,  +33.5 ps  ``u_reg_core.u_sync_req.sync_second`` to
C1                 ``u_reg_core.core_rdata[27]``, the counter read
5600     +13.8 ps  ``m_len_ready`` to the enable of a copy of the length
                   output's register gate
360      +40.1 ps  ``u_string_ctrl.u_len_input.in_data[3]`` to the enable of
                   a copy of a length scanner record gate
=======  ========  ==========================================================
