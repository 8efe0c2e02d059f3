.. ============================================================================
.. worst-paths.rst
.. Worst A0 paths and where the B0 repair lands
.. ============================================================================

Runs release-5, a0-check and b0-check: worst paths and repair sites
===================================================================

Run release-5 is ``make signoff`` on a clean checkout of commit 75dc3db. Its
A0 sign-off (release-5 A0) and its B0 sign-off (release-5 B0) come from the
same make run, and the report of each gives the verdict PASS with no check
left unrun. Since the earlier runs, the route stage sizes up the drivers of
clock nets over 56 ps after detailed routing and moves the jump chain's west
leaf buffer (run clock-nets), so the A0 layout and the B0 repair on it are
new. Run a0-check is the sign-off command's run on the A0 layout of commit
15415d8. Run b0-check is a partial sign-off of that layout after the B0
repair of ``flow/eco.tcl``, in which the checks lock, frozen, placement,
parasitics, slack, electrical and goals ran, and the others did not.

No layout, flow or sign-off was run for this record. For release-5 the
following were read for both sign-offs: ``report.json``, and ``setup.rpt``,
``max_slew.rpt`` and ``sta.tsv`` (which holds the worst path to every
endpoint) of func mode at SS and FF. Also read were the route stage's log,
the repair's log and size report, and the log of the make run's own clock
check. The shift-mode reports, ``hold.rpt`` and the logs of the other own
checks were not read. The clock-net slews, the sites of the repair's cells
and the paths through them were read with the static timer, read-only, on
the release-5 DEF files with each sign-off's SS parasitics and constraints.
Where the timer's figures could be compared with the sign-off's, they agree
to 0.1 ps. The a0-check figures below were checked again with the same
rules on the A0 sign-off reports and DEF of the earlier layout that remain
in the build folder. The b0-check figures could not be derived again
and are quoted from the earlier version of this record.

Setup at SS
-----------

core_clk register-to-register paths set the worst setup slack in func mode.
The worst path of each group is given below for a0-check and both release-5
sign-offs, and it is the same path in all three. In release-5 A0 the next
group, path delay, is 323 ps behind.

=====================================  ========  ============  ============  ==========================================================
Group (func, SS), slack in ps          a0-check  release-5 A0  release-5 B0  Worst path
=====================================  ========  ============  ============  ==========================================================
core_clk, register to register         +45.0     +45.0         +45.0         spare-end counter of the length scanner
core_clk, ports                        +92.7     +93.9         +91.4         ``m_len_ready`` to ``u_string_ctrl.u_len_output.skid_valid``
path delay, crossings (max delay)      +367.8    +367.8        +367.8        ``u_reg_core.core_refused`` to ``u_reg_port.g_data[0].u_gate``
path delay, resets (max delay)         +487.3    +488.1        +488.1        ``core_rst_n`` to ``m_len_valid``
recovery                               +1242.7   +1243.6       +1243.6       ``core_rst_n`` to ``u_core_reset_sync.release_second``
cfg_clk                                +2168.2   +2166.7       +2166.7       ``u_reg_port.reg_rdata[25]`` to the ``reg_rdata[25]`` output
=====================================  ========  ============  ============  ==========================================================

The five worst setup paths of release-5 A0, across all groups, are given
below. They are all core_clk register-to-register paths, and they are the
five of a0-check with the same slacks.

===  ================================================================  ================================================================  ==========  ==============
#    Start point                                                       End point                                                         Slack (ps)  Class
===  ================================================================  ================================================================  ==========  ==============
1    ``u_string_ctrl.u_len_scanner.g_spare[2].run[0]$_SDFFE_PP0P_``    ``u_string_ctrl.u_len_scanner.g_spare[2].run[23]$_SDFF_PP0_``     +45.0       string control
2    ``u_out_buffer.last_read_ptr[1]$_SDFF_PP0_``                      ``u_out_buffer.last_read_ptr[2]$_SDFF_PP0_``                      +56.4       output buffer
3    ``u_string_ctrl.u_len_scanner.g_spare[5].run[0]$_SDFFE_PP0P_``    ``u_string_ctrl.u_len_scanner.g_spare[5].run[31]$_SDFF_PP0_``     +59.8       string control
4    ``u_string_ctrl.u_len_scanner.g_spare[7].run[5]$_SDFF_PP0_``      ``u_string_ctrl.u_len_scanner.g_spare[7].run[29]$_SDFF_PP0_``     +60.9       string control
5    ``u_out_buffer.last_read_ptr[1]$_SDFF_PP0_``                      ``u_out_buffer.last_used[4]$_SDFF_PP0_``                          +62.2       output buffer
===  ================================================================  ================================================================  ==========  ==============

