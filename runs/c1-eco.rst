.. ============================================================================
.. c1-eco.rst
.. C1 metal-only change on the routed C0 layout
.. ============================================================================

Run c1-eco: the counter-read change in metal on C0
==================================================

``make c1`` reads C0's routed database (``build/c0/eco/final.odb``), makes
the change that run c1-patch sized and mapped, routes the touched nets and
writes C1's database, DEF, GDS, netlist and scan chain list to
``build/c1/eco/``. The stage is ``flow/c1_eco.tcl``, with the procedures that
it shares with the B1 and C0 stages in ``flow/eco_lib.tcl``. It adds,
removes, sizes and moves nothing, fillers included.

1. Stage
--------

1. Record. Every instance of C0 with its master, place and orientation, and
   every net's wiring (length and bounding box).
2. Spares. For each gate of the change the stage takes the unused spare of
   that function nearest the middle of the decode's driver and its three
   loads. A spare is unused when all its inputs are on its group's tie cell
   and its output has no net. The NAND2 reads we_seen's and the
   core-running level's complements from the nearest nets of their buffer
   trees. The AND2 takes the decode and the NAND's output, and the
   decode's three loads move to the AND's output. The spares are under
   dont_touch from C0 on, which the stage lifts for the edit alone.
3. ID. Bits 0 and 1 move between their tie cells, which swap the bit's net
   and the other cell's open net.
4. Route. The wiring of every touched net is removed, and an incremental
   global and detailed route lays it again. The router may move neighbours'
   wires, and the stage counts every net whose wiring changed.
5. Checks and outputs. The stage fails if any instance differs from C0 in
   master, place or orientation, or if an instance was added or removed.
   C0's chain list is written as C1's, since no scan net is touched.

No repair runs. Timing, hold and transition were met after the route, and
a repair would have had only the spares and the wires to work with.

2. Attempts
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Attempt
     - Change
     - Result
   * - c1-eco-1
     - The change as run c1-patch mapped it.
     - Stopped at the first edit: C0's stage leaves its spares under
       dont_touch, which holds them against repair. The edit now lifts it
       for the cell it changes and sets it again.
   * - c1-eco-2
     - The same.
     - Stopped: an edited net still held parasitics from the first
       extraction. The stage now takes placement estimates before the edits,
       as the other ECO stages do, and the NAND reads the nearest net of
       each buffer tree.
   * - c1-eco-3
     - The same.
     - Passed in 16 s: 2 spares, 8 nets rerouted, no route marker, no
       instance changed. Sign-off's frozen check passed base layers, but
       its figures read 2 cells added and 2 removed. A netlist written from
       the layout leaves out an instance with no connection, and the ID
       move left one tie cell of each moved pair unconnected and connected
       the other.
   * - c1-eco-4
     - C0 gives the unused tie cell of each ID pair an open net, and C1
       swaps the two nets.
     - Passed: cells added, removed, resized and moved 0, 8 nets rerouted.

3. Change
---------

The stage's report (``build/c1/eco/reports/c1_change.rpt``) gives the
change below.

======================================  ==========================================
Item                                    C1
======================================  ==========================================
Spares used                             ``g_spare[14].u_group.u_nand_1`` at 75.3,
                                        87.9 um, ``g_spare[14].u_group.u_and`` at
                                        75.5, 88.7 um, 0.9 and 1.9 um from the aim
Spare flip-flops used                   none
ID bits moved                           bit 0 to u_low, bit 1 to u_high
Nets touched                            10, of which the two ID pairs' open nets
                                        carry no wire
Nets rerouted                           8: the two ID bit nets, group 14's tie
                                        net, the NAND's and AND's outputs, the
                                        decode net, and one net each of we_seen's
                                        and the core-running level's trees
Neighbours' wiring changed              none
Instances added, removed, resized,      0, 0, 0, 0, fillers included (stage and
moved                                   sign-off)
Router markers                          0
======================================  ==========================================

The decode runs at cfg_clk. On the routed layout the flow's timer gives
the worst path through the new AND gate +3,426.7 ps of setup at SS (from
``u_reg_port.addr_seen[1]`` to ``u_reg_port.reg_rdata[6]``) and +94.4 ps of
hold at FF (to ``u_reg_port.core_req``). No repair was needed.

Groups 0 to 13 and 15 to 35 are whole, and group 14 keeps its other
twelve cells, so 496 of the 498 spares are free for the next change.

4. Results
----------

``make c1_signoff`` at commit fc528f7 proved C1's routed netlist equal to
C1's synthesis and that to the patched RTL (both EQUIVALENT, scan_en at 0),
and ended in ``SIGNOFF PASS linosa_sce_c1: 29 passed``. The frozen check
kept outline, pins, pin order, ports, clock tree and base layers, and gave
cells added, removed, resized and moved 0 and 8 nets rerouted. The
project's 9 own checks passed, chain_compare among them (C1's chain list is
C0's, and the routed netlist wires it). The figures are given below against
C0's, at SS unless named.

======================================  ==============  ==============
Figure                                  C0              C1
======================================  ==============  ==============
Setup WNS, func                         +33.5 ps        +33.5 ps
Setup WNS, func, TT and FF              +176.3, +221.4  +176.3, +221.4
Hold WNS at FF, 10 ps uncertainty       +6.6 ps         +6.6 ps
Hold WNS at SS, 10 ps uncertainty       +26.7 ps        +26.7 ps
Worst data-net transition               81.0 ps         81.0 ps
Worst clock pin, own check              58.0 ps         58.0 ps
Port-register skew, sign-off            32.0 ps         32.0 ps
Port-register skew, own check           39.6 ps         39.6 ps
Static IR drop, worse rail              1.63%           1.63%
Power at the workload                   82.2 mW         82.2 mW
Coverage, lines and branches            100%, 100%      100%, 100%
Mutants, all and control                93%, 100%       93%, 100%
======================================  ==============  ==============

C1's worst setup path is C0's, from ``u_reg_core.u_sync_req.sync_second``
to ``u_reg_core.core_rdata[27]``, at +33.5 ps. The change does not touch
it.

5. Not checked
--------------

The router was not held to the touched nets, so it could have moved
neighbours' wires; the count of changed wiring shows that it did not in
this run, and a later change may find otherwise. Crosstalk was not read
on C1, as on B1 and C0.
