.. ============================================================================
.. d0-7.rst
.. D0's layout as released, its sign-off and its power
.. ============================================================================

Run d0-7: D0 with its clock-net settings
========================================

``make d0_layout d0_eco d0_eco_picture THREADS=8`` was run at commit ad513d0
with the settings of run d0-6's trial tF, and gave the same DEFs as that
trial at ``THREADS=4``: md5 060d0faf for the routed layout and 7393d3f4 for
the ECO's. The route stage ended at +43.0 ps of setup with no clock net over
its 56 ps aim and 0 router markers; its global route's last report gives
8 tracks of overflow on 8 gcell edges (A0's gives 2). B0's ECO added 1 cell
and resized 1, 0.00% of 50,533 instances. Then ``make d0_signoff THREADS=8
SIGNOFF_ARGS=--record`` ran D0's proofs, sign-off, own checks and idle power
run on the working tree that commit 9901dfd recorded, and wrote D0's rows of
runs/signoff.csv.

1. Sign-off
-----------

``SIGNOFF PASS linosa_sce_d0: 29 passed``, with antenna, rebuilt, levels,
faults and record not applicable (the record had no D0 row before this
run). The routed netlist was proved EQUIVALENT to D0's patched synthesis,
and that to D0's patched RTL, with scan_en at 0. The own checks passed
12 of 12: clock pins at 59.9 ps at worst at SS, port-register skew
33.0 ps, SLVT 0%, hold buffers 1.27% of cell area, every cell within
33.4 um of a spare, the ID pairs and spare ties as synthesized, the pins
in A0's places, and every macro gate within 2.5 um of its macro's clock
pin.

The worst setup path at SS runs from the port ``m_code_tready`` to
``u_out_buffer.skid1_data[63]``, at +52.7 ps; the next two end at
``skid1_data[62]`` and at a copy of the output skid register's gate.

2. Macro clocks
---------------

scripts/macro_clock_report.tcl (make macro_clocks) read sign-off's SS
parasitics of this run and of A0 (release 1.4). Times are late arrivals at
SS in ps; the lead is over the mean arrival at the core_clk registers,
311.0 ps on D0 and 317.1 ps on A0. Gate in is the arrival at the gate's
clock input, GCLK the gate's output transition at the macro pin, and ENA
slack the setup slack of the gate's enable.

=================================  ==========  ========  ==========  =========  =========  =========  ==========
Macro                              A0 clock    A0 lead   D0 clock    D0 lead    Gate in    GCLK       ENA slack
=================================  ==========  ========  ==========  =========  =========  =========  ==========
``g_lookup[0]``                    252.4       64.8      229.1       81.9       179.8      53.3       +392.5
``g_lookup[1]``                    226.3       90.8      226.3       84.7       178.1      53.2       +383.5
``g_lookup[2]``                    223.6       93.5      218.7       92.3       170.0      53.2       +383.0
``g_lookup[3]``                    262.2       55.0      215.7       95.3       168.0      53.2       +437.9
``g_lookup[4]``                    221.5       95.6      274.1       36.8       226.3      53.1       +479.0
``g_lookup[5]``                    220.3       96.9      233.2       77.8       182.7      53.4       +442.4
``g_lookup[6]``                    248.9       68.2      236.4       74.6       184.5      53.5       +437.3
``g_lookup[7]``                    250.7       66.5      210.9       100.1      163.3      53.1       +409.7
``g_pair[0].u_high``               243.3       73.8      230.2       80.8       183.7      52.4       +190.3
``g_pair[0].u_low``                242.0       75.1      232.3       78.7       184.9      52.5       +192.6
``g_pair[1].u_high``               241.6       75.6      243.1       67.9       191.4      52.7       +204.8
``g_pair[1].u_low``                243.3       73.9      277.4       33.6       233.5      52.3       +245.8
``u_store``                        254.9       62.2      293.9       17.1       243.3      53.5       +117.5
=================================  ==========  ========  ==========  =========  =========  =========  ==========

The gates add 46 to 51 ps and drive the macro pins at 52.3 to 53.5 ps. The
enables' worst setup is +117.5 ps, at the length store's exact ce. Three
macros stand well short of the 60 ps lead: the length store at the east
edge (17.1 ps), the second buffer pair's low macro (33.6 ps) and lookup
table 4 (36.8 ps), whose taps found no earlier tree net within 80 um; their
read paths keep their slack, the worst of them being the paths that sign-off
lists above.

3. Power
--------

In the traffic window sign-off gives 89.53 mW, of which 69.92 mW in the
macros (31.80 mW stated, 38.12 mW by their views), 4.66 mW clock,
7.66 mW sequential and 7.29 mW combinational, leakage 1.69 mW. Each lookup
macro's internal power is 3.23 mW as on C1, each buffer macro's 2.27 to
2.29 mW against 3.23 mW, and the length store's 0. IR drop is 1.76%
(12.3 mV), against C1's 1.71%; the drop's place was not analysed.

In the idle window (``make d0_idle_power``, the bench's idle phase from
40,199.4 to 40,532.6 ns) sign-off gives 37.45 mW: 33.48 mW in the macros,
which is the stated 31.8 mW and their 1.68 mW of leakage, 2.58 mW clock,
1.38 mW sequential, 0.02 mW combinational. scripts/macro_idle_power.py
passed: no macro draws internal power there.

``make d0_idle_power_probe`` moved the test input of the 13 macro gates
from scan_en to a tie cell at 1 in a copy of the layout, which clocks every
macro in every cycle while the function stays D0's, and ran the same idle
power run on it. It gave 79.68 mW, 42.2 mW more than D0, with every macro
drawing 3.23 mW of internal power, and the idle check failed on it, as it
must: ``FAIL macro_idle_power: 13 of 13 macros draw internal power at idle,
up to 3.2293 mW``. C1's own power in the idle window could not be measured:
C1's bench has no idle phase, and D0's bench, which has it, checks D0's ID
and fails on C1's netlist. The held-open copy, whose macros are clocked as
C1's are, stands in for it.

4. Crosstalk reading
--------------------

``make xtalk_reading_d0 THREADS=4`` read the ECO's database, as a reading
and not a limit. With crosstalk it gives -69.8 ps of setup at SS (870 ends,
-20.1 ns in all), -3.3 ps of hold at SS and -7.1 ps at FF; by the tables
alone +43.0 ps, +37.0 ps and +12.7 ps. The worst clock net reads 55.9 ps
either way and no data net is over 90 ps.

5. Against C1
-------------

C1's figures are those of release 1.4 (run release-11) but for power and IR
drop, which are those of run sustained-power.

===================================  ======================  ======================
Figure                               C1                      D0, run d0-7
===================================  ======================  ======================
Setup WNS at SS                      +33.5 ps                +52.7 ps
Hold WNS at SS and FF (10 ps)        +26.7 ps, +6.6 ps       +33.5 ps, +10.5 ps
Data-net transition at SS            81.0 ps                 83.1 ps
Clock pins at SS, own check          58.0 ps                 59.9 ps
Port-register skew, own / sign-off   39.6 ps / 32.0 ps       33.0 ps / 33.2 ps
IR drop, traffic window              1.71%                   1.76%
Power, traffic window                95.65 mW                89.53 mW (-6.12 mW)
Power, idle window                   79.68 mW, by the probe  37.45 mW (-42.2 mW)
Hold buffers                         0.69%                   1.27%
SLVT                                 0%                      0%
Wire length                          418,977 um              431,247 um
Cells placed, spares apart           36,084                  41,509
===================================  ======================  ======================

The saving in the traffic window, 6.1 mW, falls short of the 7.1 mW that the
specification derives from the duties (section 19), by about 1 mW. The
macros save 7.0 mW as derived (76.91 against 69.92 mW: the buffer macros
3.8 mW and the length store 3.2 mW), while the gates, the registered
enables and the layout's own cells add about 0.9 mW in clock and logic
(D0's clock, sequential and combinational groups sum to 19.6 mW against
C1's 18.7 mW).
