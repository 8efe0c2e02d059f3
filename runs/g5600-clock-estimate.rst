.. ============================================================================
.. g5600-clock-estimate.rst
.. Clock wire estimate of the 5600 grade's tree stage
.. ============================================================================

Run g5600-clock-estimate: clock wire estimate of the tree stage
===============================================================

1. Comparison
-------------

The 5600 grade builds its clock tree and places its clock taps on placement
estimates. The clock tree stage asks for the clock wires of M5
(``set_wire_rc -clock -layer``). The route stage then sizes the drivers of
clock nets that read over 56 ps on extracted wires. In the grade's first
routed run, g5600-1, it sized two drivers:

::

  Clock: clknet_leaf_0_core_clk at 81.7 ps, driver clkbuf_leaf_0_core_clk from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
  Clock: clknet_leaf_5_core_clk at 63.9 ps, driver clkbuf_leaf_5_core_clk from BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L

The estimate of the tree stage was compared net by net with the extraction of
the routed layout. ``tools/clock_estimate.tcl`` was run by the layout tool in
the flow's environment for the grade, on copies of g5600-1's stage databases,
with 4 threads. It extracts the routed database (``5_route``) with the kit's
rules, as the route stage does. It then estimates the tree stage's database
(``3_cts``) under each setting. Both databases are read with the tree stage's
timing aim (tables alone). The sign-off reading of the routed wires moves
clock-net transitions by 0.51 ps at most and arrivals by 0.35 ps.

Every net marked as a clock net with a load pin is compared. These are both
trees, the clock gate outputs and the macro and port tap nets, 680 in all. Ten
nets are left out because the route stage changed their driver, its place or
their loads. The figures of a net are its worst load transition at SS and the
mean late arrival at its loads. The error is the estimate less the extraction.
A net is long when its half perimeter is over 40 um.

2. Errors of each setting
-------------------------

The tables give the mean and the worst error in ps on g5600-1. The commands
of each setting are listed in ``tools/clock_estimate.tcl``. The first table
holds the 81 long nets.

==========================  ==========  ===========  ============  =============
Setting                     Slew mean   Slew worst   Arrival mean  Arrival worst
==========================  ==========  ===========  ============  =============
Platform values             +6.1        +49.3        +30.8         +56.6
M3, M4, M5, M6 or M7        +6.1        +49.3        +30.8         +56.6
A tenth of platform values  +6.1        +49.3        +30.8         +56.6
OpenROAD's estimate         +19.6       +84.9        +102.8        +178.2
OpenROAD's estimate, M3     +14.0       +55.8        +75.7         +132.5
OpenROAD's estimate, M5     +8.5        +49.3        +47.6         +80.0
OpenROAD's estimate, M7     +4.2        +49.3        +17.0         +39.3
Extraction rules            -0.7        -15.8        -0.5          -14.5
Extraction rules, then M5   +6.1        +49.3        +30.8         +56.6
==========================  ==========  ===========  ============  =============

The second table holds the 589 other nets.

==========================  ==========  ===========  ============  =============
Setting                     Slew mean   Slew worst   Arrival mean  Arrival worst
==========================  ==========  ===========  ============  =============
Platform values             +1.2        +21.2        +32.0         +53.0
M3, M4, M5, M6 or M7        +1.2        +21.2        +32.0         +53.0
A tenth of platform values  +1.2        +21.2        +32.0         +53.0
OpenROAD's estimate         +1.7        +21.3        +109.9        +178.0
OpenROAD's estimate, M3     +1.5        +21.3        +80.4         +126.5
OpenROAD's estimate, M5     +1.3        +21.2        +49.8         +77.1
OpenROAD's estimate, M7     +1.0        +21.2        +16.9         +35.3
Extraction rules            +0.0        -12.2        +0.0          -15.4
Extraction rules, then M5   +1.2        +21.2        +32.0         +53.0
==========================  ==========  ===========  ============  =============

The clock wire setting has no effect at this stage. Every layer and explicit
values of a tenth of the platform's give the same figures to the last digit.
The layout tool prices clock trunks by the layers on which they will be
routed (M4 to M7), and changing those layers did move the estimate. The tree
builder ignores the setting too. Two trees built from g5600-1's placement
with M3 and with M7 both came out as in g5600-1, with 216 buffers, 308.1 to
323.9 ps of latency and 14,057 um of wire. Only the layout tool's
OpenROAD-like estimate follows the layer. At M7 it comes nearer than the
default (17 ps of arrival error against 31 ps), but it leaves the macro tap
nets as slow as before.

The estimate reads the clock nets high, not low. Arrival is 31 ps late
throughout, and the macro tap nets, which run up to 54 um to a macro's clock
pin, read up to 49 ps slow (102.1 ps against 52.8 ps). A few long nets read
low, the jump chain's leaf net by 12 ps. The two nets that the route stage
sized were already over the limit in the tree stage's own estimate, at 92.3
and 76.2 ps. The stage saw the miss, but none of its steps acts on a clock net
once the taps have joined the tree.

