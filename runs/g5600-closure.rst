.. ============================================================================
.. g5600-closure.rst
.. Closure attempts of the 5600 speed grade
.. ============================================================================

Runs g5600-1 to g5600-5: closing the grade at 714 ps
====================================================

The grade is the frozen RTL built again with ``make GRADE=5600`` (settings
in ``flow/grades.mk``) at a core_clk period of 714 ps, in A0's outline and
pins, at the B0 limits. Each attempt below was run from the stage that
changed and judged by sign-off's ``slack``, ``electrical`` and ``clocks``
checks (``signoff run --only``) and by the project's clock check on
sign-off's SS parasitics. The figures are sign-off's unless named. The
layouts of the attempts were kept under ``/var/cache`` during the work and
are not part of the repository.

1. Attempt g5600-1: A0's scripts at 714 ps
------------------------------------------

Synthesis ran at 714 ps with RVT and LVT cells, and the layout's repair
could take SLVT cells. Every stage script and setting was A0's. Synthesis
estimated 3 ps of slack. Placement read -11.3 ps, the clock tree -50.0 ps
and global routing -36.3 ps by the tables.

Sign-off found one setup end point and one hold end point failing, and the
port-register skew over its limit::

   fail setup/func/SS: -0.024311 ns, m_len_ready to u_string_ctrl.u_len_output.skid_valid$_SDFF_PP0_/D; 1 of 14688 endpoints miss
   fail hold/func/FF: -0.001427 ns, s_len_data[15] to u_string_ctrl.u_len_input.in_data[15]$_DFF_P_/D; 1 of 14667 endpoints miss
   fail port_skew/func/SS/core_clk: 0.038813 ns (at most 0.0357), u_string_ctrl.u_len_output.skid_valid$_SDFF_PP0_/CLK at 0.2502, mean 0.289

Every group of the plan's table (section 11 of the specification) closed
in this attempt, by synthesis for delay and the repair's SLVT swaps, except
the port group. The failing setup path has 140 ps of logic after the 450 ps
port budget, and its capture register was clocked 82 ps ahead of the
launch reference. Its port tap had been fed 57 um from its tree net, and the
port taps as a whole came out 18 to 43 ps ahead of the port registers' mean
at A0's 20 ps lead, with the gated port registers 5 to 12 ps behind it.
Eight port taps hung on one leaf net, which the project's clock check read
at 76.2 ps. The cause of all three failures is the port clock plan, which
finding G4 of the design review foresaw.

2. Attempt g5600-2: a port clock plan of the grade's own
--------------------------------------------------------

The port lead was cut from 20 ps to 8 ps, port taps were fed from tree nets
within 30 um (A0: 60 um), and one tree net fed at most two taps. The port
input buffers became LVT, since the m_len_ready path keeps the top's 450 ps
at the shorter period. SLVT clock gates were kept from the repairs, so that
the banks behind them keep their skew at every corner. The hold margin of the
clock tree and route stages rose from 5 ps to 8 ps for the port hold
buffers that the smaller lead costs. The route stage then read its routed
wires by the tables alone (run crosstalk), which changed only its reports
and one clock net's repair.

Sign-off's slack, electrical and clocks checks passed, with sign-off's port
skew at 27.3 ps. The project's clock check, which counts every register on
a port path, read 36.0 ps against 35.7 ps. A full sign-off run of this
attempt passed every check but power, IR and the record: the workload ran
at 833 ps. The grade's configuration now runs it at 714 ps, and power and IR
then passed (95.8 mW, 1.77% drop on the worse rail).

3. Attempt g5600-3: port skew held on the routed wires
------------------------------------------------------

The tree stage times port taps on placement estimates, which read the clock
about 31 ps late on average and up to 57 ps late on long tap wires (run
g5600-clock-estimate). The taps that came out early after routing could not
be seen at the tree stage. The route stage now measures every port tap on
the extracted wires after the clock-net repair, moves each tap that is more
than 12 ps early against the mean of its clock's port registers less the
lead to a later tree net within 30 um, routes again, and repairs hold and
data-net transition once more on extracted wires, since a later tap costs
hold on its port inputs (232 hold buffers in this run).

