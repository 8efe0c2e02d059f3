.. ============================================================================
.. integration.rst
.. Integration notes for the chip team
.. ============================================================================

==================================
linosa-sce integration notes
==================================

.. sectnum::
   :depth: 2

Block
=====

linosa-sce is one instance of the string encoder, a flat hard block in ASAP7
with one level named ``linosa_sce``. Its outline is a 5:1 rectangle with the
long edges north and south, where it abuts the decompressor slice and the DMA
buffer. The outline and the pins are fixed at RTL freeze. The function, the
floorplan and the budgets are given in the encoder specification, and every
port and register in the interface specification.

Revisions
=========

The block is delivered in six revisions, A0, B0, B1, C0, C1 and D0, a speed
grade and a derivative. A0 is the routed layout that the flow builds from the netlist. B0 is
made from the A0 database by a scripted ECO, which adds or resizes cells to
meet the limits of the B0 stepping. A0 and B0 have the same function,
outline, pins, macros, clock tree and scan chains, and the pin order files
of both must be identical (Pin order file). B1 adds the ESCAPES counter to
B0 by a functional ECO (Revision B1). C0 adds spare cells and
metal-programmable ID bits to B1 (Revision C0), and C1 is a metal-only
change on C0 (Revision C1). The derivative 360 is C1 laid out again in a
smaller slot, for a die with sixteen instances (Derivative 360).

The limits that differ between the revisions are listed below. B0 reads the
A0 constraints of each mode and then one file of its own, which changes only
these limits. Every other constraint, the port budgets included, is the same
in both.

==============================  ==========  ==========
Limit                           A0          B0
==============================  ==========  ==========
Hold uncertainty, both clocks   5 ps        10 ps
Max transition, data nets       120 ps      90 ps
Max transition, clock nets      60 ps       60 ps
==============================  ==========  ==========

A chip at the B0 stepping must use B0, and one at the A0 stepping can use
either. Every B0 limit is equal to or tighter than the A0 one and setup is
timed against the same constraints, so B0 is built to meet the A0 limits as
well. The sign-off figures of both revisions from one clean rebuild (run
mends-1) are given below.

====================================  ================  ================
Figure at SS unless named             A0                B0
====================================  ================  ================
Setup WNS, func                       +58.5 ps          +58.5 ps
Hold WNS at FF, own uncertainty       +16.5 ps (5 ps)   +11.5 ps (10 ps)
Hold WNS at FF, 10 ps uncertainty     +11.5 ps          +11.5 ps
Worst data-net transition             95.0 ps           81.9 ps
Worst clock-net transition            54.6 ps           54.9 ps
core_clk port-register skew           26.6 ps           26.7 ps
====================================  ================  ================

At 10 ps hold uncertainty A0 keeps +11.5 ps, so it meets the B0 hold limit
too. Its data nets exceed 90 ps, so it does not meet B0's transition
limit. The port-register skew is the project's own check on the sign-off's
parasitics.

Timing with crosstalk
=====================

Sign-off times both revisions by the cell tables on its own extraction,
without crosstalk, and every figure and budget in these notes rests on that
reading. The layout flow can also read its extraction of a routed layout
with crosstalk, which is the layout tool's default after detailed routing.
The flow's crosstalk readings of the release 1.0 layouts are given below
for information only. They are no target of either revision, and no limit
applies to them. The A0 layout is read with the A0 constraints and the B0
layout with the B0 constraints.

=================================  ==========  ==========  ==========  ==========
Figure at SS unless named          A0 flow,    A0          B0 flow,    B0
                                   crosstalk   sign-off    crosstalk   sign-off
=================================  ==========  ==========  ==========  ==========
Setup WNS, func                    -94.1 ps    +45.0 ps    -141.1 ps   +45.0 ps
Setup TNS, func                    -41.3 ns    0           -42.4 ns    0
Setup endpoints that fail          1,098       0           1,099       0
Hold WNS at FF, own uncertainty    -12.0 ps    +7.9 ps     -13.4 ps    +6.3 ps
Worst data-net transition          115.4 ps    117.2 ps    80.8 ps     82.5 ps
Worst clock-net transition         57.2 ps     57.9 ps     57.2 ps     58.0 ps
=================================  ==========  ==========  ==========  ==========

Read by the tables on the same extraction, the flow gives +36.9 ps of setup
on both layouts and +10.3 ps (A0) and +8.7 ps (B0) of hold at FF. Crosstalk
therefore moves setup by 131 ps on A0 and 178 ps on B0. It leaves the worst
data-net transition as it is and moves no clock net's by more than 0.4 ps.
A top whose own analysis adds crosstalk should expect the block's internal
paths to read about this much worse. The clock-net figures of the sign-off
columns are the project's clock check on the sign-off's parasitics. The
figures come from run crosstalk.

Speed grade 5600
================