The end of the worst path in the ``setup.rpt`` of release-5 A0::

   1.0363 ^ u_string_ctrl.u_len_scanner.g_spare[2].run[23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   1.0814   data required time
   0.0450   slack (MET)

Paths 1, 3 and 4 are the spare-end counters of the length scanner in string
control, which count the string ends beyond a window's eighth for the
ends-only windows. Both flops of path 1 are placed in the channel of pair 2
(x = 180.6 and 183.2 um). The path is 15 cells, 11 of them gates of the
counter's step logic, in both layouts (the earlier version of this record
said 13), so its delay is logic depth and not wire. The zone table of the
encoder specification places the input side of string control in the West
zone, but the placer put these counters in the lookup zone (x = 131 to
192 um). Paths 2 and 5 are the read pointer of the output
buffer's side table of column-last lines, in the rows above the first buffer
pair. None of the five is an SRAM read, the carried-offset recurrence, the
compactor, a port or a crossing. The compactor follows 0.1 ps behind path 5.
In release-5 B0 the first three paths stay, and the table read-back end
point ``g_read[7].g_register.value[4]`` (+60.8 ps) comes fourth, ahead of
path 4.

The worst setup slack of each class is given below for each run. Stage names
follow the pipeline table of the encoder specification.

==================================================  ========  ========  ============  ============  =======================================================
Class (slack in ps)                                 a0-check  b0-check  release-5 A0  release-5 B0  Worst end point in release-5 A0
==================================================  ========  ========  ============  ============  =======================================================
String control, spare-end counters                  +45.0     +45.0     +45.0         +45.0         ``g_spare[2].run[23]``
Output buffer, side-table read pointer              +56.4     +56.4     +56.4         +56.4         ``u_out_buffer.last_read_ptr[2]``
Compactor, from the prefix sums                     +62.3     +62.3     +62.3         +62.3         ``u_compactor.g_slot[3].data[6]``
SRAM read into the match, E4 to E5                  +71.2     +70.7     +71.7         +71.7         ``g_lookup[4].u_lookup.match[4]`` (from ``rd_out[9]``)
Lookup compare from the window bytes, E4 to E5      +75.8     +63.6     +75.8         +61.3         ``g_lookup[3].u_lookup.match[1]``
Jump chain, E6 to E7                                +77.8     +77.2     +82.5         +81.7         ``u_jump_chain.end_hot_e7[20]``
Carried start to the prefix sums, E7 to E8          +87.3     +87.3     +87.3         +87.1         ``u_jump_chain.prefix_e8[33]`` (from ``start[0]``)
Ports                                               +92.7     +92.7     +93.9         +91.4         ``u_string_ctrl.u_len_output.skid_valid``
Table read-back chain                               +94.2     +54.7     +91.2         +60.8         ``g_read[3].g_register.value[76]``
Host access into a lookup macro                     +106.9    +88.4     +107.0        +88.3         ``g_lookup[7].u_lookup.u_table.u_macro/addr_in[5]``
Window distribution, E2 to E3                       +131.4    +131.7    +133.6        +134.3        ``g_lookup[0].u_lookup.u_gate_e3`` enable
Match transport, E5 to E6                           +192.8    +192.8    +191.4        +190.8        ``u_jump_chain.match_e6[5]``
Carried-offset recurrence, loop                     +262.0    +262.0    +262.4        +262.4        ``u_jump_chain.claimed`` (from ``start[6]``)
Crossings                                           +367.8    +367.8    +367.8        +367.8        ``u_reg_port.g_data[0].u_gate`` enable
==================================================  ========  ========  ============  ============  =======================================================

On the release-5 A0 layout no class moved by more than 4.7 ps against
a0-check. The jump chain gained most, and the table read-back chain lost most
(3.0 ps). The
losses in B0 come from the repair and are described under B0 repair against
setup.

