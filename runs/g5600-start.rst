.. ============================================================================
.. g5600-start.rst
.. Starting figures of the 5600 grade on the A0 layout
.. ============================================================================

Run g5600-start: the A0 layout at the 5600 grade's constraints
==============================================================

``make g5600_start`` was run on the routed A0 layout of release 1.0 and its
sign-off parasitics at SS and FF, with 4 threads. It times that layout with
the grade's constraints, which are ``constraints/func.sdc`` with
``CORE_PERIOD=714`` followed by ``constraints/b0.sdc``, and
``constraints/shift.sdc`` followed by ``constraints/b0.sdc``. That gives core_clk
at 714 ps, 10 ps hold uncertainty and a 90 ps data-net transition limit at SS.
The layout is read as sign-off reads it, with table delays and no crosstalk,
propagated clocks, and the constraints read after the clock tree flag. The
script is ``scripts/g5600_start.tcl``.

The method was checked against sign-off first. With ``G5600_PERIOD=833`` the
same target gives +45.0 ps setup at SS, which is sign-off's figure for A0. At
714 ps, hold at FF reads +2.9 ps in both modes, which is sign-off's +7.9 ps
less the 5 ps of added uncertainty. Shift-mode hold at FF first read 3.6 ps
below that. The cause was the condition ``(ENA) + (!ENA * SE)`` on the clock
gates' clock-to-output arcs in the kit's flip-flop libraries, which sign-off
reads without. The target now reads copies without that condition, and
shift mode then matches.

The same target was also run on the B0 layout with B0's sign-off parasitics
(func mode, SS and FF), because the B0 repair changed some of the paths.

1. Results
----------

The table gives the headline figures of the A0 layout at the grade's
constraints.

=========================================  =================  =================
Figure                                     func               shift
=========================================  =================  =================
Setup WNS at SS (ps)                       -74.0              +5272.1
Setup TNS at SS (ns)                       -17.79             0
Failing setup endpoints at SS              892                0
Hold WNS at SS, 10 ps uncertainty (ps)     +25.3              +25.3
Hold WNS at FF, 10 ps uncertainty (ps)     +2.9               +2.9
Failing hold endpoints, SS and FF          0                  0
Data nets over 90 ps at SS                 58 (worst 117.2)   58 (worst 117.2)
=========================================  =================  =================

The summary lines of the functional SS report::

   g5600_start: standard cells     35345
   g5600_start: setup WNS          -74.0 ps
   g5600_start: setup TNS          -17792.4 ps
   g5600_start: setup failing      892
   g5600_start: cause classes      24 (60 register-group pairs)
   g5600_start: data nets over 90  58 (worst 117.2 ps; port 0, sram 0, scan 16, repair 31, internal 11)
   g5600_start: SLVT               6613 cone cells (18.7%, limit 12370), swapped WNS -0.4 ps, 1 failing

2. Failing setup endpoints by cause
-----------------------------------

Every failing endpoint was grouped by the register group of its start point
and of its end point, taken from the instance names with bit and replica
indices removed. The 60 pairs of groups fall into the 24 cause classes below,
ordered by worst slack. Depth counts the cells after the launch on the worst
path, with the buffers and inverters among them in brackets. Cell delay
includes the launch (clock to output, or the SRAM access) and the effect of
each cell's wire load, and wire delay is the RC delay of the nets alone.
Wire length sums the Manhattan distance from each driver pin to the next
load pin along the worst path. The x columns give the start and end pins of
the worst path, and the span of all end points of the class, in um.

====================================  =====  ======  =======  =========  =====  =========  =======
Class                                 Ends   Worst   Depth    Cell/wire  Wire   Start/end  Ends x
                                             (ps)             (ps)       (um)   x (um)     (um)
