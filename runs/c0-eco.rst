.. ============================================================================
.. c0-eco.rst
.. C0 spare groups and ID tie cells on the routed B1 layout
.. ============================================================================

Run c0-eco: spare groups added to the routed B1 layout
======================================================

``make c0`` reads B1's routed database (``build/b1/eco/final.odb``), adds the
spare groups and the ID tie cells that C0's synthesis holds, routes them and
writes C0's database, DEF, GDS, netlist and scan chain list to
``build/c0/eco/``. The stage is ``flow/c0_eco.tcl``, with the procedures that
it shares with the B1 and C1 stages in ``flow/eco_lib.tcl``. Its cell list
comes from ``scripts/c0_spares.py``, which reads the groups and the ID tie
pairs from C0's synthesized netlist under their synthesis names. B1's DEF is
not changed: its stage was rerun after the shared procedures moved and came
out byte for byte as released (md5 9353ed08...).

1. Stage
--------

The stage runs these steps in one session, and reports timing and the
clock figures after each of them (``build/c0/eco/reports/``).

1. Sites. Each group's site is the standard cell that lies farthest from
   every site so far, the two cfg_clk groups first and in the register port
   alone. Ten rounds then move each core_clk site to the cell nearest the
   middle of the cells that it serves (the centre of their span in the
   rotated axes x + y and x - y, which is the Manhattan middle). The last
   four groups go where the cells of the register port and register core
   lie farthest from a site.
2. Clock leaves. The sites nearest a pin of an ungated leaf of core_clk
   (leaf under 54 ps with 1.5 ps for each new sink) take the groups with a
   flip-flop, and the rest the six groups without one. A flip-flop stands
   within 6 um of its leaf's pin and within 12 um of its group's site, and a
   site beyond that reach is pulled towards the pin. Only the port trees
   serve, since a flip-flop behind a clock gate would not be clocked as the
   RTL clocks it. Ten more rounds then move every core_clk site to the
   middle of the cells that it serves, each flip-flop group's site held
   within reach of its leaf, and the round with the smallest farthest
   distance is kept. The stage stops if a cell is left over 40 um from
   every site.
3. Cells. The spares are made under their synthesis names, every input on
   the group's tie cell and every output open. Each ID bit's tie pair stands
   at its reg_rdata flop. Bit 0 reaches reg_rdata[0] through a new AND of
   B1's ID read, and bits 1 to 7 through new AND-OR gates in front of
   reg_rdata[7:1]. The legalizer places the new cells in the filler space,
   with every B1 cell fixed.
4. Scan. Each spare flip-flop takes scan_en from the nearest net of its
   tree with fewer than four new loads, and joins the chain of its clock
   that passes nearest, between the two members around it in west-to-east
   order.
5. Route and repair. An incremental route takes the new nets. Every pin of
   each leaf that took a spare flip-flop is then read on the extracted
   wires. Repair may only add buffers: every B1 cell is held under
   dont_touch and fixed in place, and the spares and tie cells stay as they
   are.
6. Fill, checks and outputs. B1's fillers return where no new cell stands.
   The stage fails if a macro or clock cell differs from B1, or if a B1
   cell was resized, moved or removed.

2. Attempts
-----------

Every attempt started from the same B1 database. The stage takes about 40
seconds at 8 threads, so each attempt was a whole run.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Attempt
     - Change
     - Result
   * - c0-eco-1
     - Sites by farthest cell, with the distances of register port and
       register core cells counted twice. A flip-flop within 10 um of an
       ungated leaf pin, else its group goes without one.
     - Stopped: a cell 43.0 um from every site, and 11 groups without a
       leaf. Counting the dense zones twice pulls sites out of the sparse
       zones, and in the chain zone the port tree of core_clk has few
       leaves.
   * - c0-eco-2
     - Sites by farthest cell without weights, ten centring rounds, then
       four sites in the dense zones. A flip-flop within 6 um of its leaf's
       pin and 8 um of its site. The RTL had 31 groups with a flip-flop.
     - Stopped at group 29: 28 core_clk sites had a leaf within 14 um. The
       farthest cell was 36.8 um from a site.
   * - c0-eco-3
     - A flip-flop within 12 um of its site. The RTL was changed to 30
       groups with a flip-flop (SPARE_FLOP_GROUPS), since that is what the
       port trees reach.
     - Passed. 36 groups, 30 flip-flops, farthest cell 36.8 um as planned.
   * - c0-eco-4
     - The unused tie cell of each ID pair drives an open net, so that both
       cells of a pair appear in every written netlist (run c1-eco).
     - Passed, the same figures.

