.. ============================================================================
.. d360-floorplan.rst
.. Floorplan record of the derivative 360
.. ============================================================================

Run d360-floorplan: the derivative's floorplan and placement
============================================================

``make d360_floorplan`` and ``make d360_place`` were run at commit f90ca3c
with ``THREADS=8``. The floorplan reads C1's patched synthesis
(build/c1/synth/linosa_sce.v), A0's pins from A0's floorplan with the east
pins moved to the new edge (flow/outline_query.tcl with
``OUTLINE_WIDTH=359.64``), the derivative's targets (flow/d360_floorplan.tcl)
and the spare placement (flow/spares.tcl). The density figures come from
``scripts/zone_density.py`` on the placed DEF of the same run and on the
routed DEF of run d360-1. The congestion figures are the placement stage's
trial route and the route stage's global route of run d360-1.

1. Outline
----------

The floorplan found the outline from the outline file and the derivative's
settings. The table gives its figures from the floorplan log.

==============================  ====================================
Figure                          Value
==============================  ====================================
Die                             359.640 x 89.910 um, 32,335 um2, 4.00
Core                            357.480 x 87.750 um, 1.08 um inside
Cells with scan flops           4,347.4 um2
Taps and end caps               226.7 um2 (343 taps, 7,430 end caps)
Macros                          14,395.9 um2
Utilization                     60.47%
==============================  ====================================

Utilization is the specification's: cells with scan flops and taps, plus
macros, over the core. The plan expected about 61%, against 48% on A0.

2. Zones and macros
-------------------

The table gives each zone in um of core x and the macros that it holds, with
their die x. The lookup zone stands 0.833 um west of the plan's 32 to
243.8 um. At 32 um the pairs stood 21.617 um west of A0's, and one M5 strap
of the grid fell on the west edge of lookup macro 4, where the grid
generator left 109 of its vias to the macro's M4 supply pins out
(PDN-0110). At 31.167 um every lookup macro stands exactly 21.6 um west of
A0's, two M7 pitches and four M5 pitches, and meets the straps as on A0.
The generator then leaves no via out.

=======  ================  ==================================================
Zone     x (um of core)    Macros (die x, um)
=======  ================  ==================================================
West     0 to 31.2         none
Lookup   31.2 to 243.0     fakeram_256x128 pairs at 32.267 / 63.987,
                           86.707 / 118.427, 141.147 / 172.867,
                           195.587 / 227.307: 15 um channels, 6 um gaps,
                           west macro MY
Chain    243.0 to 290.0    none
Buffer   290.0 to 357.5    fakeram_256x64 pairs at 291.080 / 315.800, one
                           flush south (y 1.104) and one flush north
                           (y 46.752), 8 um channel; fakeram7_256x32 at
                           338.200, y 46.752, flush north, 12 um from the
                           core's east edge
=======  ================  ==================================================

3. Density by zone
------------------

Standard-cell area by zone, against the area of the placement rows that the
zone holds (macros, halos and cut rows left out; taps, end caps and fillers
not counted). A cell counts in the zone of its centre.

=======  ============  ==================  ==================
Zone     Row area      Placed (d360-1)     Routed (d360-1)
=======  ============  ==================  ==================
West     2,651.7 um2   1,058.2 um2, 39.9%  1,146.2 um2, 43.2%
Lookup   5,623.5 um2   2,742.3 um2, 48.8%  2,855.0 um2, 50.8%
Chain    3,952.6 um2   723.8 um2, 18.3%    727.2 um2, 18.4%
Buffer   2,359.3 um2   989.3 um2, 41.9%    1,038.5 um2, 44.0%
=======  ============  ==================  ==================

The chain zone holds the placement density limit of 45% that the place
stage sets between the last lookup macro and the first buffer macro, and the
crossbar spreads over it. The lookup zone's rows are its channels and gaps,
as on A0.

4. Spare groups and ID pairs
----------------------------

The 36 groups and eight ID pairs were placed at the end of the floorplan and
fixed, under dont_touch, ahead of the tie-fanout repair. The cfg_clk groups
0 and 1 stand at the register port (core x 7.1 um, y 63.9 and 80.1 um), the
ID pairs beside them at core x 12 um, and the other groups by farthest point
over the rows. The farthest row point lies 29.4 um from a group by the
script's plan. On the routed layout of run d360-1 the spare distance check
reads 28.89 um at worst, against the bound of 40 um.

5. IR estimate of the stacked buffer column
--------------------------------------------

The column holds the four fakeram_256x64 macros, 1.8 mW each by the locked
limits' macro power, 7.2 mW in 41.44 um of length. A0's single row spreads
the same 7.2 mW over about 88 um, in the south half of the core.

The estimate takes only the grid's pattern, the macro power and C1's
sign-off, nothing of the derivative's routing. It compares the loads of the
grid's segments with A0's, since the pattern is the same. Each macro keeps its own M5 straps
across its M4 supply pins, three of each net over its 16.72 um, so the M5
segments carry what they carry on A0. Over the column, about four M7 straps
of each net share 10.3 mA at 0.7 V, each fed every 20 um along the full
87.75 um height, which is about 0.59 mA a 20 um segment. On A0 about eight
straps share the same current over the south 42 um only, which is about
0.61 mA a segment. The drop at the column should therefore stay near what
A0's buffer row reads. In the sign-off of C1 (release-10), whose grid and
macro power are A0's, the worst VDD drop over the buffer row (x = 340 to
440 um) is 7.9 to 8.2 mV, 1.2% of 0.7 V. The estimate for the column was
about 8 mV, under the 14 mV of the 2% goal.

The sign-off of run d360-1 reads 8.6 mV (VDD) and 8.4 mV (VSS) at worst
over the column (x = 291 to 333 um). The block's worst drop, 11.8 mV
(1.69%) on VSS and 11.3 mV on VDD, lies at the length store
(x = 342 um), which stands beside the column and keeps its own 0.6 mW.

6. Buffer arrangement
---------------------

The stacked column was kept, and the fallback (A0's single south row with
the chain logic north of it) was not built.

- The placement stage's trial route drew no crowded place in the congestion
  map.
- The global route ended with 2 tracks of overflow on 2 gcell edges, as A0's
  did. Its seven congestion markers lie at the south end of lookup macro 1
  (x = 63 to 81 um, y = 5.7 to 14.3 um), one track over each, and none lies
  in the buffer zone.
- The buffer zone's density is 41.9% at placement, within the plan's 40 to
  45%.
- Setup at placement was +48.5 ps with ideal clocks, on the path from
  ``u_string_ctrl.u_len_scanner.g_spare[1].run[4]`` to ``run[28]`` of the
  length scanner's spare counts (the scanner's own registers, not a spare
  cell), and the routed layout meets every target of B0's limits (run
  d360-1).
- The column's IR drop is 8.6 mV, as estimated.
