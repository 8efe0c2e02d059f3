.. ============================================================================
.. clock-nets.rst
.. Clock-net transition at the tree's own buffer inputs
.. ============================================================================

Run clock-nets: clock-net transition at the tree's buffer inputs
================================================================

The specification's requirements hold clock nets to 60 ps at SS in both
steppings. The sign-off command applies the clock-path limit at the sinks
(register, gate and macro clock pins), where A0 read 55.7 ps. The project's
clock check (``scripts/clock_check.tcl``) now also reads the input pin of
every buffer and gate on a clock net. On the A0 layout of commit 15415d8,
with the parasitics of the A0 sign-off, it failed: eight such pins were over
60 ps, on two nets.

=========================================  =====================  =====  ==========  ==========
Net (A0 layout of 15415d8, SS)             Driver                 Loads  Worst (ps)  Worst load
=========================================  =====================  =====  ==========  ==========
``clknet_1_0__f_u_jump_chain__0428_``      BUFx12f at x = 160.7   3      68.8        leaf buffer at x = 106.2
``clknet_5_0__f_core_clk``                 BUFx12f at x = 51.8    11     64.6        port tap at x = 2.6
=========================================  =====================  =====  ==========  ==========

Cause
-----

The first net is the level-1 net of the jump chain's E6 clock gate. One
BUFx12f drives three leaf buffers spread over 106 um of the strip. The driver's
own output edge was 45.8 ps, and the wire added the rest. The second net
feeds five port-register taps at the west edge, 50 um from its driver, and
six tree buffers. The tree and the taps are placed on placement estimates.
These read both nets well under 45 ps, while the extracted routes read them
over 60 ps, so neither step could see the miss.

The flow's own extraction of the routed layout, read by the tables alone,
gave 67.3 ps and 63.8 ps on the same pins, 1.5 ps and 0.8 ps below the
sign-off's. The repair therefore works on extracted wires after routing.

Fix
---

After detailed routing, the route stage (``flow/route.tcl``, procedures in
``flow/clock.tcl``) extracts the wires. It then sizes up one step the driver
of each clock net that has an input pin over 56 ps, with BUFx24 as the
largest size. Where the driver is already at the largest size, it moves the
slowest load buffer a fifth of the way, at most 10 um, towards the driver.
The touched cells are legalised and their nets routed again, and the wires
extracted anew, for up to four rounds. On the A0 layout it sized five
drivers in the first round (four BUFx12f to BUFx16f, one BUFx6f to BUFx8)
and two in the second (to BUFx24). In rounds three and four it moved the
jump chain's west leaf buffer 10 um each time.

The table compares the A0 layout of 15415d8 with a build of the commit that
added the repair (run ``exp-clk4``). Both columns were read by the project's
clock check on a SPEF of the flow's own extraction, so they differ from the
sign-off figures above by a little.

==========================================  ===========  ===========
Figure (flow's extraction, SS)              Before       After
==========================================  ===========  ===========
Worst clock-net input pin                   67.2 ps      57.2 ps
Clock-net input pins over 60 ps             9            0
core_clk port-register skew (own check)     37.7 ps      38.4 ps
Setup WNS, flow's timer by the tables       +36.9 ps     +36.9 ps
Router markers                              0            0
==========================================  ===========  ===========

The figures that count are those of the sign-off command and the project's
clock check on the sign-off's parasitics in the release run; see the README
and ``release-1.0``.

Steps that were tried and dropped
---------------------------------

Each was tried on the A0 layout and measured as stated. All changes were taken
back before the next step.

=================================================  ==========================================================
Step                                               Result
=================================================  ==========================================================
Double width and spacing on 49 trunk nets          68.8 to 66.0 ps; setup 32.5 ps
Tree buffers every 60 um in the tree builder       jump chain net cured; port-tap nets rose to 81.5 ps
 and double-width trunks
The same and BUFx24 at the tap-feeding drivers     59.9 ps, but port-register skew 46.2 ps over the 41.6 ps
                                                   limit, and a data net at 121.1 ps
Port taps 12 ps early and a slew margin            64.9 ps; skew 43.5 ps; hold 1.8 ps
One tap for each tree net                          58.2 ps; port-register skew 58.2 ps, because the taps'
                                                   aims were missed by up to 70 ps
One tap for each tree net and buffers every 60 um  58.3 ps; skew 58.6 ps; scan_en at 122.9 ps
A 10 ps penalty for a tap on a net that has one    64.8 ps; skew 48.9 ps
After sizing, wires of twice the width and         the rerouted jump chain net came out at 85.5 ps
 spacing on the jump chain net
After sizing, the driver moved towards the         no gain: 59.3, 59.4, then 60.6 ps on the flow's extraction
 slowest load
=================================================  ==========================================================

The first four rows ran before the placed scan chains got a file of their own
(commit c4eca22). A rerun of the clock tree stage then read its own output,
so those rows also changed the scan order and are only indicative.