====================================  =====  ======  =======  =========  =====  =========  =======
String control, spare-end counters    64     -74.0   15 (4)   718/4      42     182/184    158-192
Output buffer, side-table pointer     13     -62.6   15 (3)   707/6      33     377/377    366-397
Compactor, from the prefix sums       400    -56.7   15 (4)   698/14     84     288/336    310-367
Length store read to length path      8      -56.2   21 (6)   670/21     235    439/214    214-362
Length scanner, pending distance      11     -55.7   15 (3)   711/3      24     50/51      46-52
Length path, head length, new entry   38     -51.9   14 (6)   692/12     77     281/297    296-398
String control, clock-gate enables    27     -50.9   15 (6)   545/8      73     73/129     47-396
SRAM read into the match              26     -47.3   10 (2)   743/39     115    179/237    127-245
Lookup compare from window bytes      9      -43.2   14 (5)   660/19     114    79/159     76-237
Compactor, from the place registers   59     -41.0   13 (5)   676/13     95     288/325    318-365
Length scanner, from head select      37     -38.3   15 (5)   656/8      67     73/131     73-136
Jump chain                            24     -36.5   12 (3)   637/23     116    159/242    235-244
Length store, address and enable      11     -36.3   17 (9)   604/19     198    439/436    436-441
Credit count and held beats           62     -32.4   17 (5)   626/18     175    80/213     31-215
Carried start to the prefix sums      7      -31.7   18 (8)   643/7      65     243/290    288-294
Length scanner, from the position     19     -29.5   15 (4)   630/13     125    52/159     75-182
Table read-back chain                 14     -27.8   14 (7)   634/37     181    128/133    128-138
Ports, length streams                 6      -25.1   5 (2)    156/3      24     450/427    2-443
Register-port counters                5      -24.5   15 (3)   670/6      54     137/104    76-104
Compactor, fill state                 4      -21.2   16 (12)  653/15     101    347/335    334-336
Length scanner state, other           2      -18.3   18 (8)   647/19     155    183/46     46-186
Host access into a lookup macro       4      -12.0   11 (9)   540/26     295    106/249    179-249
Ports, m_code_tready                  41     -10.0   8 (5)    297/15     115    450/413    411-441
Window former to the output credit    1      -7.1    16 (12)  571/54     492    80/243     243
====================================  =====  ======  =======  =========  =====  =========  =======

A port start has no launch cell, so its cell delay holds the gates alone and
the 450 ps or 320 ps input budget comes on top. The worst path of each class
starts and ends at the registers below. The ``$_`` suffixes of the register
names are left out.

====================================  ================================================  ===================================================
Class                                 Start of the worst path                           End of the worst path
====================================  ================================================  ===================================================
String control, spare-end counters    ``u_len_scanner.g_spare[2].run[0]``               ``u_len_scanner.g_spare[2].run[23]``
Output buffer, side-table pointer     ``u_out_buffer.last_read_ptr[1]``                 ``u_out_buffer.last_read_ptr[2]``
Compactor, from the prefix sums       ``u_jump_chain.prefix_e8[27]``                    ``u_compactor.g_slot[3].data[6]``
Length store read to length path      ``u_len_output.store_read[4]``                    ``u_len_path.reserved[5]``
Length scanner, pending distance      ``u_len_scanner.pend_distance[4]``                ``u_len_scanner.pend_distance[25]``
Length path, head length, new entry   ``u_len_path.g_stage[6].value[42]``               ``u_len_path.new_entry[60]``
String control, clock-gate enables    ``u_len_input.head_select``                       clone 4 of ``u_len_scanner.g_record[2].u_gate``
SRAM read into the match              ``g_lookup[4]`` macro, ``rd_out[9]``              ``g_lookup[4].u_lookup.match[4]``
Lookup compare from window bytes      ``g_lookup[3].u_lookup.follow_e4[0]``             ``g_lookup[3].u_lookup.match[1]``
Compactor, from the place registers   ``u_jump_chain.place[20]``                        ``u_compactor.g_slot[2].data[100]``
Length scanner, from head select      ``u_len_input.head_select``                       ``u_len_scanner.g_record[1].value[33]``
Jump chain                            ``u_jump_chain.match_e6[49]``                     ``u_jump_chain.end_hot_e7[20]``
Length store, address and enable      ``u_len_output.store_read[4]``                    length store macro, ``addr_in[5]``
Credit count and held beats           ``u_window_former.g_held[0].value[2]``            ``u_len_path.wide_reserved[3]``
Carried start to the prefix sums      ``u_jump_chain.start[0]``                         ``u_jump_chain.prefix_e8[33]``
Length scanner, from the position     ``u_len_scanner.position[1]``                     ``u_len_scanner.g_record[0].value[49]``
Table read-back chain                 ``u_reg_core.replica[2]``                         ``g_read[3].g_register.value[76]``
Ports, length streams                 ``m_len_ready``                                   ``u_len_output.skid_valid``
Register-port counters                ``u_reg_core.step[0]``                            ``u_reg_core.g_count[0].successor[13]``
Compactor, fill state                 ``u_compactor.fill_hot[4]``                       ``u_compactor.g_slot[0].data[7]``
Length scanner state, other           ``u_len_scanner.spare_state[1]``                  ``u_len_input.ready``
Host access into a lookup macro       ``u_reg_core.tbl_addr[5]``                        ``g_lookup[7]`` macro, ``addr_in[5]``
Ports, m_code_tready                  ``m_code_tready``                                 ``u_out_buffer.skid1_data[58]``
Window former to the output credit    ``u_window_former.win_col_end``                   ``u_out_buffer.out_credit_ok``
====================================  ================================================  ===================================================

