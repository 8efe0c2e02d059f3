.. ============================================================================
.. route-1.rst
.. First routed layout and its sign-off timing
.. ============================================================================

Run route-1: clock tree, routing and sign-off timing
====================================================

The RTL of commit 4846f68 (24,297 cells, 5,927 flip-flops) was taken
through the clock tree, global and detailed routing and the GDS merge, and
sign-off was run on it for slack, electrical and clocks only. The route and
finish scripts of this run were still being written, so the layout is not
reproduced exactly by any commit.

Stage by stage
--------------

The table below gives setup at SS as each stage's own timer reported it,
and last the sign-off figure on extracted parasitics.

=================================  ===============  ==============
Stage                              WNS (ps)         TNS (ns)
=================================  ===============  ==============
Placement                          -35.6            -0.9
Clock tree                         -62.3            -6.4
Global route, after repair         -493             -89
Detailed route (router's estimate) -404             -51
Sign-off, func, SS                 -79.7            -0.164
=================================  ===============  ==============

The router's own timer was several hundred picoseconds more pessimistic
than sign-off, so its slack gate before detailed routing had to be
overridden by hand.

Sign-off excerpt
----------------

Lines from ``report.json`` of that run::

   setup_slack_func_SS_ns   -0.0797   (5 of 13,467 endpoints)
   setup_slack_func_TT_ns    0.1046
   hold_slack_func_FF_ns     0.0081
   setup_slack_shift_SS_ns   5.2528
   clock_latency_ns          0.2996
   port_skew_ns              0.0392   (limit 0.0417)
   clock_slew_ps            96.2      (12 pins over 60 ps at TT)

Electrical failed on 2,244 pins, almost all scan_en loads (worst 424 ps),
because repair left the case-analysis port unbuffered. cfg_rst_n,
m_code_tready and m_len_ready met logic without a port buffer. The router
left 52 markers, 51 of them on M6 at x 120 to 160 um and y 0 to 20 um, at
the south end of the channel between lookup macros 2 and 3.

Diagnosis
---------

- The worst sign-off path runs from the E4 register through the compare
  and the four-way select to the match register of a lookup unit, with 11
  logic levels and about 180 ps of buffering.
- The held-beat clock gates of the window former were late at the clock
  tree: 340 ps of decision logic, up to 115 ps of gate setup and a gated
  clock 70 ps early.
- M6 is the only east-west layer over the lookup macros, and the channel
  between lookup pair 1's macros carried 1,462 crossing nets, most of them
  the eight 128-bit read-back buses into the core-side register logic.
- Hold buffers were 2,681 cells, 3.73% of standard-cell area, after the
  scan chains were stitched again in clock-tree leaf order (400 scan hold
  misses before, 33 after).

Not checked
-----------

Only slack, electrical and clocks were run. No DRC, LVS, power or IR
figure comes from this run.