The 5600 grade pairs the encoder with a DDR5-5600 controller, whose 1:2 DFI
clock runs core_clk at 714 ps (1.4 GHz). It is the frozen RTL implemented
again, as the sign-off level ``linosa_sce_5600``, and it drops into A0's slot
on the die. Its outline (449.55 x 89.91 um), pin positions, pin order and
port list are A0's, which its sign-off configuration proves against the A0
DEF, and its pin order file is identical to A0's. Function, latency in
cycles, port budgets in ps, modes, corners and scan architecture are A0's.
The macros, cells, clock trees and scan chains are the grade's own.

The limits that differ from A0 and B0 are listed below. The grade reads A0's
constraints of each mode with the core_clk period as the one difference, and
then B0's file.

===============================  ==========  ==========  ==========
Limit                            A0          B0          5600
===============================  ==========  ==========  ==========
core_clk period                  833 ps      833 ps      714 ps
Hold uncertainty, both clocks    5 ps        10 ps       10 ps
Max transition, data nets        120 ps      90 ps       90 ps
Max transition, clock nets       60 ps       60 ps       60 ps
Port-register skew, core_clk     41.6 ps     41.6 ps     35.7 ps
Macro power for IR, 256x128      3.0 mW      3.0 mW      3.5 mW
Macro power for IR, 256x64       1.8 mW      1.8 mW      2.1 mW
Macro power for IR, 256x32       0.6 mW      0.6 mW      0.7 mW
===============================  ==========  ==========  ==========

The grade's sign-off figures of run mends-1 are given below, at SS
unless named.

======================================  ==================
Figure                                  5600
======================================  ==================
Setup WNS, func                         +2.3 ps
Hold WNS at FF, 10 ps uncertainty       +13.6 ps
Worst data-net transition               78.3 ps of 90 ps
Port-register skew, sign-off            22.7 ps of 35.7 ps
Port-register skew, own check           23.1 ps of 35.7 ps
Worst clock-net transition, own check   54.4 ps
SLVT share of cells                     15.12%
Hold buffers, of cell area              1.04%
Static IR drop, worse rail              1.79%
Power at the sustained rate (714 ps)    112.9 mW
======================================  ==================

A top at 1.4 GHz must take the grade's views from ``build/handoff/5600/``.
The port budgets are the same as A0's in ps, so the top's side of each port
keeps the same delays, in a shorter period. The flow's crosstalk reading of
the grade's routed layout, given as information for A0 and B0, was not
taken: the grade's route stage reads its routed wires by the tables alone.
The grade's clock tree is built on estimates from the extraction rules, and
its routed wires are repaired for setup to a 10 ps margin before the last
routed repair, which holds data nets 5% under their limit. The figures come
from run mends-1.

Revision B1
===========

B1 is B0 with one more register, ESCAPES, made by an all-layer ECO on B0's
routed database (run b1-eco). It is the sign-off level ``linosa_sce_b1``,
signed off at B0's limits. Its outline, pins, pin order, ports, macros and
clock tree cells are B0's, which its sign-off configuration proves against
B0's DEF, and its pin order file is identical to A0's. The new flip-flops
join B0's clock trees as sinks only. The differences that software sees are
given in the interface specification (Revision B1): ID reads 0x5CE00101,
ESCAPES reads at 0x0040, and a read of 0x0040 during a core reset ends with
RESET_ERROR. Latency, throughput, resets, modes and port budgets are B0's.

The ECO added 510 instances, sized 17 and moved 9 of B0's, and removed
none, 1.20% of B0's 44,554 instances (run mends-1). The scan chains keep
their ports, and the 64 new flip-flops joined four of them, so their lengths
change (Scan).
Test must load B1's chain list, ``linosa_sce_scan_chains.txt`` in the b1
hand-off folder, and not B0's.

B1's sign-off figures are given below against B0's, at SS unless named
(run mends-1).

======================================  ==============  ==============
Figure                                  B0              B1
======================================  ==============  ==============
Setup WNS, func                         +58.5 ps        +29.0 ps
Setup WNS, func, TT and FF              +176.5, +220.3  +174.1, +220.1
Hold WNS at FF, 10 ps uncertainty       +11.5 ps        +10.5 ps
Worst data-net transition               81.9 ps         81.9 ps
Worst clock-net transition, own check   54.9 ps         54.9 ps
Port-register skew, sign-off            26.7 ps         26.4 ps
Port-register skew, own check           26.7 ps         23.0 ps
Static IR drop, worse rail              1.62%           1.66%
Power at the sustained rate             95.0 mW         95.2 mW
Hold buffers, of cell area              0.86%           0.86%
======================================  ==============  ==============

B1's worst setup path runs from the register core's state register
(``u_reg_core.state[0]``) to ``core_rdata[3]``, through the read select that
the ECO extended for ESCAPES. A top that takes B1 must take its views from
``build/handoff/b1/``: its netlist, parasitics and Liberty views differ from
B0's, although its ports, pins and budgets do not.

Revision C0
===========

