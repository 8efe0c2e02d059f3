.. ============================================================================
.. d360-1.rst
.. First layout of the derivative 360, at B0's limits
.. ============================================================================

Run d360-1: the derivative laid out from C1's netlist
=====================================================

``make d360_layout THREADS=8`` was run at commit f90ca3c (the floorplan,
placement, clock tree, routing and finishing stages of the derivative's
build, build/d360/pnr), then ``make d360_derivative_signoff THREADS=8
SIGNOFF_ARGS=--record`` at the commit that adds this record. The second
command rebuilt the floorplan, because flow/spares.tcl had gained the switch
of run d360-nodt, and the floorplan came out byte for byte the same, so no
later stage ran again; the final DEF's md5 is 4b4e84e2 in both. The whole
layout took 1 min 26 s of wall time, and the sign-off command 13 min.

The settings are A0's stage scripts with the derivative's floorplan
(run d360-floorplan), B0's constraints from the start, and the grade's port
clock plan: 8 ps port lead, taps fed within 30 um, two taps a tree net, LVT
port buffers, an 8 ps hold margin, the tree on the extraction rules'
estimate, routed wires read by the tables and the last repair holding data
nets 10% under 90 ps. Only RVT and LVT cells are used.

1. Stages
---------

The flow's own figures at each stage are given below (slow corner, B0's
constraints; setup is the worst slack of any group).

=========================  ==========  =========  ==================================
Stage                      Setup (ps)  TNS (ps)   Note
=========================  ==========  =========  ==================================
Placement                  +48.5       0          0 crowded places in the trial route
Clock tree                 +33.6       0          13 macro taps, port taps matched
Global route, unrepaired   -49.3       -265.6     as the tables read the routes
Global route, repaired     +32.6       0          2 tracks of overflow on 2 edges
Routed                     +37.5       0          0 router markers
=========================  ==========  =========  ==================================

The routed repair inserted 351 hold buffers in one round, with hold slack
+12.8 ps and no pin over its limits afterwards. The port-skew step moved
11 early port taps in its first round and none after the third. The macro
clock taps stand 35 to 109 ps ahead of their registers by the tree stage's
report, the lookup macros 35 to 64 ps.

2. Sign-off
-----------

``SIGNOFF PASS linosa_sce_360: 29 passed``, with antenna, rebuilt, levels
and faults not applicable and the record written to runs/signoff.csv. With
that row committed, release-11 signed the same DEF off with 30 passed, the
record item among them. The project's proof of the
routed netlist against C1's patched synthesis and of that synthesis against
C1's patched RTL, with scan_en at 0, gave EQUIVALENT twice. The project's
own checks passed, 11 of 11.

The worst setup path at SS runs from
``u_string_ctrl.u_len_input.in_data[3]`` to the enable of
``clone_6_u_string_ctrl_u_len_scanner_g_record_0__u_gate_u_icg``, a clock
gate that the tree stage copied for a cluster of the length scanner's record
registers, at +40.1 ps. The next two end at the output skid register from
m_code_tready, at +53.0 ps.

3. Against C1
-------------

The table compares the derivative with C1 as released (run release-10).
Sign-off figures unless named.

=================================  ====================  ====================
Figure                             C1 (release-10)       360 (d360-1)
=================================  ====================  ====================
Die area                           40,419 um2            32,335 um2 (-20.0%)
Utilization by sign-off            51.0%                 65.0%
Utilization at the floorplan       48%                   60.47%
Wire length                        418,977 um            407,713 um (-2.7%)
Of it on M6                        125,979 um            123,884 um
Power at the workload              82.2 mW               82.0 mW
Setup WNS at SS                    +33.5 ps              +40.1 ps
Hold WNS at SS and FF              +26.7 / +6.6 ps       +37.4 / +12.1 ps
Hold buffers (own check)           0.69% of cell area    1.43% (1,058)
Port-register skew, core_clk       32.0 ps               29.6 ps
Same, own check                    39.6 ps               33.3 ps
Worst clock pin (own check)        58.0 ps               56.4 ps
Worst clock pin (sign-off, TT)     52.3 ps               40.4 ps
Worst data-net transition          81.0 ps               80.1 ps
IR drop, worst rail                1.63%                 1.69%
SLVT share                         0%                    0%
Placed cells                       36,582                41,533
=================================  ====================  ====================

The derivative carries more cells than C1 because its netlist was placed
and repaired from the start at B0's limits, where C1 inherits A0's layout
and B0's ECO; the hold buffers alone are 1,058 against C1's. The worst
setup path is shorter than C1's, whose worst runs from the core's request
synchronizer to core_rdata[27].

4. Crosstalk reading
--------------------

``make xtalk_reading_360 THREADS=4`` read the routed database with
crosstalk, by the tables alone, and with the hooks' aim, all with the
libraries of both corners and the route stage's extraction. The reading is
information, not a limit: sign-off times the layout by the tables.

================================  ==============  =============  ==========
Figure, SS unless named           With crosstalk  By the tables  Hooks' aim
================================  ==============  =============  ==========
Setup WNS, func                   -85.0 ps        +37.5 ps       +32.6 ps
Setup TNS, func                   -18.5 ns        0              0
Setup endpoints that fail         853             0              0
Hold WNS at FF                    -3.4 ps         +12.8 ps       +12.9 ps
Worst data-net transition         72.2 ps         72.2 ps        72.2 ps
Clock nets over 60 ps             0               0              0
================================  ==============  =============  ==========

A0's release layout read -94.1 ps with crosstalk and +36.9 ps by the tables
(run crosstalk).
