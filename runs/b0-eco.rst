.. ============================================================================
.. b0-eco.rst
.. B0 repair of the routed A0 layout
.. ============================================================================

Run b0-eco: the A0 layout repaired for the B0 limits
====================================================

``make eco`` reads the routed A0 database (``build/pnr/final.odb``), times it
with the B0 constraints (``constraints/func.sdc`` followed by
``constraints/b0.sdc``: hold uncertainty 10 ps on both clocks, data-net
transition 90 ps, clock nets 60 ps) and writes the B0 database, DEF, GDS and
netlist to ``build/eco/``. The figures below come from the clean-checkout run
release-5 of commit 75dc3db, in which ``make signoff`` built A0, signed it
off, ran the repair and signed B0 off (SIGNOFF PASS at both levels).

Causes and fixes
----------------

Data nets over 90 ps. 58 nets at SS were over the B0 limit, the worst at
117.2 ps. Most were single-load repair buffers (BUFx2 to BUFx4) that drive
40 to 46 um along the strip, across a lookup macro pair, and some AO221 and
OA21 outputs into the read-back registers. The repair sizes up a driver
where the load is one pin and the wire is short, and otherwise splits the
net with a repeater in the channel rows between the macro pairs or in the
rows above the macros. Cells cannot stand north or south of a lookup macro,
because the macros sit on the strip's south edge and fill its height there
up to the rows above them. Each round of the repair is timed on extracted
wires after routing and is taken back if it made things worse. A second
design repair with the same 10 ps margin follows on the repaired layout, with
an incremental route. In release-5 it sized 62 drivers and added 26 buffers,
after the first pass had sized 89 drivers and added 66 repeaters. On the A0
layout of commit 15415d8, a run of the stage without the second pass read
9.6 ps less setup slack by the flow's timer (27.3 against 36.9 ps) and
touched 0.56% of the instances instead of 0.75%, so it stays.

A first version of the stage called the generic design repair on the
placement estimate and routed once. The router led the input nets of several new
repeaters round the macros (143 um of wire for 22 um of distance on one),
and the worst transition rose to 203 ps. That version was dropped.

Hold at 10 ps uncertainty. No endpoint failed at either corner. The repair
still pads the short side of the thinnest register-port inputs
(``reg_wdata`` and ``reg_addr`` into their first flip-flops) with 45 delay
cells, to a hold margin of 2 ps by the flow's timer, which lifts the FF
figure from +2.9 ps to +6.3 ps. None of these paths carries setup load: they
start at ports with 2.5 ns of budget.

Setup. The repair reads timing by the tables alone, as the sign-off command
does. Read with crosstalk, the default aim that the A0 database keeps from
its route stage, the A0 layout of release 1.0 shows -94.1 ps where sign-off
found +45.0 ps and the tables alone give +36.9 ps (run crosstalk). The
repair would have tried to mend paths that meet timing. SS setup is
unchanged at +45.0 ps.

Frozen parts. The clock-tree cells are held in place and size, and their nets
are not repaired. The stage compares every macro's place and orientation with
A0's and stops on a difference, and stops if it touched more than 5% of A0's
instances. Both stops were seen to fail once, on a copy of the script that
turned one macro and on one that set the limit to 0.1%. The B0 sign-off
configuration freezes outline, pins, pin order, ports, clock tree and logic
against the A0 DEF, and bounds the instance share by a goal.

Equivalence. ``make equiv_b0`` proves the B0 netlist equal to the A0 netlist
register by register, scan chains included, with no input held. The job was
seen to fail once: with one AND2 cell of the B0 netlist changed to an OR2 it
ended NOT-EQUIVALENT (exit 1).

Before and after
----------------

The table gives the B0 figures of the A0 layout and of the repaired layout.

===========================================  ================  ================
Figure                                       A0 layout         B0 layout
===========================================  ================  ================
Data nets over 90 ps at SS                   58                0
Worst data-net transition at SS              117.2 ps          82.5 ps
Hold WNS at 10 ps uncertainty, SS            +25.3 ps          +26.6 ps
Hold WNS at 10 ps uncertainty, FF            +2.9 ps           +6.3 ps
Setup WNS at SS, func                        +45.0 ps          +45.0 ps
Setup WNS at SS, shift                       +5.27 ns          +5.27 ns
Instances added, resized, moved, removed     n/a               137, 152, 63, 0
Instances touched, share of 43,872           n/a               352, 0.80%
Hold-buffer area, share of cell area         0.57% (398)       0.63% (443)
SLVT share of cells                          0%                0%
Worst clock-net transition at SS (own)       57.9 ps           58.0 ps
Worst clock-pin transition at TT (sign-off)  52.3 ps           52.3 ps
core_clk port-register skew at SS (own)      40.2 ps           39.9 ps
===========================================  ================  ================

The instance counts are those of the sign-off command's frozen check. The
stage's own count is 137 added, 152 resized, 50 moved, 0 removed (339,
0.77%). The 13 cells that were both sized and moved are counted once by the
stage, under resized, and under both by the frozen check, so the goal's
share of 0.80% counts them twice. The base of 43,872 is A0's instance count
without fillers, with macros, taps and the clock trees. Fillers are left out
on both sides: 525 of A0's 588,765 fillers gave way to new or moved cells,
and the rest returned under their own names.

Sign-off excerpt
----------------

The B0 sign-off of release-5 (``signoff run signoff/linosa_sce_b0.toml``,
from ``make signoff``) gave these lines, among others::

   PASS  frozen       6 of 6 items passed, 335 s
   PASS  electrical   13 of 13 items passed, 326 s
         slew/func/SS pass 0 pins over; worst load_slew20401/A 0.08253 ns (at most 0.09)
   PASS  slack        42 of 42 items passed, 330 s
         setup/func/SS pass 0.045042 ns (at least 0)
         hold/func/FF pass 0.006294 ns (at least 0), reg_wdata[8] to u_reg_port.wdata_seen[8]$_DFF_P_/D
   PASS  goals        6 of 6 items passed, 0 s
         eco_share pass 0.0080233 (at most 0.05)
   SIGNOFF PASS linosa_sce_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The B0 equivalence job ended ``Verdict: EQUIVALENT``, and the project's own
checks passed on the B0 layout (6 of 6, scan flush with A0's chain list).

What was not checked
--------------------

The repair reads one extraction for both corners, as the flow does, so its
own hold figures at FF differ from sign-off's by a few ps; sign-off's figures
are the ones in the table. The flow's timer warned that the clock cells'
Liberty has no early tables, so its hold slacks may read a little kind;
sign-off's hold figures stand. The A0 column's transition and hold rows are
``make b0_start`` on the A0 layout, and the B0 column's are the B0 sign-off
and ``make b0_start`` on the B0 layout, with each level's own parasitics. The macros' timing still rests on their
typical-only view with a 10% derate.