C0 is B1 with 36 spare-cell groups and the low byte of ID on tie cells, made
by an all-layer ECO on B1's routed database (run c0-eco). It is the sign-off
level ``linosa_sce_c0``, signed off at B0's limits. Its function is B1's,
and ID reads 0x5CE00101 as on B1. Its outline, pins, pin order, ports,
macros, clock tree cells and every cell of B1 are B1's, in B1's places,
which its sign-off configuration proves against B1's DEF. Only fillers gave
way. The spare flip-flops join B1's clock trees as sinks only. C0 needs new
base-layer masks, and every later change that its spares can carry needs
metal masks only.

On their layouts of run mends-1, C0's and C1's sign-off figures are the
same, with setup +28.9 ps at SS, hold +10.3 ps at FF, 81.9 ps on the worst
data net, 54.9 ps at the worst clock pin by the own check and 26.3 ps of
port-register skew by sign-off. A top that takes C0 or C1 must take its views from
``build/handoff/c0/`` or ``build/handoff/c1/``, whose netlists and
parasitics differ from B1's.

Spare groups
------------

Each group holds two INVx2, two BUFx4, two NAND2x1, two NOR2x1, an
AOI22x1, an OAI22x1, an XOR2x2, an AND2x2, a TIELOx1 and, in groups 0 to 29,
an SDFHx1 scan flip-flop, all RVT. Every input of a group is on its
TIELOx1 (the tie method: one tie-low cell a group), the flip-flop's SE is on
scan_en and its SI on its scan chain, and every output is open. The instance
names are ``g_spare[k].u_group.<cell>``, with ``u_inv_0``, ``u_inv_1``,
``u_buf_0``, ``u_buf_1``, ``u_nand_0``, ``u_nand_1``, ``u_nor_0``,
``u_nor_1``, ``u_aoi22``, ``u_oai22``, ``u_xor``, ``u_and``, ``u_tie`` and
``g_flop.u_flop``. The spares are counted on their own, 498 cells, and are
not part of the block's cell count.

The groups, their places (the mean of their cells' centres) and the clock
leaf of each flip-flop are listed below. Groups 0 and 1 are clocked by
cfg_clk, the others by core_clk, each from a leaf of the port's tree and
never behind a clock gate. Groups 30 to 35 stand where no such leaf passes
within reach and have no flip-flop. The ECO placed the groups with every
standard cell within 34.6 um (Manhattan) of a group by its own count, and
the project's spare check reads 33.8 um, against the specification's 40 um
(run mends-4).

=====  =======  =======  =====  ========================================
Group  x (um)   y (um)   Cells  Flip-flop clock and leaf
=====  =======  =======  =====  ========================================
0        42.30    35.00  14     cfg_clk clknet_leaf_14_cfg_clk
1         2.60    62.60  14     cfg_clk port_clock_tap_wire_17
2        52.10    88.20  14     core_clk clknet_leaf_93_core_clk
3       267.90    84.90  14     core_clk clknet_leaf_120_core_clk
4       187.00    84.50  14     core_clk clknet_leaf_116_core_clk
5       312.30    20.50  14     core_clk clknet_leaf_122_core_clk
6       386.60    85.20  14     core_clk clknet_leaf_132_core_clk
7         6.40    25.80  14     core_clk port_clock_tap_wire_2
8       216.10    86.00  14     core_clk clknet_leaf_120_core_clk
9        42.50    66.10  14     core_clk clknet_leaf_97_core_clk
10       41.30    13.10  14     core_clk clknet_leaf_86_core_clk
11       72.40    45.40  14     core_clk clknet_leaf_110_core_clk
12      426.30    47.50  14     core_clk port_clock_tap_wire_11
13       83.60    79.20  14     core_clk clknet_leaf_107_core_clk
14      133.50     5.30  14     core_clk clknet_leaf_108_core_clk
15      215.00    31.70  14     core_clk clknet_leaf_117_core_clk
16      286.70    74.50  14     core_clk clknet_leaf_121_core_clk
17      106.60    41.20  14     core_clk clknet_leaf_92_core_clk
18      187.70     4.20  14     core_clk clknet_leaf_114_core_clk
19      338.60    47.80  14     core_clk clknet_leaf_122_core_clk
20      327.60    78.90  14     core_clk clknet_leaf_124_core_clk
21      240.50    22.30  14     core_clk clknet_leaf_118_core_clk
22       82.60    11.00  14     core_clk clknet_leaf_92_core_clk
23       18.90    47.80  14     core_clk port_clock_tap_wire_6
24      366.30    59.00  14     core_clk clknet_leaf_128_core_clk
25      410.00    20.80  14     core_clk clknet_leaf_130_core_clk
26      237.20    58.90  14     core_clk clknet_leaf_118_core_clk
27      388.80    32.50  14     core_clk clknet_leaf_131_core_clk
28      135.70    74.70  14     core_clk clknet_leaf_113_core_clk
29      273.20    18.80  14     core_clk clknet_leaf_119_core_clk
30      438.30    78.90  13     -
31      443.60    20.40  13     -
32      161.00    39.60  13     -
33      363.00    15.90  13     -
34      290.80    53.00  13     -
35      186.30    44.40  13     -
=====  =======  =======  =====  ========================================

ID bits
-------

Bits [7:0] of ID come from eight pairs of tie cells,
``u_reg_port.g_id[k].u_id_bit.u_high`` (TIEHIx1) and
``u_reg_port.g_id[k].u_id_bit.u_low`` (TIELOx1), which stand side by side
near the register port's read-data flops. A bit's net leaves the cell of its
value. On C0 bit 0 is on u_high and bits 1 to 7 are on u_low. A metal-only
change moves a bit by moving its net from one cell's output to the other's.

Revision C1
===========

C1 is C0 with a metal-only change (runs c1-patch and c1-eco). It is the
sign-off level ``linosa_sce_c1``, signed off at B0's limits. Every instance
of C0, fillers included, keeps its master, place and orientation, which its
sign-off configuration proves against C0's DEF (base layers frozen, and cells
added, removed, resized and moved all 0). Only the signal routing layers
differ, so C1 takes C0's base-layer masks. Its scan chains are C0's.

