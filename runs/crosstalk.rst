.. ============================================================================
.. crosstalk.rst
.. Timing of the release layouts with and without crosstalk
.. ============================================================================

Run crosstalk: the flow's timing reading of the routed layouts
==============================================================

``make xtalk_reading`` was run on the release 1.0 build, with ``PNR_DIR`` and
``ECO_DIR`` set to it and ``THREADS=4``. It loads A0's ``5_route.odb`` and
``final.odb`` with ``constraints/func.sdc``, and B0's ``final.odb`` with
``constraints/func.sdc`` and ``constraints/b0.sdc``. The libraries of both
corners and the extraction are those of the route stage. Each layout is read
three times, with the aim set ahead of each extraction. The first reading
adds crosstalk, which is the layout tool's default and the aim that the route
stage sets after detailed routing. The second reads the tables alone, as
sign-off does. The third is the aim of the clock tree and global route hooks,
which has no crosstalk either.

Cause
-----

The routed hook stated that the crosstalk reading matched sign-off. The B0
stage's hook and run b0-eco quoted the same reading as -91 ps of setup on the
A0 layout, against +45 ps at sign-off and +37 ps by the tables. On the
release layouts the crosstalk reading is 139 ps below sign-off on A0 and
186 ps below it on B0, so it matches nothing that sign-off reports. The
tables reading lies 8.1 ps below sign-off in setup and 2.4 ps above it in FF
hold on A0.

The first table gives the three readings of A0 and sign-off's figures.
Sign-off's clock-net figure is the project's clock check on the sign-off's
parasitics. A0's ``5_route.odb`` and ``final.odb`` gave identical reports in
every reading, so one table stands for both.

===============================  ==============  =============  ===========  ========
A0, SS unless named              With crosstalk  By the tables  Hooks' aim   Sign-off
===============================  ==============  =============  ===========  ========
Setup WNS (ps)                   -94.1           +36.9          +28.0        +45.0
Setup TNS (ps)                   -41,284         0              0            0
Setup endpoints that fail        1,098           0              0            0
Hold WNS, SS (ps)                -2.6            +34.8          +34.9        +30.3
Hold WNS, FF (ps)                -12.0           +10.3          +10.4        +7.9
Worst data-net transition (ps)   115.4           115.4          115.4        117.2
Worst clock-net transition (ps)  57.2            57.5           57.2         57.9
Clock nets over 56 ps            1               1              1            n/a
===============================  ==============  =============  ===========  ========

The second table gives the same figures for B0.

===============================  ==============  =============  ===========  ========
B0, SS unless named              With crosstalk  By the tables  Hooks' aim   Sign-off
===============================  ==============  =============  ===========  ========
Setup WNS (ps)                   -141.1          +36.9          +28.0        +45.0
Setup TNS (ps)                   -42,424         0              0            0
Setup endpoints that fail        1,099           0              0            0
Hold WNS, SS (ps)                -5.0            +31.5          +31.6        +26.6
Hold WNS, FF (ps)                -13.4           +8.7           +8.7         +6.3
Worst data-net transition (ps)   80.8            80.8           80.8         82.5
Worst clock-net transition (ps)  57.2            57.4           57.2         58.0
Clock nets over 56 ps            1               1              1            n/a
===============================  ==============  =============  ===========  ========

Lines from ``a0_route.rpt`` (the reading with crosstalk, then by the tables)::

   reading crosstalk
     setup WNS slow         -94.1 ps
     hold WNS fast          -12.0 ps
     clock net worst         57.2 ps on clknet_leaf_0_u_jump_chain__0428_
   reading tables
     setup WNS slow          36.9 ps
     hold WNS fast           10.3 ps
     clock net worst         57.5 ps on clknet_leaf_0_u_jump_chain__0428_
   clock nets, largest difference crosstalk    from tables  0.33 ps

What the route stage repairs after detailed routing
---------------------------------------------------

The routed hook sets the crosstalk aim right after the first detailed route.
From there ``flow/route.tcl`` writes the stage, extracts the wires and runs
``repair_clock_slew`` of ``flow/clock.tcl``. That repair reads only the
transition at the input pins of clock nets, against the aim of 56 ps, sizes
the drivers up, moves the slowest load buffer where the driver is at its
largest size, and routes the touched nets again, for up to four rounds. The
stage then reports the clock nets still over the aim, counts the router's
markers and writes its timing report. No setup or hold repair runs after the
hook. The setup and hold repairs of the stage run on global routes, before
detailed routing, under the global route hook's aim without crosstalk. The
finish stage repairs nothing and reports with the aim that the database
keeps.