Hold at FF
----------

The five worst hold paths of release-5 A0 at FF, at the A0 hold uncertainty
of 5 ps, are register-port inputs into their first cfg_clk flops. They are
the five of a0-check with the same slacks.

===  =================  =========================================  ==========  ======
#    Start point        End point                                  Slack (ps)  Class
===  =================  =========================================  ==========  ======
1    ``reg_wdata[23]``  ``u_reg_port.wdata_seen[23]$_DFF_P_``      +7.9        ports
2    ``reg_wdata[3]``   ``u_reg_port.wdata_seen[3]$_DFF_P_``       +8.1        ports
3    ``reg_wdata[11]``  ``u_reg_port.wdata_seen[11]$_DFF_P_``      +8.5        ports
4    ``reg_wdata[5]``   ``u_reg_port.wdata_seen[5]$_DFF_P_``       +8.8        ports
5    ``reg_addr[6]``    ``u_reg_port.addr_seen[6]$_DFF_P_``        +9.3        ports
===  =================  =========================================  ==========  ======

The next end point in release-5 A0 is new. The match transport into
``u_jump_chain.match_e6[25]`` (from ``g_lookup[1].u_lookup.match[12]``)
holds by +10.0 ps, where the whole match transport held by +18.8 ps in
a0-check. That register is clocked from the jump chain's moved leaf buffer,
and its clock arrives 7.5 ps later at FF than in a0-check. The other classes
at FF in release-5 A0 are as follows, with the a0-check figure in brackets:
the scan shift links into the SI pins at +11.2 ps (+11.2), the length input
of string control at +17.3 ps (+19.3), the lookup units' E3 to E4 registers
at +17.4 ps (+17.4) and the jump chain at +19.7 ps (+19.6). The
carried-offset recurrence holds by +33.2 ps (+32.0, ``carry[1]`` to
``start[1]``), the lookup compare and SRAM read stage by +33.1 ps (+33.0),
the table write data into the lookup macros by +31.3 ps (+31.3) and their
address and enable by +36.0 ps (+35.7). The crossings have no hold check,
because hold is a false path between the clocks. At the B0 uncertainty of
10 ps the worst of these ports would hold by about +2.9 ps, as run b0-start
found on the older layout, and ``match_e6[25]`` by about +5.0 ps.

Clock-net slew at SS
--------------------

The worst transition at a register, clock-gate or macro clock pin in
release-5 A0 is 57.9 ps of the 60 ps limit, at
``u_jump_chain.match_e6[9]$_DFF_P_/CLK``. The sign-off's SS timing and the
project's clock check on the sign-off's SS parasitics give the same figure,
so the margin is 2.1 ps, against 4.3 ps in a0-check. The make run's own
clock check and a second run of it for this record print the same lines::

   clock_check: 7020 clock pins, worst slew 57.9 ps at u_jump_chain.match_e6[9]$_DFF_P_/CLK
   PASS clock_check: worst clock-pin slew 57.9 ps (limit 60), 0 over, 0 unclocked; port-register skew core_clk 40.2/41.6 ps, cfg_clk 25.1/250.0 ps

The worst such pins of release-5 A0 are listed below.

==================================================  =========  =======================================  ===============================================================
Clock pin (release-5 A0, SS)                        Slew (ps)  Net                                      Driver
==================================================  =========  =======================================  ===============================================================
``u_jump_chain.match_e6[9]$_DFF_P_/CLK``            57.9       ``clknet_leaf_0_u_jump_chain__0428_``    ``clkbuf_leaf_0_u_jump_chain__0428_`` (BUFx12f_ASAP7_75t_L) at
                                                                                                        x = 126.1 in the pair 1 channel
``g_lookup[4].u_lookup.u_table.u_macro/clk``        55.6       ``macro_clock_tap_wire_4``               ``macro_clock_tap_4`` (BUFx12f_ASAP7_75t_L) in the pair 2 channel
``g_lookup[5].u_lookup.limit_e3[0]$_DFF_P_/CLK``    54.0       ``g_lookup[5].u_lookup._0145_``          ``g_lookup[5].u_lookup.u_gate_e3.u_icg`` (ICGx6p67DC_ASAP7_75t_L)
``g_lookup[2].u_lookup.u_table.u_macro/clk``        53.7       ``macro_clock_tap_wire_2``               ``macro_clock_tap_2`` (BUFx12f_ASAP7_75t_L) in the pair 1 channel
==================================================  =========  =======================================  ===============================================================