The change for software is given in the interface specification (Revision
C1). ID reads 0x5CE00102. A counter read (0x0030 to 0x0040) that starts
while STATUS.CORE_IN_RESET reads 1 returns 0 without RESET_ERROR, where B1
and C0 set RESET_ERROR. A register dump during a core reset therefore
reports no port fault on C1. A counter read already sent to the core when a
core reset comes still ends with RESET_ERROR, and so does a TABLE_CMD write
of 1 or 2 during a core reset.

The change took two spares of group 0, ``g_spare[0].u_group.u_nand_1`` and
``g_spare[0].u_group.u_and``, which gate the register port's needs-core
decode, and moved ID bits 0 and 1 between their tie cells. Eight nets were
routed again, and no other net's wiring changed (run mends-4). Every other
spare, 35 of the 36 groups whole and group 0 less those two gates, is free
for later changes.

Derivative 360
==============

The derivative 360 is C1's function and netlist laid out again for a die
that carries sixteen encoder instances in two rows and gives each one a slot
of 359.64 x 89.91 um. It is the sign-off level ``linosa_sce_360``, signed off
at B0's limits. Its ports, registers, ID (0x5CE00102), behaviour and port
budgets are C1's (the interface specification, Derivative 360). Its layout
is built from C1's patched synthesis without an ECO, so its macros and
cells stand in places of their own, and its clock trees and scan chains are
its own, with their own lengths. A top that takes the derivative must take
its views from ``build/handoff/360/``.

Slot and pins
-------------

The slot has A0's height and is 89.91 um shorter. Its figures are given
below against A0's, in um from the die's lower-left corner.

==================================  ====================  ====================
Figure                              A0                    Derivative 360
==================================  ====================  ====================
Die                                 449.55 x 89.91        359.64 x 89.91
Die area (um2)                      40,419                32,335
Core, x                             1.08 to 448.47        1.08 to 358.56
Core, y                             1.08 to 88.83         1.08 to 88.83
West pins (205), edge               x = 0                 x = 0
West pins, centres                  y = 5.676 to 87.852   as A0
East pins (189), edge               x = 449.55            x = 359.64
East pins, centres                  y = 4.908 to 87.852   as A0
M7 supply straps of each net        42                    33
==================================  ====================  ====================

The pin order, the pin groups, the layer (M4) and the sides are A0's (Sides
and order). Every west pin keeps A0's place, and every east pin keeps A0's y
on the new east edge, so the top's wiring on both short edges is the same as
for A0. The north and south edges have no signal pins. The pin order file of
``build/handoff/360/`` is A0's with one difference, the x_um of the east
pins, which reads 359.598 where A0's reads 449.508 (the centre of a pin
shape that touches the east edge).

Power
-----

The supply pins are A0's pattern cut to the new core, pairs of M7 straps on
a 10.8 um pitch across the full height of the core, 0.544 um wide. VSS
straps are centred at x = 3.08 + 10.8k um and VDD straps at
x = 4.296 + 10.8k um, for k = 0 to 32.

The derivative's static IR analysis has sources of its own. It feeds the
grid at one row of points every 20 um, at y = 4.685, 24.685, 44.685, 64.685
and 84.685 um, on every M7 pin strap of each net, 165 points per net. These
stand for the crossings of the top's M8 straps. The top's M8 straps over
the slot must therefore cross every M7 pin strap of their net at least every
20 um, with vias to each M7 strap that they cross, as over A0. The top keeps
its own drop, from the bumps to the block's M7 pins, within 1%, and the
block keeps its drop within 2%.

Spare list
----------

The derivative holds C1's 36 spare groups and eight ID tie pairs as C1's
synthesis gives them, and all of them are free, since C1's decode change is
part of the derivative's netlist and uses no spare. The layout places them
before global placement and fixes them. Every group holds the cells below,
with instance names ``g_spare[k].u_group.<instance>``.

