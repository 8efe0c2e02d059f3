.. ============================================================================
.. release-3.rst
.. Full A0 sign-off from a clean checkout
.. ============================================================================

Run release-3: A0 sign-off from a clean checkout
================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was run on a clean checkout
of commit 1f2fc12. It synthesized, placed, built the clock tree, routed,
finished and wrote the hand-off views, ran the sign-off command on the
result and then the project's own checks. The whole run took 13.6 minutes.

Cause and fix before this run
-----------------------------

Two earlier release runs on the same scripts found two flow faults, which
the routed-netlist checks exposed and the earlier stages did not.

- release-1 (commit 1462b50): each clock tap buffer carried the
  same name as its net. The netlist reader refused the routed netlist, so
  equiv, rtl, structure, crossings, gatesim, power and ir could not run, and
  38 tap nets lost their parasitics. The nets are now named apart.
- release-2 (commit bd13553): equiv and rtl found m_code_tdata[7] unequal to
  the RTL, and gate simulation failed every run on that bit. After the clock
  tree the scan chains are stitched again in leaf order, and the scan_out
  port was moved by reconnecting the buffer in front of it. That buffer also
  fed the port inverter of m_code_tdata[7], whose output then came from the
  m_code_tdata[5] flop. The buffer is now reused only when the port is its
  only load.

Sign-off excerpt
----------------

The command's summary for this run::

   SIGNOFF FAIL linosa_sce (not signed off): 27 passed; failed: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail pending/*: nothing fails under the pending row
           linosa_sce:electrical: remove the row

Every check passed. electrical failed only on the pending row left from
release-2 (three scan_en pins at 123.4 ps), which this layout no longer
needed, and the row was removed afterwards. Lines from ``report.json``:

==============================  ============
Figure                          Value
==============================  ============
setup_slack_func_SS_ns          +0.0450
setup_slack_func_TT_ns          +0.1782
hold_slack_func_SS_ns           +0.0303
hold_slack_func_FF_ns           +0.0079
setup_slack_shift_SS_ns         +5.2713
clock_slew_ps (TT)              42.1
clock_skew_ns                   0.0517
port_skew_ns                    0.0317
router_violations               0
drc_violations                  0
ir_drop_pct                     1.63
power_mw                        82.0
placed_cells                    35,345
synth_cells                     25,371
cell_area_um2                   5,236
utilisation_pct                 50.6
die_width_um x die_height_um    449.55 x 89.91
window_rate                     0.9997
==============================  ============

The project's own checks on the same layout::

   PASS scan_flush: 8 chains, 96 bits each through every chain, 985 shift cycles
   PASS reset_xcheck: 6 control outputs known in all 949 core_clk samples after a 40 ns reset
   PASS clock_check: worst clock-pin slew 55.7 ps (limit 60), 0 over, 0 unclocked;
        port-register skew core_clk 39.4/41.6 ps, cfg_clk 25.1/250.0 ps
   PASS slvt_share: SLVT 0.00% of cells, hold buffers 0.57% of standard-cell area
   PASS latency: 15 cycles to m_code less 2 of drain (doc/interface.rst) is 13 cycles to the write, limit 13

Notes
-----

Paths through the SRAM macros rest on their typical-only timing view with a
10% derate, so their slack is an estimate. The DRC deck ran on 81 of the
die's 405 windows, as the command samples large dies, and 32,040 markers of
rules that stock blocks also break were not judged. antenna is not
applicable because the kit has no antenna rules.

Repeat
------

Run release-4 repeated ``make signoff THREADS=8`` on a clean checkout of
commit bb99c03, which removed the pending row and recorded this run's
figures in ``runs/signoff.csv``. It built the same layout and ended in::

   SIGNOFF PASS linosa_sce: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS own_checks: 5 checks passed
