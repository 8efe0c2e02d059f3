.. ============================================================================
.. d0-6.rst
.. Trials on D0's clock-net transition
.. ============================================================================

Run d0-6: clock-net transition after routing
============================================

Run d0-5 missed the 60 ps clock-net limit by the project's check, on two
kinds of net that the route stage's clock repair cannot size: a copy of a
register gate that the tree builder had already made an ICGx8DC, which
drives its registers directly, and a trunk net whose BUFx24 feeds four
macro taps up to 100 um away. Seven layouts were made side by side, each
``make d0_layout d0_eco THREADS=4`` in a folder of its own
(``PNR_DIR=build/d0-tN/pnr``), with one or two settings changed against run
d0-3. Their stages that do not route run at any thread count to the same
layout (run d0-3), so the trials stand for the committed build. The table
gives the route stage's setup and the clock nets that its last report left
over the 56 ps aim, on the flow's own extraction.

====  ================================================  ==========  ==========================================
Run   Change against d0-3                               Setup (ps)  Clock nets over 56 ps at the end
====  ================================================  ==========  ==========================================
t6    tree leaves built to 45 ps (trial setting)        +24.0       a lookup register gate's net 70.1 ps, 3 more
t7    as t6, and three macro taps a tree net            +17.1       the jump chain's e6 gate net 65.3 ps, 1 more
tA    three macro taps a tree net                       +15.3       a leaf net 77.4 ps, the window gate copy 63.9
tB    register sinks moved towards their gate           +33.1       the trunk net 60.6 ps, 3 more under 60
tC    tA and tB                                         +12.8       a leaf net 77.4 ps, 2 more
tD    tB, and eight repair rounds                       +43.8       a leaf net 67.1 ps after the port taps moved
tE    tD, and macro taps within 80 um                   +43.0       a leaf net 60.3 ps after the port taps moved
tF    tE, and the repair again after the port taps      +43.0       none
====  ================================================  ==========  ==========================================

A tighter tree (t6, t7) and fewer macro taps a net (t7, tA, tC) each moved
the miss to another net and cost setup. Moving a register sink towards its
gate, a fifth of the way and at most 10 um a round (tB), mended the window
gate's copy; eight rounds (tD) and the 80 um reach (tE) mended the trunk
net; and the port skew step, which feeds the port taps from later tree
nets, then loaded a leaf net over the aim, which a repair after it mends
(tF).

Decision: tF's settings are D0's (flow/d0.mk): macro taps within 80 um at
any number a net, and the route stage's clock repair with sink moves
(CLOCK_MOVE_SINKS), eight rounds (CLOCK_SLEW_ROUNDS) and a second pass after
the port taps (CLOCK_SLEW_AFTER_SKEW). Each is a setting of the shared
scripts that A0 and the other builds do not set (run d0-7).