The string-control units (``u_len_*``) sit under ``u_string_ctrl``.

Most classes are logic depth. In eleven of them the worst path has 13 to 18
cells and 3 to 15 ps of wire delay, and its start and end stand within 60 um
of each other. The spare-end counters stand at x = 158 to 192 um, in the gap
after pair 1 and the channel of pair 2, and their worst path crosses 42 um
of wire with 4 ps of wire delay, so moving them west does not shorten it.
The two compactor classes fed from the jump chain (459 endpoints) run from
its E8 registers at x = 288 um into the compactor slots at x = 310 to 367
um. The pending distance stays inside the West zone at x = 46 to 52 um.

Some classes cross the strip or leave their own unit. The length store's read
pointer stands next to its macro at x = 439 um, while the credit count
``reserved`` it feeds stands in the gap after pair 2 at x = 214 um, 225 um
away. From ``reserved`` the credit paths return to the window former's held
beats at x = 31 to 46 um, and the held beats feed ``wide_reserved`` at x = 213
um. ``win_col_end`` at x = 80 um reaches ``out_credit_ok`` at x = 243 um over
492 um of wire. The match register ``g_lookup[4].u_lookup.match[4]`` stands at
x = 237 um in the channel of pair 3, 58 um east of its own macro's pins at x =
179.5 um. The lookahead register ``g_lookup[3].u_lookup.follow_e4[0]`` stands
at x = 79 um in the channel of pair 0, 61 um west of its unit's macro at x =
140 um. The length scanner's records and spare counters stand at x = 128 to
192 um, in the lookup zone, while ``head_select`` and ``position``, which
drive them, stand at x = 73 and 52 um. On these paths the distance shows up
mostly as repeater delay, which counts as cell delay here. So the split
between cell and wire delay does not measure what the distance costs.

3. Against the plan's table
---------------------------

The plan, section 11, predicted 892 failing endpoints from the endpoints of
A0 under 119 ps at 833 ps, and this run finds exactly 892. The table compares
each group of the plan with the class that holds it, on the A0 layout and on
the B0 layout (916 failing endpoints, TNS -18.31 ns).

=============================================  ======  =============  =============
Group of the plan                              Plan    A0, ends       B0, ends
=============================================  ======  =============  =============
String control, spare-end counters             -74     -74.0, 64      -74.0, 64
Output buffer, side-table read pointer         -63     -62.6, 13      -62.6, 13
Compactor, from the prefix sums                -57     -56.7, 400     -56.7, 400
Lookup compare from the window bytes (B0)      -58     -43.2, 9       -57.7, 11
Table read-back chain (B0)                     -58     -27.8, 14      -58.2, 26
Length path, store read to the credit count    -56     -56.2, 8       -56.0, 8
Length scanner, pending distance               -56     -55.7, 11      -55.7, 11
Length path, head length and new entry         -52     -51.9, 38      -51.9, 38
String control, clock-gate enables             -51     -50.9, 27      -50.9, 27
SRAM read into the match                       -47     -47.3, 26      -47.3, 25
Jump chain                                     -37     -36.5, 24      -37.3, 24
Length store, address into the macro           -36     -36.3, 11      -36.3, 11
Carried start to the prefix sums               -32     -31.7, 7       -31.9, 7
Host access into a lookup macro (B0)           -31     -12.0, 4       -30.7, 4
Ports, m_len_ready into the skid (B0)          -28     -25.1, 6       -27.6, 8
Register-port counters                         -25     -24.5, 5       -24.5, 5
Credit count to the held beats                 -24     -32.4, 62      -32.3, 62
Not in the plan (seven classes)                none    -41.0, 163     -41.0, 172
Window distribution, transport, recurrence     +15     none fail      none fail
=============================================  ======  =============  =============