Six register clock pins are over 56 ps, all on the first net. In release-5
B0, whose clock tree is frozen, the same pin reads 58.0 ps and the project's
clock check, run on that layout for this record, passes at that figure.

In release-5 the route stage repaired the inputs of the clock-tree buffers.
Its log shows five drivers sized up in the first round and two of them again,
to BUFx24, in the second. In rounds three and four it moved the jump chain's
west leaf buffer 10 um towards its driver each time. No input pin of a clock
net is over 60 ps now, and the worst tree-buffer input is 56.4 ps, at
``port_clock_tap_0`` on ``clknet_5_0__f_core_clk``. The table gives the nets
of a0-check's tree-buffer table and the net that now sets the worst pin.

=========================================  =====================  =====  ============  ========  ============  =============================================
Net                                        Driver in release-5    Loads  Span x (um)   a0-check  release-5 A0  Worst load in release-5
=========================================  =====================  =====  ============  ========  ============  =============================================
``clknet_1_0__f_u_jump_chain__0428_``      BUFx24 at x = 160.0    3      126 to 213    68.8      50.3          ``clkbuf_leaf_2_u_jump_chain__0428_``
``clknet_5_0__f_core_clk``                 BUFx24 at x = 51.1     11     1 to 73       64.6      56.4          ``port_clock_tap_0``
``clknet_5_1__f_core_clk``                 BUFx8 at x = 77.4      7      29 to 78      60.0      54.5          ``port_clock_tap_7``
``clknet_leaf_2_core_clk``                 BUFx16f at x = 235.1   6      189 to 267    57.8      53.8          ``clkbuf_leaf_40_core_clk``
``clknet_3_0__f_core_clk``                 BUFx16f at x = 160.4   8      83 to 212     57.5      52.3          ``macro_clock_tap_1``
``clknet_leaf_0_u_jump_chain__0428_``      BUFx12f at x = 126.1   10     79 to 135     38.4      57.9          ``u_jump_chain.match_e6[9]$_DFF_P_`` clock
=========================================  =====================  =====  ============  ========  ============  =============================================

Slews are worst input-pin transitions at SS in ps. The last net is the leaf of
the jump chain's E6 subtree. Its buffer stood at x = 106.2 um in a0-check, and
the repair moved it 20 um east to shorten the level-1 net above it. That
lengthened the leaf, whose west loads, the ``match_e6`` registers near x = 79
um, are now 48 um from the buffer. The release-5 route stage's log ends on
this net, at 57.2 ps on the flow's own extraction and still over the repair's
56 ps aim. The same move shows in two other figures. The sign-off's clock-slew
check, which reads the register clock pins at TT, rose from 42.1 ps in
a0-check to 52.3 ps at ``match_e6[9]``, and hold on the E6 registers fell (see
Hold at FF). The project's clock check reads a port-register skew of 40.2 ps
of its 41.6 ps limit in release-5 A0, and the sign-off reads 32.1 ps.

In a0-check neither check saw the tree-buffer pins. The timer did not apply
the limit set with ``-clock_path`` to the tree pins of a propagated clock,
so ``max_slew.rpt`` judged them against the data limit and listed no
violator, and the project's clock check then read only register, gate and
macro clock pins. Since commit 78f6713 the clock check reads every input pin
of a clock net, 7020 pins in release-5. The specification's requirements set
60 ps on clock nets in both steppings. By the project's clock check on each
sign-off's SS parasitics, release-5 A0 meets it with 2.1 ps to spare and
release-5 B0 with 2.0 ps.

Sites for repeaters
-------------------

The lookup macros are 84 um tall in an 87.75 um core and sit flush south. The
rows over them are cut and the slivers north of them are blocked, so no cell
stands north or south of a lookup macro. In the release-5 B0 layout no cell
of any kind has its origin within the x range of a lookup macro. A net that
spans the lookup zone (x = 53.9 to 265.6 um) can therefore take a repeater
only in a pair channel or a gap, which alternate every 27 um. The table gives
every site and what the repair placed there in release-5 B0.

