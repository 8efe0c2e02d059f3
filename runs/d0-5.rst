.. ============================================================================
.. d0-5.rst
.. D0 after the scripted ECO on run d0-3's routed layout
.. ============================================================================

Run d0-5: B0's ECO on D0's routed layout
========================================

``make d0_layout d0_eco THREADS=8`` rebuilt run d0-3's layout in
build/d0/pnr, to the same DEF (md5 f3d5a0ff), and ran B0's scripted ECO
(flow/eco.tcl, which repairs hold and transition on a routed database and
holds the clock trees) on it into build/d0/eco. The ECO added 4 cells and
resized 4, 0.02% of the layout's 50,477 instances, and left 0 router
markers. ``make d0_signoff THREADS=8 SIGNOFF_ARGS=--record`` then proved the
ECO's netlist equal to D0's patched synthesis and that to D0's patched RTL
(EQUIVALENT twice), signed the level off, ran the own checks and the idle
power run, and wrote D0's row of runs/signoff.csv.

1. Sign-off
-----------

``SIGNOFF PASS linosa_sce_d0: 29 passed``, with antenna, rebuilt, levels,
faults and record not applicable (the record had no D0 row yet). The
electrical check now passed, the eight scan_en pins of run d0-3 mended. The
worst setup path at SS stayed that of run d0-3, from ``m_len_ready`` to
``u_string_ctrl.u_len_output.skid_valid``, at +40.5 ps.

The own checks passed 10 of 12. ``clock_check`` failed: 11 clock pins over
60 ps at SS on sign-off's parasitics, the worst 62.7 ps at
``u_window_former.win_col_end``, on the net of a copy of the window former's
register gate that the tree builder had already given its largest cell
(ICGx8DC). The route stage's clock repair had left it at 63.8 ps and the
trunk net ``clknet_3_2_0_core_clk``, which fed four macro taps from a
BUFx24, at 60.6 ps. ``macro_gates`` failed too, on a fault of the check,
which read the routed DEF's wire points as pins; it was mended and passes
on this layout (2.5 um at worst).

2. Power
--------

Sign-off's power in the traffic window was 89.54 mW against C1's 95.65 mW,
6.1 mW lower, with the length store's internal power 0 and each buffer
macro's 2.27 to 2.29 mW against 3.23 mW. IR drop was 1.56% against C1's
1.71%. The idle run (``make d0_idle_power``, the window set to the bench's
idle phase, 40,199.4 to 40,532.6 ns) gave 37.47 mW, of which 33.48 mW in the
macros, and scripts/macro_idle_power.py passed: no macro drew internal power
there.

3. Against C1
-------------

===============================  ==================  ==================
Figure                           C1 (release 1.4)    D0, run d0-5
===============================  ==================  ==================
Setup WNS at SS                  +33.5 ps            +40.5 ps
Clock pin transition, own check  58.0 ps             62.7 ps, 11 over 60
Power, traffic window            95.65 mW            89.54 mW
IR drop, traffic window          1.71%               1.56%
===============================  ==================  ==================

Decision: the clock-net transition miss is mended in the flow, not taken
(run d0-6).