The aim therefore reaches the repair only through clock-net transitions,
and these read within 0.33 ps of each other with and without crosstalk. For
the repair the aim makes no difference. As a reading of the layout it is
wrong. It puts the stage's timing report 139 ps below sign-off, and the
database hands it on to the finish stage and to the A0 hand-off sessions.
The tables reading is the nearer to sign-off in every row where the two
readings differ.

Cost on A0
----------

The route stage was run twice more from the release ``3_cts.odb``, from a
clean clone of the repository in a scratch folder, at eight threads because
routing repeats only at the release's thread count. Run as
released, it wrote a ``5_route.def`` identical to the release's (md5
``45554a4b5416b8d46c0bbec3bc89ae10``). Run with the tables aim in the routed
hook, it made the same repair. The table lists it for both runs.

=====  ======================================  =======================  ===============  ============
Round  Clock net                               Change                   With crosstalk   By the tables
=====  ======================================  =======================  ===============  ============
1      ``clknet_3_0__f_core_clk``              BUFx12f to BUFx16f       56.5 ps          56.5 ps
1      ``clknet_5_0__f_core_clk``              BUFx12f to BUFx16f       63.5 ps          63.8 ps
1      ``clknet_5_1__f_core_clk``              BUFx6f to BUFx8          60.4 ps          60.4 ps
1      ``clknet_leaf_2_core_clk``              BUFx12f to BUFx16f       57.2 ps          57.4 ps
1      ``clknet_1_0__f_u_jump_chain__0428_``   BUFx12f to BUFx16f       67.3 ps          67.3 ps
2      ``clknet_5_0__f_core_clk``              BUFx16f to BUFx24        58.3 ps          58.6 ps
2      ``clknet_1_0__f_u_jump_chain__0428_``   BUFx16f to BUFx24        62.3 ps          62.3 ps
3      ``clknet_1_0__f_u_jump_chain__0428_``   leaf buffer moved 10 um  59.3 ps          59.3 ps
4      ``clknet_1_0__f_u_jump_chain__0428_``   leaf buffer moved 10 um  58.8 ps          58.8 ps
=====  ======================================  =======================  ===============  ============

Both runs sized five drivers seven times and moved one buffer twice, and
left ``clknet_leaf_0_u_jump_chain__0428_`` at 57.2 ps (57.4 ps by the
tables). Their netlists are identical. The incremental routes of the repair
differ on 181 of 36,920 nets, and by the tables that layout reads as the
release's to 0.1 ps (setup +36.9 ps, FF hold +10.3 ps, worst data net
115.5 ps). The crosstalk aim thus cost A0 no cell. What it cost is a stage
report, in ``5_route.rpt`` and ``final.rpt``, that reads setup at -94.1 ps
with 1,098 failing endpoints on a layout that signs off at +45.0 ps.

Fix
---

The A0 route stage was left as it is, since another aim would route 181
nets differently and need a new A0 build and sign-off. Only comments
changed. The routed hook now states the measured readings and that the
repair reads the same under either aim. The B0 hook, run b0-eco and the
tools README give -94.1 ps and +36.9 ps. The global route hook states that
its aim reads setup 8.9 ps below the tables alone on the routed layout.
The integration notes give the crosstalk readings as information. The 5600
grade's build takes the right aim: its route stage sets the tables aim after
detailed routing (``ROUTED_AIM=tables`` in ``flow/grades.mk``), so that its
stage reports, its finish stage and its hand-off views read the routed wires
as sign-off does. The table sets each statement of the flow's files against
the measurement.

==========================================  =================  ===========================
Statement                                   Before             Measured
==========================================  =================  ===========================
Crosstalk reading after routing             matched sign-off   -94.1 ps, sign-off +45.0 ps
A0 setup with crosstalk (B0 hook, b0-eco)   -91 ps             -94.1 ps
A0 setup by the tables (B0 hook)            +37 ps             +36.9 ps
Global route hook's aim                     the tables alone   +28.0 ps, tables +36.9 ps
==========================================  =================  ===========================

What was not checked
--------------------

Sign-off was not run on the layout of the tables-aim route run, which was
read by the flow only. The A0 hand-off sessions read the crosstalk aim that
``final.odb`` keeps, while B0's read the tables aim of the repair. What that
does to A0's timing views was not measured. The flow reads one extraction for
both corners, so its FF hold differs from sign-off's by a few ps. The
-650 ps that the global route hook quotes from an earlier layout was not
measured again. The clock tree hook, which has the same aim as the global
route hook, still calls it the tables alone.
