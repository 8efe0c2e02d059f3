.. ============================================================================
.. d0-1.rst
.. First layout of revision D0
.. ============================================================================

Run d0-1: D0 laid out with A0's macro tap reach
===============================================

``make d0_layout THREADS=8`` was run on D0's patched synthesis (26,352
cells, 6,563 registers, 13 ICGx8DC macro gates), with A0's stage scripts,
A0's outline and pins by query, the derivative's spare placement and port
clock plan, and the macro gates fixed beside their macros' clock pins by
flow/macro_gates.tcl (farthest 2.5 um). The clock tree fed each gate's input
from a tree net within A0's 60 um tap reach, at most two taps on one net,
chosen by the arrival at the macro pin. The whole layout took about five
minutes. Sign-off ran on it in full but for the checks after the timing
ones, which were stopped once the run had decided.

1. Result
---------

The route stage ended at +1.6 ps of setup by its own timer, with 0 router
markers. Sign-off's timing passed, at +13.4 ps of setup at SS and +10.9 ps
of hold at FF. Its electrical check failed on six pins, the worst at
189.3 ps at SS, all on one net of scan_en's buffer tree (from
clkgate_enable27525 to the SE pin of ``g_lookup[6].u_lookup.u_gate_e3`` and
a tree buffer), which the route stage's last repair had left.

The worst setup path at SS runs from ``g_lookup[2].u_lookup.follow_e4[3]``
through the row compare to ``g_lookup[2].u_lookup.match[5]``, at +13.4 ps,
the lookup table's read path, whose macro clock came out 8 ps later than
A0's lead asks.

2. Macro clock leads
--------------------

The tree stage's report gives each macro's clock lead over its registers'
mean arrival, against the 60 ps aim. The gates' inputs need the lead plus
the gate's own delay, about 50 ps, so the taps had to reach tree nets about
110 ps ahead of the registers. The east macros found none within 60 um at
two taps a net.

=====================  ===============  ==========================
Macros                 Lead (ps)        Tap net, distance
=====================  ===============  ==========================
Lookup tables          31.1 to 91.3     37 to 57 um
Output-buffer pair 0   54.4 and 63.3    16 and 20 um
Output-buffer pair 1   14.4 and 15.9    5 and 54 um
Length store           1.2              28 um
=====================  ===============  ==========================

3. Against C1
-------------

C1's figures are those of release 1.4 (run release-11).

===============================  ==================  ==================
Figure                           C1                  D0, run d0-1
===============================  ==================  ==================
Setup WNS at SS                  +33.5 ps            +13.4 ps
Hold WNS at FF (10 ps)           +6.6 ps             +10.9 ps
Data-net transition at SS        81.0 ps, 0 over     189.3 ps, 6 pins over
Macro clock leads                55.0 to 96.9 ps     1.2 to 91.3 ps
===============================  ==================  ==================

4. Decision
-----------

The macro taps are given a reach of their own (run d0-2), and the scan_en
net is left to the next layouts.