A first version also let the tree stage choose the port tap's size by its
arrival. That moved the layout, and sign-off then read three pins of one
detoured net at 96 ps, where the layout tool read 38.5 ps on almost the
same parasitics (1,958 ohm against sign-off's 1,980 ohm). The size search
was taken out of the grade's settings, and the run was repeated.

4. Attempt g5600-4: the tree on the extraction rules' estimate
--------------------------------------------------------------

g5600-3 built its tree on placement estimates that read clock arrival about
31 ps late and the macro tap nets up to 49 ps slow (run
g5600-clock-estimate), and the route stage then sized one macro tap driver
that the extraction read at 58.6 ps, over its 56 ps aim. From this attempt
on, the grade's tree stage estimates wires from the kit's extraction rules,
after the clock wire setting that would otherwise end that estimate
(``CLOCK_ESTIMATE_TCL`` in ``flow/grades.mk``). The other settings are
g5600-3's.

The tree came out with 215 core_clk and 20 cfg_clk buffers (g5600-3: 260
and 16), and sign-off's mean core_clk arrival at SS fell from 284.7 ps to
274.8 ps. The route stage's first extraction found no clock net over its
56 ps aim, and its sizing changed nothing::

  Clock: round 1, 0 clock nets over 56 ps
  Clock: 0 clock nets over 56 ps

The estimate stays with the database, so the data nets are estimated from
the rules too. The tree stage read setup at -1.9 ps after its repair
(g5600-3: +1.8 ps). Global routing read -105.3 ps before its repair
(g5600-3: -74.5 ps) and -11.9 ps after it (g5600-3: +5.6 ps), and the
routed layout +9.0 ps (g5600-3: +4.3 ps), by the layout tool's timer.

Sign-off's slack and clocks checks passed, with setup at +13.8 ps and FF
hold at +12.3 ps. The electrical check failed on one pin::

  fail slew/func/SS: 1 pins over; worst _5413_/C 0.09131 ns (at most 0.09)

The pin is the only load of ``net8361``, a repair inverter's net of about
29 um between its pins, routed along the die's south edge. The flow's
extraction gives the net 14.30 fF of wire and the pin 86.9 ps. Read with
sign-off's SS parasitics in the same session, the net has 14.85 fF and the
pin 91.4 ps, so the gap lies in the extraction, not in the delay
calculation. The flow's routed repair had not acted, since it repairs
transition only where a pin breaks its limit, and the flow read none over
90 ps. Six pins read between 80 and 90 ps.

5. Attempt g5600-5: data nets held under their limit after routing
------------------------------------------------------------------

The grade's last repair on extracted wires now holds data nets 10% under
the design's transition limit (``ROUTED_SLEW_GUARD=10``): the route stage
sets the limit to 81 ps for that repair, whose transition pass keeps its own
10% margin, and restores 90 ps after it. Only the route stage ran again. The
repair resized 16 cells and added 14 buffers in its first round and resized
2 more in its second, and the flow then read no data pin over 75 ps.

Sign-off's slack, electrical and clocks checks passed: setup +13.8 ps at SS,
FF hold +12.8 ps, no pin over its transition limit, port skew 27.8 ps
against 35.7 ps. The port skew is larger than g5600-3's because the mean
arrival fell with the new estimate while one output skid register
(``u_out_buffer.skid1_data[117]``, at 302.6 ps) kept its place in the tree;
the route stage moves only port taps that come out early.

Results
-------

The table gives the attempts at sign-off, with the project's own clock
check and SLVT count on the same layouts.

=====================================  ========  ========  ========  ========  ========
Figure                                 g5600-1   g5600-2   g5600-3   g5600-4   g5600-5
=====================================  ========  ========  ========  ========  ========
Setup WNS, func SS (ps)                -24.3     +11.5     +8.9      +13.8     +13.8
Setup end points failing               1         0         0         0         0
Hold WNS, FF at 10 ps (ps)             -1.4      +6.1      +11.7     +12.3     +12.8
Data-net transition                    pass      pass      pass      1 pin     pass
Port skew, sign-off (ps, limit 35.7)   38.8      27.3      14.6      27.8      27.8
Port skew, own check (ps)              40.8      36.0      17.0      23.0      23.0
Clock-net transition, own (ps)         76.2      56.8      56.8      57.4      57.5
Clock drivers sized after routing      2         1         1         0         0
SLVT cells                             10.80%    9.47%     9.41%     10.30%    10.29%
Hold buffers, of cell area             0.48%     0.89%     1.22%     1.17%     1.17%
=====================================  ========  ========  ========  ========  ========

In g5600-5, SLVT cells are 4,210 of 40,921 and the hold buffers 845 cells of
64.6 um2, by the project's check.

By group, the starting report's groups (run g5600-start) all met in each
attempt. Only the port group failed, in g5600-1.

Worst setup path
----------------

The grade's worst setup path at SS, by sign-off on the released layout
(g5600-5, rebuilt in release-7 and release-8), runs from the input port
m_len_ready to the enable of the clock gate of the length output's register
(``clone_1_u_string_ctrl_u_len_output_u_gate_out_u_icg/ENA``), at +13.8 ps.
It is a port path into a gate that the tree builder cloned, within the
450 ps budget of the m_len interface::

   setup/func/SS  0.013808 ns (at least 0), m_len_ready to clone_1_u_string_ctrl_u_len_output_u_gate_out_u_icg/ENA

What was not checked
--------------------

The attempts were judged by partial sign-off runs. Only g5600-2 had a full
one before a clean rebuild. The clean rebuild release-6 built g5600-3's
layout again to the same DEF and signed it off in full (SIGNOFF PASS
linosa_sce_5600, 29 passed). The clean rebuild release-7 built g5600-5's
layout again to the same DEF (md5 6a4caaf9...) and signed it off in full
(SIGNOFF PASS linosa_sce_5600, 29 passed); its figures are in
runs/signoff.csv (runs/release-1.1.rst). The delay calculation that read g5600-3's first
detoured net at 96 ps, against 38.5 ps in the flow, was not taken further.
The 10% guard of g5600-5 covers a gap in the extraction of the size that
g5600-4 showed (3.8% of capacitance, 4.4 ps), not one of that size. A net of
that kind can come back in any later layout, and only sign-off's electrical
check would show it. The clock wire estimate was compared net by net with
the extraction only in the trial runs of run g5600-clock-estimate, not on
g5600-4 or g5600-5.