The seven classes that the plan left out are listed below with their A0
figures.

=========================================  ======  =====  ==========================================
Class                                      Worst   Ends   Registers and place
=========================================  ======  =====  ==========================================
Compactor, from the place registers        -41.0   59     ``place`` at x 288 to the slots at 318-365
Length scanner, from the head select       -38.3   37     ``head_select`` at x 73 to ``g_record``
                                                          at x 128-136
Length scanner, from the position          -29.5   19     ``position`` at x 52 to ``g_record``,
                                                          ``list_head``, ``mask``, ``spare_state``
Compactor, fill state                      -21.2   4      ``fill_hot`` to the slots, x 335-347
Length scanner state, other                -18.3   2      ``spare_state`` at x 183 to ``ready`` at x 46
Ports, m_code_tready                       -10.0   41     ``m_code_tready`` into ``skid1_data`` at
                                                          x 411-441 (50 endpoints at -12.5 on B0)
Window former to the output credit         -7.1    1      ``win_col_end`` at x 80 to
                                                          ``out_credit_ok`` at x 243
=========================================  ======  =====  ==========================================

4. Where the plan was wrong
---------------------------

The plan's seventeen groups hold 729 of the 892 endpoints. Sixteen of them
agree with this run within 1 ps, taking the B0 layout for the four groups
that the plan marks B0. The plan was wrong in the following points.

- Seven classes with 163 endpoints are missing. The largest are the
  compactor fed from the jump chain's ``place`` registers (59 endpoints at
  -41.0 ps), the length scanner's record, list and mask registers fed from
  ``head_select`` and ``position`` (56 endpoints at -38.3 ps), and
  ``m_code_tready`` into the output skid register (41 endpoints at -10.0 ps).
  The plan's port group names only ``m_len_ready``.
- The credit-count group is worse than planned. The 51 held-beat endpoints
  read -23.9 ps as the plan says, but the held beats at x = 80 um feed the
  wide credit count at x = 213 um at -32.4 ps, and seven clones of the window
  former's clock gate fail as well (-17.5 ps). The start ``reserved`` stands
  at x = 214 um and the ends at x = 31 to 46 um, so the path spans 170 to 183
  um, not the 28 to 79 um of the plan.
- The table gives no counts except for the credit count. The compactor
  classes hold 463 of the 892 endpoints (400 from the prefix sums alone), so
  half the work by endpoint count is in the compactor, although the worst
  slack is in string control.
- The plan expected SLVT headroom to be the limit. The failing cones need
  about half of it (section 6), and on the A0 layout the swap leaves setup
  within 0.4 ps of closure. What limits the swap is hold at FF, which fails on
  five scan-shift links that no part of the plan budgets.

The three B0 slacks of finding G2 of the design review are confirmed by the
B0 layout (-57.7, -58.2 and -30.7 ps). On the A0 layout these groups read 14
to 30 ps better, so the A0 layout alone understates them, as the finding
says.

5. Hold and transition by kind
------------------------------

No hold endpoint fails at 10 ps uncertainty in either mode at SS or FF. The
table gives the worst endpoint of each kind.

=====================  =================  ====================================================
Kind                   Worst at FF (ps)   Endpoint
=====================  =================  ====================================================
Port inputs            +2.9               ``u_reg_port.wdata_seen[23]`` from ``reg_wdata[23]``
Internal registers     +5.0               ``u_jump_chain.match_e6[25]`` from ``g_lookup[1]``
Scan shift links       +6.2               ``u_len_input.g_held[2].value[30]``, SI pin
SRAM inputs            +20.1              ``u_out_buffer.g_pair[0].u_high`` macro, ``wd_in[7]``
=====================  =================  ====================================================

At SS the port inputs hold by +25.3 ps and the scan links by +34.3 ps, and no
SRAM input or internal register is under +40 ps.

The 58 data nets over 90 ps at SS are the same in both modes. None is driven
by a port or loads an SRAM pin. The report lists the 25 worst, and the
kinds of all 58 are given below.