==================  =====================  ================================
Instance            Cell                   Groups
==================  =====================  ================================
u_inv_0, u_inv_1    INVx2_ASAP7_75t_R      all
u_buf_0, u_buf_1    BUFx4_ASAP7_75t_R      all
u_nand_0, u_nand_1  NAND2x1_ASAP7_75t_R    all
u_nor_0, u_nor_1    NOR2x1_ASAP7_75t_R     all
u_aoi22             AOI22x1_ASAP7_75t_R    all
u_oai22             OAI22x1_ASAP7_75t_R    all
u_xor               XOR2x2_ASAP7_75t_R     all
u_and               AND2x2_ASAP7_75t_R     all
u_tie               TIELOx1_ASAP7_75t_R    all
g_flop.u_flop       SDFHx1_ASAP7_75t_R     0 to 29
==================  =====================  ================================

The groups and the clock of their flip-flops are listed below.

=========  ======  =========================================================
Groups     Cells   Flip-flop
=========  ======  =========================================================
0, 1       14      on cfg_clk, at the register port, in chain 7
2 to 29    14      on core_clk, in the core_clk chains
30 to 35   13      none
=========  ======  =========================================================

Every spare input is on its group's TIELOx1, apart from each flip-flop's SI,
which is on its scan chain, and its SE, which is on scan_en. Every output is
open. The spare flip-flops are ordinary sinks of the clock trees and are
stitched into the chains by location, so the chain list of the derivative
holds them. The 498 spare cells are not part of the block's cell count.

The ID tie pairs are ``u_reg_port.g_id[k].u_id_bit.u_high`` (TIEHIx1) and
``u_reg_port.g_id[k].u_id_bit.u_low`` (TIELOx1), side by side beside the
register port. For ID 0x5CE00102, bit 1 is on u_high and bits 0 and 2 to 7
are on u_low. The place of each group and of each ID pair comes from the
layout and is given by name in the spare list of the hand-off folder 360,
``linosa_sce_spares.csv``: one line for each cell with its group (a number,
or ``id`` for an ID tie cell), instance, master, placement origin in um and
orientation, written from the routed DEF by ``scripts/spare_list.py``.

Revision D0
===========

D0 is C1's function with the clock of each of the 13 macros gated by that
macro's access, laid out again from its netlist in A0's outline, pin order
and macro places at B0's limits, as the 5600 grade was. It is the sign-off
level ``linosa_sce_d0``, with configuration signoff/linosa_sce_d0.toml. Its
ports, registers and behaviour are C1's, and ID reads 0x5CE00103 (the
interface specification, Revision D0). A top that takes D0 must take its
views from ``build/handoff/d0/``.

What changes for power
----------------------

Each macro is clocked only in the cycles in which it is accessed, by a clock
gate of its own that stands beside its clock pin inside the block. The
macros' timing views charge energy for every clock edge, so D0's power at the
sustained rate and at idle is lower than C1's. The saving at the sustained
rate comes from the length store and the output buffers' idle cycles,
because the lookup tables are read in nearly every cycle of traffic. At
idle, with the tables loaded and no traffic, no macro is clocked. The
block's idle power does not fall to zero, since the macro power stated for
IR analysis and the macros' leakage remain. The figures at both rates are
given in the README's D0 column.

The gates are open while scan_en is 1, so in shift mode every macro is
clocked as on C1. The top sees no gate at a port, and its supply design does
not change.

What stays
----------

Everything that the top wires to or relies on is kept from A0 and B0, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - On D0
   * - Outline
     - A0's, 449.55 x 89.91 um
   * - Pins
     - A0's places, order, groups, layer (M4) and sides (Sides and order).
       The pin order file of ``build/handoff/d0/`` is identical to A0's.
   * - Layers
     - signals on M1 to M7, M8 and M9 left to the top
   * - Macro places
     - A0's
   * - Power grid and IR feed points
     - A0's grid and A0's list of feed points
       (signoff/linosa_sce.power.toml), with the top's M8 straps as in Power
   * - Constraints
     - B0's, constraints/func.sdc and constraints/b0.sdc in func,
       constraints/shift.sdc and constraints/b0.sdc in shift
   * - Port budgets and clock and reset requirements
     - C1's (Port timing, Clocks and resets)

D0's cells, clock trees and scan chains are its own. Its layout is the
routed layout of build/d0/pnr after B0's scripted ECO, which mended its last
transition misses (build/d0/eco). The chains keep the
eight ports and chain 7 on cfg_clk but are stitched again on D0's layout,
so test must load D0's chain list, ``linosa_sce_scan_chains.txt`` in the d0
hand-off folder. D0 holds C1's 36 spare groups and eight ID tie pairs, placed
as on the derivative (Derivative 360, Spare list) and all free. For ID
0x5CE00103 bits 0 and 1 are on u_high and bits 2 to 7 on u_low. The places
of the groups and the ID pairs are given in the spare list of the d0
hand-off folder, ``linosa_sce_spares.csv``.