=========================  ==================  ===========  ==========  ==========  =======  =====
Site                       x (um)              Rows (um)    Slew bufs   Hold bufs   Resized  Moved
=========================  ==================  ===========  ==========  ==========  =======  =====
West zone                  1.1 to 53.9         51.8         2           19          13       0
Channel of pair 0          70.6 to 85.6        13           5           7           27       0
Gap after pair 0           102.3 to 108.3      4            25          1           20       17
Channel of pair 1          125.0 to 140.0      13           23          6           23       10
Gap after pair 1           156.7 to 162.7      4            18          0           11       16
Channel of pair 2          179.5 to 194.5      13           14          2           37       7
Gap after pair 2           211.2 to 217.2      4            1           5           3        0
Channel of pair 3          233.9 to 248.9      13           2           2           2        0
Over the lookup macros     (eight macros)      none         0           0           0        0
Chain zone                 265.6 to 344.4      76.8         1           0           5        0
Buffer zone                344.4 to 448.5      see below    1           3           11       0
Total                                                       92          45          152      50
=========================  ==================  ===========  ==========  ==========  =======  =====

Row widths are the site less the 1 um halo on each side of a macro. In the
buffer zone the cells stand in the rows above the 42 um buffer macros, in the
8 um channels and the 5 um gap between them, and east of the last macro. The
Moved column counts the cells that only moved, as the repair counts them.
The gaps after pairs 0 and 1 are the fullest sites of the lookup zone, with
logic cells on 53.5% and 55.5% of their rows in release-5 A0, and the repair
raised them to 54.1% and 56.0%. The b0-check repair placed 90 slew buffers,
37 hold buffers, 147 resized and 53 moved cells in much the same pattern.
Most of the eight extra hold buffers of release-5 stand in the channel of
pair 0 (7 against 1) and the gap after pair 2 (5 against 2), most of them on
``match_e6`` registers.

B0 repair against setup
-----------------------

The table lists the paths on which the added, resized and moved cells of
release-5 B0 sit. Each cell is classed by the worst setup path at SS through
it. The slack is the worst such path through any cell of the class in
release-5 B0, and the last column is the release-5 A0 slack at the end point
of that path. The cells that no func-mode path goes through are all in the
fanout of ``scan_en``.

=====================================  ==========  ==========  =======  =====  ===============  ===============
Path class                             Slew bufs   Hold bufs   Resized  Moved  release-5 B0     release-5 A0
=====================================  ==========  ==========  =======  =====  ===============  ===============
Table read-back chain                  39          0           48       21     +60.8            +135.3
Lookup units, E3 to E5                 5           0           5        17     +61.3            +83.0
Host access into a lookup macro        1           0           1        0      +88.3            +115.8
Jump chain, E6 to E7                   1           2           2        1      +98.4            +84.1
Window former                          0           0           0        1      +115.4           +115.8
Window distribution, E2 to E3          12          0           18       6      +162.4           +219.1
Length input of string control         0           4           0        0      +184.2           +210.2
Match transport, E5 to E6              7           6           10       4      +206.4           +238.6
Scan shift links                       1           23          5        0      +582.2           +615.3
Register-port inputs                   0           10          7        0      +2465.4          +2335.0
scan_en tree                           26          0           56       0      not timed        not timed
=====================================  ==========  ==========  =======  =====  ===============  ===============

Slacks are in ps. The 45 hold buffers of release-5 B0 pad 45 end points, out
of the 53 that the repair found to meet hold at 10 ps with too little margin
by its own timing. None of them was failing. They stand on register-port
inputs (10) and length inputs (4) in the West zone, on scan shift links along
the whole strip (23), on six match-transport registers in the channel of pair
0 and the gap after pair 2, and on two jump-chain links in the channel of pair
3. The match-transport pads are new in release-5. The three in the channel of
pair 0 sit on E6 registers of the moved leaf, whose hold at FF fell by 5 to 9
ps against a0-check. One of them, ``match_e6[25]``, went from +10.0 ps at 5 ps
uncertainty in release-5 A0 to +16.3 ps at 10 ps in release-5 B0. The three in
the gap after pair 2 are on the east leaf of the same subtree, whose hold fell
by 1.1 to 2.3 ps. Setup there is ample, and the least setup slack through any
hold buffer is +184.2 ps (``u_string_ctrl.u_len_input.g_held[1].value[21]``).
The specification's requirements, section Known risks, expect the B0 hold
fixes on the SRAM read cycles and on the recurrence. None landed there,
because at 10 ps those still hold by +28.1 ps and +28.2 ps at FF in release-5
B0. As in b0-check, the padded input ``reg_wdata[23]`` went from +7.9 ps at 5
ps uncertainty to +14.8 ps at 10 ps, while ``reg_wdata[8]`` was left unpadded
and is now the worst hold end point at +6.3 ps.

