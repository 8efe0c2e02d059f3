.. ============================================================================
.. d0-3.rst
.. D0 with its macro tap settings
.. ============================================================================

Run d0-3: macro taps within 100 um, any number a net
====================================================

Run d0-1's settings with the macro taps reaching 100 um and any number of
macro taps on one tree net (MACRO_TAPS_PER_NET=0); the port taps keep two a
net. ``make d0_layout THREADS=4 PNR_DIR=build/d0-t3/pnr``, then sign-off in
full on a configuration that named that folder. The same settings at
``THREADS=8`` in build/d0/pnr gave the same DEF, md5 f3d5a0ff, so the
stages that do not route give the same layout at either thread count.

1. Result
---------

The route stage ended at +44.9 ps with 0 router markers. Sign-off passed
every check but electrical: setup +40.5 ps at SS, hold +35.0 ps at SS and
+10.8 ps at FF, and eight pins over the 90 ps limit at SS, from 90.2 to
102.3 ps, all on buffer nets of scan_en's tree (``load_slew32148/A``,
``load_slew27954/A``, ``load_slew30617/A`` and SE pins of lookup unit 2 and
3 registers). The route stage's last repair had kept 12 pins at or over its
guarded limit after its second round.

The worst setup path at SS runs from the port ``m_len_ready`` to
``u_string_ctrl.u_len_output.skid_valid``, at +40.5 ps. The lookup read
paths, worst in run d0-1, keep more than 40 ps.

2. Macro clocks
---------------

The project's report scripts/macro_clock_report.tcl (make macro_clocks) read
sign-off's SS parasitics of this run and of A0 (release 1.4). Arrivals are
late arrivals at SS; the lead is over the mean arrival at the core_clk
registers, 309.8 ps on D0 and 317.1 ps on A0.

=================================  ==========  ========  ==========  =========  =========  ============
Macro                              A0 clock    A0 lead   D0 clock    D0 lead    Gate in    ENA slack
=================================  ==========  ========  ==========  =========  =========  ============
``g_lookup[0]``                    252.4       64.8      234.1       75.6       184.9      +381.2
``g_lookup[1]``                    226.3       90.8      231.6       78.2       183.3      +384.7
``g_lookup[2]``                    223.6       93.5      222.6       87.1       174.0      +383.4
``g_lookup[3]``                    262.2       55.0      219.5       90.2       171.9      +434.8
``g_lookup[4]``                    221.5       95.6      232.8       77.0       180.3      +440.2
``g_lookup[5]``                    220.3       96.9      224.8       84.9       174.6      +446.5
``g_lookup[6]``                    248.9       68.2      227.0       82.8       175.8      +440.9
``g_lookup[7]``                    250.7       66.5      227.8       82.0       176.3      +438.7
``g_pair[0].u_high``               243.3       73.8      237.2       72.6       190.6      +193.6
``g_pair[0].u_low``                242.0       75.1      239.6       70.2       192.0      +196.1
``g_pair[1].u_high``               241.6       75.6      253.2       56.6       200.2      +220.7
``g_pair[1].u_low``                243.3       73.9      255.4       54.3       201.5      +221.0
``u_store``                        254.9       62.2      293.8       16.0       243.7      +116.3
=================================  ==========  ========  ==========  =========  =========  ============

All times are in ps. The gates drive the macro pins at 52.4 to 53.5 ps of
transition and add 47 to 53 ps. The length store, at the east edge, found
no tree net early enough within 100 um; its read paths keep their slack,
since the store is read only in a stall. The gates' enables keep at least
116.3 ps of setup, at the length store's exact ce.

3. Against C1
-------------

===============================  ==================  ==================
Figure                           C1 (release 1.4)    D0, run d0-3
===============================  ==================  ==================
Setup WNS at SS                  +33.5 ps            +40.5 ps
Hold WNS at SS and FF (10 ps)    +26.7 ps, +6.6 ps   +35.0 ps, +10.8 ps
Data-net transition at SS        81.0 ps, 0 over     102.3 ps, 8 over
Macro clock leads                55.0 to 96.9 ps     16.0 to 90.2 ps
===============================  ==================  ==================

4. Decision
-----------

The tree settings stay. The eight scan_en pins are the last violations,
which a repair on global routes with a margin did not remove (run d0-4);
the B0 ECO's scripted repair on the routed database mends them (run d0-5).