The layout tool's estimate from the extraction rules agrees best. Its mean
error is under 1 ps on slew and arrival, its mean absolute error 0.7 to 2 ps,
and no net's transition reads more than 3.3 ps high. Its worst errors are
nets read low, by 15.8 ps on the jump chain's leaf net and by 12.2 ps on a
lookup clock gate's net. On the two nets that the route stage sized it reads
84.1 and 63.5 ps, against 81.7 and 63.9 ps extracted before the sizing. The
clock wire setting of ``flow/cts.tcl`` ends this estimate when it follows it
(last row).

3. Trial builds
---------------

The tree and route stages were run twice more from g5600-1's placement, with
the grade's present tree stage settings of ``flow/grades.mk`` (port lead 8 ps,
tap reach 30 um, two taps per tree net, no SLVT clock gates, hold margin
8 ps) and its route settings (hold margin 8 ps, routed wires by the tables).
Run g5600-estimate-base keeps the estimate as it is. Run g5600-estimate-rules
estimates from the extraction rules from the tree on. The table compares the
two runs. The route stage's figures are those of the layout tool's timer.

=================================================  ==================  ==================
Figure                                             estimate-base       estimate-rules
=================================================  ==================  ==================
Tree buffers, core_clk and cfg_clk                 260 and 16          215 and 20
Clock gate copies                                  347                 153
core_clk latency at the tree builder               302.3 to 323.7 ps   265.3 to 279.9 ps
Slowest clock pin, tree stage estimate             111.3 ps            54.4 ps
Clock nets over 56 ps at the first extraction      1 (58.6 ps)         0
Drivers sized by the route stage                   1                   0
Worst clock-net load transition after sizing       55.3 ps             56.0 ps
Slew error of long nets, mean and worst            +8.4 and +50.6 ps   -0.8 and -21.9 ps
Arrival error of long nets, mean and worst         +29.4 and +48.8 ps  -2.1 and -12.4 ps
Setup WNS after routing                            +5.6 ps             +5.5 ps
Router markers                                     0                   0
=================================================  ==================  ==================

With the extraction rules the tree met the limit as built, and the route
stage's check found nothing to size:

::

  Clock: round 1, 0 clock nets over 56 ps
  Clock: 0 clock nets over 56 ps

The slowest extracted net of that run, 56.0 ps, is the output of a lookup
clock gate, with a half perimeter of 75 um, which the estimate read at
34.0 ps.

4. Setting
----------

This section gives the setting as it was proposed after the trial builds.
Section 6 gives the flow's setting from run g5600-4 on.

The grade should estimate from the kit's extraction rules from the clock tree
stage on. No ``CLOCK_WIRE_LAYER`` value and no explicit wire values can do
this, since the stage ignores them. The rules need the layout tool's own
command, which belongs in ``tools/pnr_cts_hook.tcl``. That hook runs ahead of
the clock wire setting in ``flow/cts.tcl``, which would end the rules, so the
setting must move ahead of the hook (or be left out for the grade) before the
change takes effect. Neither change was made here, and the route stage's
sizing stays as a guard.

The tree's transition target should stay at 50 ps. On the rules' estimate the
worst net came out at 56.0 ps, 4 ps under the limit and at the guard's aim,
and single nets still read up to 22 ps low.

5. Not checked
--------------

The sign-off command was not run on either trial, so their sign-off
transition, hold and port skew are not known. The extraction rules take
about 40 ps off the core_clk latency, which moves the port budgets and the
macro leads. They also change the estimates of data nets. Global routing
read setup before its repair at -105.3 ps against -74.5 ps on placement
estimates, since the rules' estimate stays with the database, though both routed
runs ended within 0.1 ps of each other. Only g5600-1's placement and one
seed were tried, and the A0 layout was not measured. The trials ran copies of the working tree's
stage scripts as they stood during the runs, including edits not yet
committed, with the rules set by a line added to a copy of ``flow/cts.tcl``.

6. In the flow
--------------

From run g5600-4 on, the grade's tree stage estimates from the extraction
rules. ``flow/cts.tcl`` runs a hook named by the build's tree stage settings
(``CLOCK_ESTIMATE_TCL``) after its clock wire setting, so that the setting
no longer ends the rules' estimate; the grade names
``tools/pnr_clock_estimate_hook.tcl`` in ``flow/grades.mk``. A0 and B0 name
no hook and build as before. The tree's transition target stays at 50 ps,
and the route stage's clock-net sizing stays as a guard.

In g5600-4 and in g5600-5, which differs from it only after routing, the
route stage's first extraction read no clock net over its 56 ps aim, so the
guard sized nothing, and the project's clock check read the worst clock pin
at 57.4 and 57.5 ps on sign-off's SS parasitics (runs/g5600-closure.rst).
The net-by-net comparison of section 2 was not repeated on these layouts.