The hand-off folder ``build/handoff/d0/`` holds the same views as the other
folders (Views), with the scan chain list and the spare list. D0's sign-off
figures are given in the README's D0 column, which names the run of each
figure.

Pins
====

Sides and order
---------------

All signal pins are on M4 on the two short edges, grouped by interface, and
the long edges have none. The groups are listed below from north to south on
each edge, with a gap of two pin pitches between groups. Within a group the
pins run from north to south in the order given, and a bus runs from its
highest bit in the north to bit 0 in the south. The pin order file and the
LEF abstract give each pin's position.

====  =====  =================================================================
Edge  Order  Group
====  =====  =================================================================
West  1      register port (reg_rdata[31:0], reg_ack, reg_wdata[31:0],
             reg_addr[15:0], reg_we, reg_req)
West  2      register clock and reset (cfg_clk, cfg_rst_n)
West  3      lengths in (s_len_ready, s_len_valid, s_len_data[31:0])
West  4      core clock and reset (core_clk, core_rst_n)
West  5      string bytes (s_str_tready, s_str_tvalid, s_str_tlast,
             s_str_tkeep[7:0], s_str_tdata[63:0])
West  6      scan inputs (scan_en, scan_in[7:0])
East  1      lengths out (m_len_ready, m_len_valid, m_len_data[31:0])
East  2      codes (m_code_tready, m_code_tvalid, m_code_tlast,
             m_code_tkeep[15:0], m_code_tdata[127:0])
East  3      scan outputs (scan_out[7:0])
====  =====  =================================================================

Port timing
-----------

Every port is timed against the budgets below, with a BUFx4_ASAP7_75t_R
driving each input and a load of 4 fF on each output. The external delay
counts from the mean clock arrival at the block's port registers. The top
must meet these figures on its side of each port.

=====================  ==========  ================  =====================
Interface              Clock       Input delay (ps)  Output delay (ps)
=====================  ==========  ================  =====================
s_str                  core_clk    300               300
s_len                  core_clk    450               450
m_code                 core_clk    320               320
m_len                  core_clk    450               450
reg                    cfg_clk     2,500             2,500
scan (shift mode)      10 ns       4,000             4,000
=====================  ==========  ================  =====================

Supply pins
-----------

The supply pins VDD and VSS are pairs of vertical M7 straps on a 10.8 um
pitch across the full height of the core. The block routes signals on M1 to M7 and leaves M8 and M9 to the
top.

Power
=====

The static IR drop limit of 3% per rail is divided between the levels,
because their drops add. The block keeps its own drop, from its M7 pins to
its cells, within 2% (1.62% on A0 and on B0 in run mends-1). The top must
keep its drop, from the bumps to the block's M7 pins, within 1%.

The power and IR figures of every revision are taken at the sustained rate,
over the traffic window of the sign-off workload.

The block's analysis assumes that the top's M8 straps of each net cross every
M7 pin strap at least every 20 um, and it feeds the grid at those crossings.
The top's M8 strap pitch over the block must therefore be 20 um or less for
each net, with vias to every M7 pin strap that the straps cross.

Clocks and resets
=================

The requirements on the clocks and resets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Requirement
   * - core_clk
     - 833 ps in functional mode and 10 ns in shift mode. The block's clock
       tree is timed with a BUFx4_ASAP7_75t_R driving the clock pin.
   * - cfg_clk
     - 5 ns in functional mode and 10 ns in shift mode, asynchronous to
       core_clk.
   * - core_rst_n, cfg_rst_n
     - Active low. Either may be asserted at any time and released at any
       time, since both are synchronized inside the block. Each must be held
       for at least 40 ns, with both clocks running. Either may be asserted
       alone. The consumer of m_code and m_len is reset with core_rst_n and
       drops every column that it has not received whole on both streams.
   * - scan_en
     - 0 in functional mode, 1 in shift mode.

Resetting the core alone drops every column in flight. Several columns can
be in flight, one can have left whole on m_code and not on m_len, and the
next column follows a cut one with nothing between, so the consumer drops
them as above and the host sends each of them again from its first beat and
first length. Resetting the cfg_clk domain
alone clears CTRL.ENABLE. The table contents survive both resets but are
undefined at power-up.

Streams
=======

The two east streams are independent. The consumer must take m_code and
m_len each without waiting on the other, because the block may hold one
stream until the other has been taken. The same holds for the producer on the
west side, which must offer s_str and s_len each without waiting for the
other to be taken. Each stream keeps its own order, and the column markers
(s_str_tlast, bit 31 of s_len_data, m_code_tlast and bit 31 of m_len_data)
pair the streams by column.

Table load
==========

The host loads the table for each column through the register port while the
encoder is idle, in the steps below.

#. Write 0 to CTRL to clear ENABLE.
#. Read STATUS until IDLE is 1. The open column and every column whose first
   beat was taken before the write's acknowledge must end first, so the host
   keeps sending their beats and lengths.