====================  =====  ========  ============================================================
Kind                  Nets   Worst     Nets
====================  =====  ========  ============================================================
Repair buffers        31     117.2     BUFx2 to BUFx4 nets of one or two loads and 24 to 48 um
                                       between the pair channels, x = 83 to 128 and 137 to 183 um
Scan enable tree      16     102.5     Buffers with 8 to 15 loads among those listed, for example
                                       x = 440 to 445, 338 to 356 and 159 to 182 um
Internal logic        11     108.7     AO221x2 and OA21x2 outputs at x = 105 to 133 um among
                                       those listed
====================  =====  ========  ============================================================

The worst net is ``net6563``, driven by ``rebuffer6563`` (BUFx4) over 46 um
from x = 83 to 128 um. The timer's own slew check counts 281 pins over their
limits. On the B0 layout no data net is over 90 ps.

6. SLVT estimate
----------------

The kit's SS Liberty gives the delay ratios below, at 20 ps input slew and
2.88 fF load, as the mean of rise and fall.

=========  ========  ========  ========  ======  ======
Cell       RVT ps    LVT ps    SLVT ps   SL/R    SL/L
=========  ========  ========  ========  ======  ======
INVx2      18.09     14.52     11.94     0.660   0.823
NAND2x1    29.52     23.08     19.03     0.645   0.825
AO22x1     51.04     38.83     31.57     0.619   0.813
BUFx4      41.86     32.51     27.23     0.650   0.838
SDFHx1     97.62     72.63     57.95     0.594   0.798
DFFHQNx1   95.14     70.91     56.65     0.595   0.799
=========  ========  ========  ========  ======  ======

The layout holds 35,345 standard cells, none of them SLVT, so the 35% limit
allows 12,370. The cells on the worst path of every failing endpoint are
3,729 (2,452 RVT, 1,277 LVT, 10.6%). Every cell with an output of negative
slack lies on some failing path, and those are 6,613 (4,340 RVT, 2,273 LVT,
18.7%). Clock-network cells are left out.

The table gives each class's slack in three ways. The scaled slack takes the
worst path with its gates scaled by the mean gate ratio (0.643 from RVT,
0.825 from LVT) and its registers by the SDFHx1 ratio. The path slack is the
same path timed with all 6,613 cone cells swapped to SLVT. The timed slack is
the class's worst endpoint after that swap, over all its paths.

====================================  =====  =======  ======  ======  =====
Class                                 Now    Scaled   Path    Timed   Cells
====================================  =====  =======  ======  ======  =====
String control, spare-end counters    -74.0  +137.1   +162.1  +79.7   385
Output buffer, side-table pointer     -62.6  +153.3   +183.7  +46.2   46
Compactor, from the prefix sums       -56.7  +137.9   +162.7  +19.7   1452
Length store read to length path      -56.2  +119.6   +135.6  +105.9  48
Length scanner, pending distance      -55.7  +173.3   +205.0  +167.6  92
Length path, head length, new entry   -51.9  +160.5   +186.2  +48.8   210
String control, clock-gate enables    -50.9  +80.7    +89.2   +50.3   139
SRAM read into the match              -47.3  +126.0   +150.8  +64.8   123
Lookup compare from window bytes      -43.2  +163.3   +186.7  +75.6   70
Compactor, from the place registers   -41.0  +146.3   +169.0  +50.1   268
Length scanner, from head select      -38.3  +135.7   +149.5  +86.3   114
Jump chain                            -36.5  +153.6   +180.8  +29.2   148
Length store, address and enable      -36.3  +118.5   +132.0  +93.9   37
Credit count and held beats           -32.4  +109.3   +123.9  +72.6   176
Carried start to the prefix sums      -31.7  +151.3   +171.2  +73.5   65
Length scanner, from the position     -29.5  +125.7   +156.9  +78.1   77
Table read-back chain                 -27.8  +165.8   +186.1  +145.1  114
Ports, length streams                 -25.1  +9.9     +12.6   +12.6   16
Register-port counters                -24.5  +185.9   +210.9  +82.0   58
Compactor, fill state                 -21.2  +150.0   +164.8  +61.6   25
Length scanner state, other           -18.3  +168.8   +184.4  +146.2  31
Host access into a lookup macro       -12.0  +170.7   +194.0  +130.4  35
Ports, m_code_tready                  -10.0  +77.4    +87.1   +62.0   57
Window former to the output credit    -7.1   +147.5   +164.2  +122.5  17
====================================  =====  =======  ======  ======  =====

