.. ============================================================================
.. b1-eco.rst
.. B1 functional ECO on the routed B0 layout
.. ============================================================================

Run b1-eco: the ESCAPES counter added to the routed B0 layout
=============================================================

``make b1`` reads B0's routed database (``build/eco/final.odb``), grafts the
patch that run b1-patch sized, repairs it at the B0 limits and writes B1's
database, DEF, GDS, netlist and scan chain list to ``build/b1/eco/``. The
stage is ``flow/b1_eco.tcl``. Its graft list comes from
``scripts/b1_graft.py``, which takes the 64 registers that the patched
synthesis holds and B0's netlist lacks, with their 218 cone cells, and names
B0's registers, ports and macros at the cones' edges. B0's stage and its DEF
are not changed. The figures below come from the last attempt, on B0 as
release 1.1 built it (DEF md5 89b2a086...), at commit 358b8af.

1. Stage
--------

The stage runs these steps in one session, and reports timing and the
clock figures after each of them (``build/b1/eco/reports/``).

1. Graft. The new registers are made as scan flip-flops (SDFHx1) under
   their synthesis names, and their cones as new cells. Hand patches change
   the register port's decode, the ID bit and the count select in front of
   core_rdata (run b1-patch, section 7). A load that a new cell puts on a
   net that B0 has buffered moves to the nearest net of that buffer tree.
2. Placement. Each new cell is aimed at the mean of the B0 cells on its small
   nets and of its new neighbours. The counter's cone is also drawn to
   BYTES_OUT's counter, and escape_step to BYTES_OUT's step register, so
   that the counter sits in the register core and only the 4-bit count
   crosses the strip from the population count at the select stage. Each
   new flip-flop takes its clock leaf here and moves most of the way to the
   leaf's nearest pin. The legalizer then places the new cells in the free
   sites, with B0's cells fixed.
3. Clock leaves. A new flip-flop hangs on a leaf net of its own clock: the
   core_clk tree for the counter, and the trees below the request gates for
   counter[2] and core_counter[2]. After the first incremental route, a leaf
   that reads over 54 ps at any pin gives its farthest new flip-flop to
   another leaf, until none does. Clock cells are frozen.
4. Scan. The scan enable comes from the nearest net of its tree with fewer
   than four new loads. Each new flip-flop joins the chain of its clock that
   passes nearest, between the two members around it in west-to-east order
   and never after a chain's last member.
5. Repair. Round 1 frees the new cells and the B0 cells on their nets, and
   holds every other cell in place. It repairs routed timing at the B0
   limits with a 20 ps setup aim and a 2 ps hold aim. A second round, which
   frees every cell but the clock trees, runs only where round 1 leaves
   a failure.
6. Scan enable. Case analysis holds scan_en, so the routed repair sees no
   slew on its tree. A design repair with scan_en free follows, with an
   incremental route.
7. Fill, checks and outputs. B0's fillers return where no changed cell
   stands. The stage fails if a macro or clock cell differs from B0 or if
   the edit passes 5% of B0's instances.

2. Attempts
-----------

Each attempt below was one run of the stage, read at the flow's own timer
on its extraction. The first four ran while the stage was being written.

b1-eco-1. The select of the hand patch was one gate pair driving all 32
bits of core_rdata, at 860 ps of transition. Setup read -395.2 ps after the
graft. The routed repair took it to -76.6 ps in its first round, but undid
the round because it brought new violations. Cause: one driver for 32 loads
across the register core. Fix: a select pair for each byte.

b1-eco-2. Setup after repair read +27.5 ps, and the worst clock pin 62.2 ps
at a new flip-flop. The counter sat at x = 160 to 192 um, midway between the
population count at the select stage and the register core, because its
cone is a chain between those two groups of fixed cells. New flip-flops hung
on leaves up to 84 um away, since the nearest leaves were full. Fix: the
counter's cone is drawn to BYTES_OUT's counter and escape_step to BYTES_OUT's
step register, and a leaf is chosen by its nearest pin rather than its
driver.