Of the 92 slew buffers of release-5 B0, 88 stand in the lookup zone, 44 in the
4 um gaps and 44 in the pair channels, because a repeater on a strip-spanning
net can stand nowhere else there. They sit on the nets that span the strip:
the table read-back chain, the scan_en tree, the window distribution, the
match transport and the registers inside the lookup units. Of the 152 resized
cells, 61 were made smaller, 35 larger, and 56 kept their drive and went from
RVT to LVT. The largest setup loss is again on the table read-back chain,
where ``load_slew20345`` was added in the gap after pair 1 and
``rebuffer6839`` in the channel of pair 2 went from BUFx3 LVT to BUFx2 RVT.
Its end point ``g_read[7].g_register.value[4]`` fell from +135.3 ps to +60.8
ps and is now the fourth-worst setup end point of the block. In b0-check the
same chain fell from +145.0 ps to +54.7 ps at
``g_read[7].g_register.value[121]``. The SRAM read cycle lost 21.7 ps at
``g_lookup[3].u_lookup.match[7]``, through a compared window byte
(``follow_e4[29]``) and not the macro data. On that path ``rebuffer10041`` in
the channel of pair 0 went from BUFx4 to BUFx2 and ``load_slew20289`` was
added in the gap after pair 0. The five worst paths of release-5 A0, the
compactor and the recurrence kept their slack, so setup at SS stays at +45.0
ps.

Before and after
----------------

The table compares the four runs.

==================================================  ===================  ===================  ===================  ===================
Figure                                              a0-check             b0-check             release-5 A0         release-5 B0
==================================================  ===================  ===================  ===================  ===================
Setup WNS, func, SS (ps)                            +45.0                +45.0                +45.0                +45.0
Second-worst setup end point, SS (ps)               +56.4                +54.7                +56.4                +56.4
Hold WNS, func, FF (ps)                             +7.9 (5 ps unc.)     +6.3 (10 ps unc.)    +7.9 (5 ps unc.)     +6.3 (10 ps unc.)
Hold WNS, func, SS (ps)                             +30.3                +26.6                +30.3                +26.6
Worst data-net transition, SS (ps)                  117.2 (limit 120)    81.8 (limit 90)      117.2 (limit 120)    82.5 (limit 90)
Worst register or macro clock pin, SS (ps)          55.7                 55.7                 57.9                 58.0
Worst clock-tree buffer input, SS (ps)              68.8                 69.0                 56.4                 56.4
Clock-tree pins over 60 ps, SS                      8                    8                    0                    0
Worst register clock pin, TT, sign-off (ps)         42.1                 not recorded         52.3                 52.3
Instances added, resized, moved                                          127, 147, 53                              137, 152, 50
==================================================  ===================  ===================  ===================  ===================

Notes
-----

Paths through the SRAM macros rest on their typical-only timing view with a
10% derate, so their slack is an estimate. b0-check is not a sign-off of B0.
Its goals check stopped at the missing bench figure, and the bench, gate
simulation, equivalence, crossings, DRC, LVS, IR and the project's own checks
did not run. release-5 B0 left no check of its configuration unrun. Its frozen
check counts 63 moved instances where the repair counts 50. The difference
is the 13 cells that were both resized and moved, which the repair counts as
resized only. The b0-check difference (65 against 53) may have the same
cause, which was not checked. Classes were assigned from the instance names
of each path's start and end points. The clock-tree miss of a0-check is
repaired in release-5 on A0, and B0 keeps that tree. The margin left is
2.1 ps at SS, on the leaf of the jump chain's E6 subtree whose buffer the
repair moved.