Slacks are in ps, and Cells counts the cells on the worst paths of the
class. By every measure each class closes. The port classes keep least,
because their input budget does not scale. The ratio estimate stays 3 to 32
ps below the same path timed, most likely because it leaves out the faster
slews that SLVT drivers give the next stage. The timed slack is lower than both, since
other paths into the same endpoints whose cells had positive slack and were
not swapped then limit.

With the 6,613 cells swapped, the block reads WNS -0.4 ps and TNS -0.4 ps at
SS. One endpoint fails, ``u_len_scanner.g_spare[1].run[6]``, whose worst path
now starts at the core reset synchronizer's ``release_second`` and runs
through reset-fanout cells outside the cone. The next four endpoints hold by
+3.9 to +5.8 ps (``u_out_buffer.drain_left[7]``, ``u_jump_chain.end_hot_e7[21]``,
``u_out_buffer.m_code_tdata[11]``, ``u_out_buffer.write_data[96]``). The
swap costs hold at FF in both modes, as listed below::

   Hold at FF with the cells of /var/cache/g5600-start/slvt_cells.txt swapped to SLVT
     scan paths               5 failing,  9 of the 10 worst, worst -6.2 ps at u_jump_chain.match_e6[51]$_DFF_P_/SI
         -6.2  u_jump_chain.match_e6[51]$_DFF_P_/SI <- g_lookup[6].u_lookup.follow_e4[3]$_DFF_P_/QN
         -1.9  u_jump_chain.match_e6[23]$_DFF_P_/SI <- g_lookup[3].u_lookup.follow_e4[10]$_DFF_P_/QN
         -1.9  u_string_ctrl.u_len_scanner.g_spare[1].run[29]$_SDFF_PP0_/SI <- u_string_ctrl.u_len_scanner.g_spare[2].run[9]$_SDFF_PP0_/QN
         -0.5  u_string_ctrl.u_len_output.store_write[3]$_SDFFE_PP0P_/SI <- u_string_ctrl.u_len_output.store_write[1]$_SDFFE_PP0P_/QN
         -0.1  g_lookup[0].u_lookup.follow_e4[10]$_DFF_P_/SI <- g_lookup[0].u_lookup.follow_e4[31]$_DFF_P_/QN

The launch flip-flop of each of these links is in the cone, and its SLVT
clock to output is faster. Hold TNS is -10.6 ps, and the register-port inputs keep +2.9 ps. On
the B0 layout the cone is 6,722 cells (18.9%), the swap leaves WNS -0.2 ps,
and hold at FF fails on three endpoints (-1.9 ps).

7. Before and after
-------------------

The table sets the A0 layout at its own period against the grade's period.

=====================================  ================  ===============  ===============
Figure                                 A0 at 833 ps      A0 at 714 ps     B0 at 714 ps
=====================================  ================  ===============  ===============
Setup WNS, func, SS (ps)               +45.0             -74.0            -74.0
Setup TNS, func, SS (ns)               0                 -17.79           -18.31
Failing setup endpoints                0                 892              916
Hold WNS, FF, 10 ps (ps)               not run           +2.9             +6.3
Data nets over 90 ps, SS               58                58               0
SLVT cells for the failing cones       none              6,613 (18.7%)    6,722 (18.9%)
Setup WNS with those cells swapped     not run           -0.4             -0.2
Hold WNS at FF with the swap (ps)      not run           -6.2             -1.9
=====================================  ================  ===============  ===============

8. Notes
--------

Paths through the SRAM macros rest on their typical-only timing view with a
10% derate, so the SRAM read and address classes are estimates. The TT corner
was not run. The SLVT swap was made in the timer only. Its leakage, its effect
on the clock tree's loads and its area were not looked at, and neither was a
swap of fewer cells aimed at the same slack. The cause classes come from name
patterns in the script, and a pair of register groups that no pattern names
would be reported under its own name. In this run every pair matched a
class. The B0 layout was run in func mode only. The figures here are on
A0's placement and will move in the grade's own build.