#. Write 0x4 to STATUS to clear ACCESS_ERROR, in case it is set.
#. For each of the 256 rows, write the row number to TABLE_INDEX, the row's
   bits to TABLE_DATA0 to TABLE_DATA3, and 1 to TABLE_CMD. A row with no
   symbol is written as 0.
#. Read STATUS and check that ACCESS_ERROR and RESET_ERROR are 0.
#. Write 1 to CTRL to set ENABLE.

Every column whose first beat is taken before reg_ack rises for the write of
0 to CTRL is encoded with the old table, whatever back-pressure the east
ports apply. A column whose first beat is offered four core_clk cycles or
more after that edge waits and is encoded with the new table. A full load
takes 1,536 register writes. The table can be read back row by
row and replica by replica with TABLE_INDEX and a write of 2 to TABLE_CMD.
After the first full load, a column whose table differs only in some rows
needs only those rows written.

Scan
====

The block has eight scan chains on scan_in[7:0] and scan_out[7:0], with
scan_en on the west edge. Chains 0 to 6 hold core_clk flops and chain 7 holds
cfg_clk flops. The scan flop (SDFHx1) has an inverting output, so a chain may
invert its data, and the table below records the inversion with each chain's
length. Both are read from the chain list and the routed netlist of run
mends-1, with each scan path traced from scan_in to scan_out. B0's ECO
leaves the chains as they are, so the table holds for B0 as well. B1's are
given after it.

=====  ========  ===========  ===========  ==================  ==============
Chain  Clock     Input        Output       Length (flops)      Inverts
=====  ========  ===========  ===========  ==================  ==============
0      core_clk  scan_in[0]   scan_out[0]  906                 no
1      core_clk  scan_in[1]   scan_out[1]  907                 yes
2      core_clk  scan_in[2]   scan_out[2]  906                 no
3      core_clk  scan_in[3]   scan_out[3]  907                 yes
4      core_clk  scan_in[4]   scan_out[4]  906                 no
5      core_clk  scan_in[5]   scan_out[5]  907                 yes
6      core_clk  scan_in[6]   scan_out[6]  907                 yes
7      cfg_clk   scan_in[7]   scan_out[7]  240                 no
=====  ========  ===========  ===========  ==================  ==============

B1's 64 new flip-flops joined the chains of their clocks between existing
members, so the ports and the order of B0's members stay, and the chains'
lengths and inversions are those below, read in the same way from B1's
routed netlist (run mends-1).

=====  ========  ==================  ==============
Chain  Clock     Length (flops)      Inverts
=====  ========  ==================  ==============
0      core_clk  906                 no
1      core_clk  907                 yes
2      core_clk  906                 no
3      core_clk  907                 yes
4      core_clk  944                 no
5      core_clk  914                 no
6      core_clk  925                 yes
7      cfg_clk   241                 yes
=====  ========  ==================  ==============

C0's 30 spare flip-flops joined the chains of their clocks in the same way,
and C1 keeps C0's chains exactly. Their lengths and inversions are below,
read in the same way from C0's and C1's routed netlists (run mends-1). Test
must load the chain list of the c0 or c1 hand-off folder for these
revisions.

=====  ========  ==================  ==============
Chain  Clock     Length (flops)      Inverts
=====  ========  ==================  ==============
0      core_clk  908                 no
1      core_clk  913                 yes
2      core_clk  908                 no
3      core_clk  912                 no
4      core_clk  947                 yes
5      core_clk  915                 yes
6      core_clk  934                 no
7      cfg_clk   243                 yes
=====  ========  ==================  ==============

Hand-off views
==============

Folders
-------

``make handoff`` builds the views of the six revisions, the 5600 grade and
the derivative 360 from a clean checkout, one folder for each, and then runs
the pin order check, which holds every other pin order file to A0's, the
derivative's east pins' x apart. ``make handoff_a0``, ``make handoff_b0``,
``make handoff_b1``, ``make handoff_c0``, ``make handoff_c1``,
``make handoff_5600``, ``make handoff_360`` and ``make handoff_d0`` build one
folder alone. A revision's views are
written again only when the content of its layout, its constraint files or
the hand-off scripts changes. The folders, and what each is made from, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 26 26

   * - Folder
     - Revision
     - Layout
     - func constraints, in order
     - shift constraints, in order
   * - ``build/handoff/a0/``
     - A0
     - ``build/pnr``
     - ``constraints/func.sdc``
     - ``constraints/shift.sdc``
   * - ``build/handoff/b0/``
     - B0
     - ``build/eco``
     - ``constraints/func.sdc``, ``constraints/b0.sdc``
     - ``constraints/shift.sdc``, ``constraints/b0.sdc``
   * - ``build/handoff/b1/``
     - B1
     - ``build/b1/eco``
     - ``constraints/func.sdc``, ``constraints/b0.sdc``
     - ``constraints/shift.sdc``, ``constraints/b0.sdc``
   * - ``build/handoff/c0/``
     - C0
     - ``build/c0/eco``
     - ``constraints/func.sdc``, ``constraints/b0.sdc``
     - ``constraints/shift.sdc``, ``constraints/b0.sdc``
   * - ``build/handoff/c1/``
     - C1
     - ``build/c1/eco``
     - ``constraints/func.sdc``, ``constraints/b0.sdc``
     - ``constraints/shift.sdc``, ``constraints/b0.sdc``
   * - ``build/handoff/5600/``
     - 5600 grade
     - ``build/g5600/pnr``
     - ``constraints/func.sdc`` at 714 ps, ``constraints/b0.sdc``
     - ``constraints/shift.sdc``, ``constraints/b0.sdc``
   * - ``build/handoff/360/``
     - derivative 360
     - ``build/d360/pnr``
     - ``constraints/func.sdc``, ``constraints/b0.sdc``
     - ``constraints/shift.sdc``, ``constraints/b0.sdc``
   * - ``build/handoff/d0/``
     - D0
     - ``build/d0/eco``
     - ``constraints/func.sdc``, ``constraints/b0.sdc``
     - ``constraints/shift.sdc``, ``constraints/b0.sdc``