b1-eco-3. Setup read +3.8 ps after one repair round, on the path from the
request synchronizer through the new count select into core_rdata. The
repair aimed only at 0 ps. Fix: a setup aim of 20 ps in the B1 repair hook,
after which setup read +26.0 ps and the worst clock pin 57.4 ps (B0's own).
A first sign-off of this layout, built on a B0 that a run at six threads had
routed anew, failed only its electrical check: 71 scan-enable pins of
core_rdata at up to 119.2 ps against 90 ps, since the new flip-flops loaded
the nearest scan-enable nets and the routed repair sees no slew on a net
held by case analysis.

b1-eco-4. On B0 as released, the same stage left four new clock pins at 60
to 62 ps, on flip-flops up to 35 um from their leaves. Fix: the leaf is
chosen before legalization and the flip-flop is moved towards it, the
routed leaves are checked and relieved, B0's cells stay fixed in round 1,
the scan enable's nets take at most four new loads each, and the
scan-enable repair of step 6 follows.

b1-eco-5, the attempt recorded here, is b1-eco-4 with these fixes. The
clock leaves needed two passes (two leaves, then one, over 54 ps), and
round 1 met every target, so round 2 did not run.

3. Results
----------

The flow's readings after each step of b1-eco-5 are given below, at SS, with
the port-register skew as the stage measures it (the clock arrival of each
register on a port path against the mean of its clock's set).

==================  =========  =========  ==========  ===========  ==========
Step                Setup WNS  Hold WNS   Clock pin   core_clk     cfg_clk
                    (ps)       (ps)       worst (ps)  skew (ps)    skew (ps)
==================  =========  =========  ==========  ===========  ==========
B0 as read          +36.9      +8.7       57.4        38.0         24.8
Grafted, routed     -226.9     +3.6       61.6        37.2         24.8
Clock leaves        n/a        n/a        57.4        37.2         24.8
Repair round 1      +25.7      +8.7       57.4        37.1         24.8
Scan enable         +25.9      +8.7       57.4        37.1         24.8
Final               +25.9      +8.7       57.4        37.1         24.8
==================  =========  =========  ==========  ===========  ==========

Setup misses by 226.9 ps after the graft and before any repair, on the
unbuffered count select and the count's bits, and is met after each repair
round. Incremental routing moved no clock trunk: the port-register skew
stays within 1 ps of B0's at every step.

The ECO's size, from the stage's ``eco_size.rpt``, is given below against
the base of B0's 44,009 instances without fillers.

===========================  ======
Instances                    Count
===========================  ======
Added                        543
Resized                      10
Moved                        17
Removed                      0
Touched                      570
Share of B0's instances      1.30%
===========================  ======

Of the 543 added, 282 are the graft, 87 the hand patch and 174 the repair.
Run b1-patch planned 387 instances. The repair's buffers on the select, the
count's bits and the scan enable, and its hold buffers, make the
difference.

B1's worst setup path, by the flow's timer and by sign-off, runs from
``u_reg_core.u_sync_req.sync_second`` (the core's request synchronizer)
through the capture decode and the old count select to the new count
select (an inverter and an OAI22) in front of ``u_reg_core.core_rdata[27]``,
at +25.9 ps in the flow.

4. Scan chains
--------------

The chain lengths of B1 are given below against B0's, with the inversion
that the scan flush found on B1's netlist. The scan flip-flop's output
inverts, so a chain of an odd length inverts its data. The 64 new
flip-flops joined chains 2 to 7, between existing members, so chains 4 and 7
now invert.

=====  ========  ======  ======  ==============
Chain  Clock     B0      B1      B1 inverts
=====  ========  ======  ======  ==============
0      core_clk  888     888     no
1      core_clk  888     888     no
2      core_clk  888     896     no
3      core_clk  888     916     no
4      core_clk  888     911     yes
5      core_clk  888     890     no
6      core_clk  889     891     yes
7      cfg_clk   240     241     yes
=====  ========  ======  ======  ==============

5. Sign-off
-----------

``make b1_signoff`` on this layout ran the two proofs of ``equiv_b1``
(EQUIVALENT, the patched synthesis against the patched RTL and B1's routed
netlist against the patched synthesis), the sign-off command and the own
checks. ``signoff run signoff/linosa_sce_b1.toml --record`` then wrote B1's
row of ``runs/signoff.csv``. Its last line was::

   SIGNOFF PASS linosa_sce_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines of its report, at SS unless named::

   setup/func/SS        0.03351 ns, u_reg_core.u_sync_req.sync_second$_DFF_P_/QN to u_reg_core.core_rdata[27]$_DFF_P_/D
   hold/func/FF         0.006567 ns, reg_wdata[8] to u_reg_port.wdata_seen[8]$_DFF_P_/D
   slew/func/SS         0 pins over; worst rebuffer15633/A 0.08098 ns (at most 0.09)
   port_skew/func/SS/core_clk  0.03194 ns (at most 0.04165), 0 of 437 port registers over
   frozen clock_tree    0 changes; frozen.except allows 64 changes
   equiv, rtl           6 of 6 items passed, compared with scan_en = 0
   eco_share            0.012952 (at most 0.05)

The figures are given below with the targets of revision B1.

====================================  =====================  =====================
Target                                Limit                  B1
====================================  =====================  =====================
Setup at SS, func                     slack >= 0, 833 ps     +33.5 ps (TT +175.0,
                                                             FF +221.3)
Setup at SS, shift                    slack >= 0             +5.27 ns
Hold at SS and FF, 10 ps uncertainty  slack >= 0             +26.7 ps SS, +6.6 ps FF
Data-net transition                   90 ps                  81.0 ps worst
Clock-net transition                  60 ps                  58.0 ps (own check),
                                                             52.3 ps at TT (sign-off)
Port-register skew, core_clk          41.6 ps                31.9 ps (sign-off),
                                                             39.6 ps (own check)
Static IR drop                        3% (2% goal)           1.63%
SLVT share                            35%                    0%
Hold buffers                          8% of cell area        0.65%
ECO size                              5% of 44,009           570, 1.30%
Frozen against B0                     no change but sinks    0 changes, 64 new sinks
Latency                               13 cycles              12 cycles
Throughput                            0.99 windows a cycle   0.9997
====================================  =====================  =====================

The project's own checks passed on B1's layout, 9 of 9: the scan flush
through all eight chains (96 bits each), the four-state reset check, the
white-box bench with the probes on every run of the B1 bench, the clock
slew and port skew check, the SLVT and hold-buffer shares, the latency and
its trace, the ECO base (44,009 instances in B0's DEF) and the floorplan
and scan check on B1's routed DEF. Each was seen to fail before (the B1
proof of the routed netlist on a copy with one AND2 of the decode patch
made an OR2, which ended NOT-EQUIVALENT; the ECO base on A0's DEF; the
floorplan and scan check on a floorplan DEF without chains).

Data-net transition, flow and sign-off. The worst data pin by sign-off,
``rebuffer15633/A`` at 81.0 ps, read 79.8 ps in the flow on its own
extraction, and the flow's worst data pin, a grafted cell's input at
80.9 ps, is also within the limit by sign-off. The detoured-net gap of the
5600 grade (38.5 ps in the flow against 96 ps by sign-off) did not show on
B1.

6. Not checked
--------------

* The first step of the stage leaves setup at -226.9 ps before any repair.
  The target of setup met after every round holds for the repair rounds,
  not for the unrepaired graft.
* The lag of ESCAPES behind BYTES_OUT is not measured at the ports by the
  bench (run b1-bench). Sign-off's equivalence of B1 with the patched RTL,
  whose step register and counter follow BYTES_OUT's, stands for it.
* The carry into ESCAPES's top byte needs 2^24 escapes and is not run, as
  BYTES_OUT's.
* The comparison of run b1-patch, which checks a data input whatever its
  clock gate's enable, was not run on B1's layout. It would list the 32
  core_rdata bits, whose select is qualified by state CORE_DECODE.
* The flow's crosstalk reading, taken for A0 and B0 in run crosstalk, was
  not taken for B1.