The ID gates put eight new loads on the output of B1's ID read, whose nets
then read up to 94.1 ps of transition at the gates' inputs. Each spare
flip-flop's QN to the next member's SI is a short path that read -9.3 ps of
hold at FF before repair. The repair added 2 buffers on the ID read and 33
hold buffers, and resized 3 of the new cells.

3. Spares
---------

The groups, cells and flip-flops that C0 holds are listed below, with the
figures of the project's spare distance check on the routed DEF. The place
and clock leaf of each group are listed in the integration notes (Revision
C0).

==================================  ======================================
Figure                              C0
==================================  ======================================
Groups                              36, of which 2 on cfg_clk
Spare cells                         498 (36 tie cells, 72 inverters, 72
                                    buffers, 72 NAND2, 72 NOR2, 36 AOI22,
                                    36 OAI22, 36 XOR2, 36 AND2, 30 flops)
Spare flip-flops                    30, in groups 0 to 29
Groups without a flip-flop          6 (groups 30 to 35)
Farthest cell from a site, plan     36.8 um
Worst distance to a spare cell      33.5 um, g_lookup[0].u_lookup.lead_e4[4]
                                    to group 20 (bound 40 um)
Mean distance to a spare cell       12.7 um
ID tie cells and gates              16 tie cells, 1 AND2, 7 AO21
==================================  ======================================

Groups 30 to 35 stand in the chain zone (x = 300 to 334 um) and in the
buffer zone (x = 389 to 439 um), where no pin of an ungated leaf lies within
18 um of a site. The port tree of core_clk reaches that part of the strip
only near the north and south edges, and its flip-flops hang mostly behind
clock gates.

The chains take the 30 spare flip-flops as below. The lengths and
inversions are those that the scan flush check pushed 96 bits through.

=====  ========  ===========  ===========  ========
Chain  Clock     B1 length    C0 length    Inverts
=====  ========  ===========  ===========  ========
0      core_clk  888          889          yes
1      core_clk  888          893          yes
2      core_clk  896          901          yes
3      core_clk  916          920          no
4      core_clk  911          913          yes
5      core_clk  890          897          yes
6      core_clk  891          895          yes
7      cfg_clk   241          243          yes
=====  ========  ===========  ===========  ========

4. Results
----------

``make c0_signoff`` at commit fc528f7 proved C0's routed netlist equal to
C0's synthesis and that to the patched RTL (both EQUIVALENT, scan_en at 0),
and ended in ``SIGNOFF PASS linosa_sce_c0: 29 passed``. The project's 11 own
checks passed. The figures are given below against B1's of release-8, at SS
unless named.

======================================  ==============  ==============
Figure                                  B1              C0
======================================  ==============  ==============
Setup WNS, func                         +33.5 ps        +33.5 ps
Setup WNS, func, TT and FF              +175.0, +221.3  +176.3, +221.4
Hold WNS at FF, 10 ps uncertainty       +6.6 ps         +6.6 ps
Hold WNS at SS, 10 ps uncertainty       +26.7 ps        +26.7 ps
Worst data-net transition               81.0 ps         81.0 ps
Worst clock pin, own check              58.0 ps         58.0 ps
Worst clock pin, sign-off at TT         52.3 ps         52.3 ps
Port-register skew, sign-off            31.9 ps         32.0 ps
Port-register skew, own check           39.6 ps         39.6 ps
Static IR drop, worse rail              1.63%           1.63%
Power at the workload                   82.2 mW         82.2 mW
Hold buffers, of cell area              0.65%           0.69%
SLVT share                              0%              0%
======================================  ==============  ==============

The stage added 557 instances: the 498 spares, 24 ID cells and 35 repair
buffers. It resized, moved and removed none of B1's. Sign-off's frozen check
found outline, pins, pin order, ports and placement unchanged, and the 30
spare flip-flops as the only changes to the clock tree. Its ECO share,
without the spares, is 0.13% of B1's 44,552 instances, and 248 nets were
routed again. Every spare flip-flop's leaf read at most 54 ps at every pin
after the route.

C0's worst setup path is B1's, from the core's request synchronizer
``u_reg_core.u_sync_req.sync_second`` through the capture decode to
``u_reg_core.core_rdata[27]``, at +33.5 ps. No new cell lies on it.

5. Not checked
--------------

The spares themselves carry no signal, so no timing, slew or hold figure
covers them until a change uses them. A spare flip-flop's leaf was checked
with its one new sink, not with the load that a later change would hang on
its output.