Views
-----

Each folder holds the files below, with the same names in all eight. The
b1, c0, c1, 360 and d0 folders also hold their scan chain list,
``linosa_sce_scan_chains.txt``,
with one line for each flip-flop: chain, position from the scan input,
clock and instance name. The 360 and d0 folders also hold the spare list,
``linosa_sce_spares.csv`` (Derivative 360, Spare list). The Liberty
views and the parasitics are written one corner at a time, from the func
constraints without the driving cells on the input ports, so that no arc
includes a driver's delay. The kit has one set of extraction rules, so the
SPEF files of the three corners hold the same parasitics to within rounding.

Every timing view is timed by the cell tables without crosstalk, as sign-off
times the layout. A0's database keeps its route stage's crosstalk aim
(section Timing with crosstalk), and A0's views of run release-6 were
written under it. Against the views by the tables they read up to 269 ps
more clock-to-output (scan_out[7] from cfg_clk), up to 183 ps more setup
(core_rst_n) and up to 62 ps other hold constraints at SS. The views of run
release-7 are all by the tables. A0's slow view from release-7 is the same,
arc for arc, as a trial view written from the same A0 layout under the
tables aim before the change.

Each corner's view carries that corner's delays. In run mends-1, the longer
of the two core_clk arcs of m_code_tvalid, at the smallest load and input
transition of its tables, reads as follows.

============  ========  ========  ========
Revision      SS        TT        FF
============  ========  ========  ========
A0            521.0 ps  373.8 ps  291.2 ps
B0            521.0 ps  373.8 ps  291.2 ps
5600          481.2 ps  349.6 ps  276.0 ps
============  ========  ========  ========

============================  ==================================================
File                          Content
============================  ==================================================
``linosa_sce.gds``            the block's layout merged with the standard cells,
                              in which each SRAM macro is an empty cell of its
                              own name, because the kit has only abstracts of
                              them
``linosa_sce.v``              the routed netlist in Verilog
``linosa_sce_slow.lib``       timing view at SS (0.63 V, 100 C)
``linosa_sce_typical.lib``    timing view at TT (0.7 V, 25 C)
``linosa_sce_fast.lib``       timing view at FF (0.77 V, 0 C)
``linosa_sce_slow.spef``      parasitics written in the SS session
``linosa_sce_typical.spef``   parasitics written in the TT session
``linosa_sce_fast.spef``      parasitics written in the FF session
``linosa_sce.lef``            abstract with pins, supply straps and obstructions
``linosa_sce_func.sdc``       func constraints, as the layout tool writes them
                              after reading the revision's files
``linosa_sce_shift.sdc``      shift constraints, written in the same way
``linosa_sce_pins.csv``       pin order file
``logs/``                     a log for each session, and the constraint files
                              as they were read
============================  ==================================================

Pin order file
--------------

The pin order file is written from the revision's routed DEF by
``scripts/pin_order.py``. It is a CSV file whose first line is a comment that
names the script. A header line follows, and then one line for each signal
pin, grouped by edge in the order west, north, east, south and within an edge
in the order of the ``order`` column. The supply pins are not listed, since
they are straps over the core and not on an edge (Supply pins). The columns
are given below.

==========  ===================================================================
Column      Content
==========  ===================================================================
pin         port name, with a bus bit as name[bit] (s_str_tdata[63])
edge        die edge that the pin shape touches (north, south, east or west)
order       place along the edge from 1, north to south on the west and east
            edges and west to east on the north and south edges
layer       layer of the pin shape (M4)
x_um, y_um  centre of the pin shape in um from the die's lower-left corner
==========  ===================================================================

``make pin_order_check`` checks that the A0 and B0 files are identical, and
that their order, groups and layer agree with the pin lists of the floorplan
script and with the table in Sides and order. Groups are told apart in the
file by the gap of two pin pitches between them. The check fails on any
difference and on an input that it cannot read.
