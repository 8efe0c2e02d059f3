.. ============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ============================================================================

============================
linosa-sce design review
============================

.. sectnum::

Findings
========

The specification was reviewed before any design work, from the requirements
and the specification alone, by working concrete cases through it. Findings R1
to R11 come from that review. S1 to S6 come from a second review of the
revised specification. G1 to G4 come from the review of the 5600 speed
grade's plan against its budgets. E1 to E5 come from the review of revision
B1's plan, F1 to F5 from the review of revisions C0 and C1, H1 to H3
from the review of the derivative 360's plan, and J1 and J2 from the review
of revision D0's plan. The
specification was fixed as each row states, and
every row is covered by a bench run or a layout run of this project. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A line holds 12 bytes and the next window emits 8, so two lines need a
       write in one cycle. The spill was written late, or never after a column
       end or an input pause.
     - high
     - One line write per cycle, oldest line first, partial lines written
       again in place, the column's last line finished at the column end.
       Read and match merged into one stage, for a worst case of 12 cycles.
     - bench run escape, latency in bench run workload
   * - R2
     - Three one-beat columns with m_code_tready low. Each column end closed a
       pair, so the third column overwrote undrained lines. With ready high, a
       closed, nearly empty pair left the next column without credit.
     - high
     - No pair is closed at a column end. The last line goes into a side
       table with its byte count and last flag, the next column starts on the
       next line, and the drain pair swaps as soon as it is empty.
     - bench run short_columns, throughput in bench run workload
   * - R3
     - A column of 8 to 15 byte strings with m_len_ready low for one or two
       cycles. Once a length was in the single-port macro, each length needed
       a write and a read, and the west port ran at half rate.
     - high
     - A flop staging queue carries normal traffic, and the macro holds only
       the overflow of a long stall (see S4).
     - bench run length_stalls
   * - R4
     - One-byte strings end eight strings per window, but credit reserved
       two, so lengths were lost under an m_len stall. A beat holding twenty
       zero-length strings waited for more lengths than the queue held.
     - high
     - Credit is charged per window for its real number of string ends. A
       window carries at most eight ends, and the rest go in ends-only
       windows.
     - bench run tiny_strings
   * - R5
     - At 26,000 synthesized cells the core is 85.5 um tall, which leaves no
       rows beside the 84 um lookup macros for the planned cells, repeaters
       and clock spine.
     - high
     - The floorplan works for cores from 84.5 to 91 um tall. No cells beside
       the lookup macros, repeaters and spine in the pair channels and gaps,
       buffer macros in one row, zones scaled with the core.
     - floorplan check in CI, placement run records with congestion maps
   * - R6
     - A clock-gated bank with its gate closed ignored the synchronous reset
       and kept a stale length. A ready flop still high after core_rst_n fell
       let a beat complete that the block then dropped.
     - medium
     - Clock gates open while their domain is in reset. The handshake outputs
       pass an AND gate with the raw reset.
     - bench runs resets and handshake_resets, four-state reset check
   * - R7
     - Codes waited in a pair until it was full while lengths left at once. A
       consumer that waited for codes before taking the next length could
       deadlock the block.
     - medium
     - The drain pair swaps as soon as it is empty, and the two east streams
       are specified as independent.
     - bench run east_stalls
   * - R8
     - With OFFSETS at 6, a start of 7 has no entry in a 6-way select, and a
       window needs bytes from three beats.
     - medium
     - The select covers eight starts and the window former holds three
       beats. Built only if trial synthesis at 8 lies above the planned size.
     - trial synthesis run record
   * - R9
     - A column whose lengths do not add up, or a core reset alone in
       mid-column. Later columns could be paired with the wrong lengths with
       no error.
     - medium
     - The sum is checked at the column end. A mismatch sets LEN_ERROR and
       stops both west ports until a core reset.
     - bench runs length_errors and resets
   * - R10
     - A table write accepted with ENABLE at 0 and the pipeline empty, but in
       mid-column (input paused, or ENABLE cleared by cfg_rst_n alone). The
       rest of the column used another table.
     - medium
     - Table access needs the encoder idle with no column open. Clearing
       ENABLE in mid-column takes effect at the column end.
     - bench run table_access
   * - R11
     - The window bus was routed over the macros on M5 and M7, which run
       north-south.
     - low
     - The buses cross on M6, about 400 bits against about 1,100 free tracks,
       with the M6 straps near 15% of the tracks.
     - global route congestion map in the placement run record
   * - S1
     - The selected path ends at the column end inside a window's lookahead.
       The next window emits nothing, so tlast fell on no beat or on an extra
       empty one. A partial line written before a pair swap was lost.
     - high
     - The window whose path reaches the column end carries tlast and the next
       one emits nothing. A partial line stays whole in the accumulator and
       is written again in full after a swap.
     - bench runs tiny_strings and escape
   * - S2
     - The host queues the next column's beats, then clears ENABLE to load a
       new table. If waiting beats counted as an open column, IDLE never
       rose and the table could not be loaded.
     - medium
     - A column opens at its first window and closes at its last. A column
       whose first beat is taken while the core sees ENABLE at 1 is granted,
       keeps the table of that time and counts against idle until its
       windows are written, so the host sends it whole. Beats and lengths of
       a column whose first beat is taken with ENABLE at 0 neither open a
       column nor count against idle.
     - bench runs registers, table_access and table_before_disable
   * - S3
     - Back-to-back columns of escapes with partial last lines. The 31-byte
       accumulator could not keep a partial line whole beside a finished line
       still waiting for its write, so bytes were lost.
     - high
     - The accumulator holds at least two full lines and keeps the partial
       line whole. One line is written per cycle, oldest first.
     - bench run escape
   * - S4
     - Lengths of windows already issued arrive while the overflow macro is
       being read. With macro reads first, they found no free entry and were
       lost or reordered.
     - high
     - A staging queue sits in front of the overflow store. Each string end
       reserves an entry at window issue, staging writes take priority over
       macro reads, and window issue is held while the store holds lengths.
     - bench run length_stalls
   * - S5
     - m_code_tready and m_len_ready cannot enter a flop first. A registered
       ready advances the output register a cycle late, and a beat is sent
       twice or lost.
     - medium
     - Both readies hold or advance their output registers directly. Their
       paths are budgeted at 488 ps and 358 ps.
     - sign-off timing of the port budgets, bench runs short_columns and
       east_stalls
   * - S6
     - The length stream had no column marker and a column of empty strings
       had no beat. The block could not find a column's last length, and the
       consumer could not find column ends on m_len.
     - high
     - Bit 31 marks a column's last length on s_len and on m_len. A column of
       empty strings is one beat with tkeep 0, and a column with no code byte
       gives one m_code beat with tkeep 0 and tlast 1.
     - bench runs short_columns, length_errors and cases
   * - P1
     - The table read-back gathered eight 128-bit row buses at the core-side
       register logic, which placement put in the channel of lookup pair 1.
       With the window bus and match results, 1,462 nets crossed that channel
       on M6, and the router left 51 markers there (run route-1). The M6
       count of finding R11 had left these buses out.
     - medium
     - The replicas are read through one 128-bit chain along the strip, with
       a register after pairs 1 and 3, so one bus passes each channel. The
       M6 supply straps go to a 10.8 um pitch.
     - bench runs registers and table_access (every replica read), the
       routed runs after route-1
   * - P2
     - The window former's held-beat banks were clock-gated on the issue
       decision. The gate's early clock and its setup left the decision
       340 ps less than a flop would have (run route-1, -140 ps at the clock
       tree).
     - medium
     - These banks load through a data enable instead of a clock gate.
     - routed runs after route-1
   * - P3
     - The clock tree and its port and macro taps are placed on placement
       estimates, which read long clock wires some 20 ps fast. Two clock
       nets came out over the 60 ps limit at the inputs of tree buffers
       (68.8 ps at a jump-chain gate's level-1 net spanning 106 um, 64.6 ps
       at five west port taps fed 50 um from their driver), while every
       sink stayed at 55.7 ps or less (run clock-nets).
     - medium
     - After detailed routing, the drivers of clock nets over 56 ps on
       extracted wires are sized up, or the slowest load buffer is moved
       towards its driver, and the touched nets are routed again. The
       project's clock check reads every input pin of a clock net.
     - run clock-nets, the clock check of run mends-1 (54.6 ps on A0,
       54.9 ps on B0); for the 5600 grade, whose tree is built on estimates
       from the extraction rules, runs g5600-clock-estimate and g5600-4 (no
       clock net over 56 ps at the first extraction, nothing sized)
   * - G1
     - The 5600 grade's plan listed ten path classes, but on A0's SS timing
       892 of 15,097 setup end points keep under 119 ps, and groups that
       cross the strip or leave their unit were missing.
     - high
     - The grade's table covers every group under 119 ps, with wire length
       per group, and SLVT is counted over all failing cones.
     - run g5600-start (892 end points in 24 classes, seven of them missing
       from the plan; the failing cones need 6,613 SLVT cells of the 12,370
       allowed), run g5600-closure (every class met from the first attempt)
   * - G2
     - The grade's table took A0's slacks, but the B0 repair for 90 ps cost
       setup on the lookup compare, the table read-back and the host access.
     - medium
     - The table takes the worse of A0 and B0 per group, and the grade is
       built with the 90 ps limit in its constraints.
     - run g5600-start on both layouts (-57.7, -58.2 and -30.7 ps on B0
       against -43.2, -27.8 and -12.0 ps on A0), run g5600-closure
   * - G3
     - More macro clock advance would help the read path, but the address
       paths into the macros already fail at 714 ps with 60 ps, and less
       advance costs hold on about 1,400 macro inputs.
     - medium
     - The advance is no lever for setup. It is set per macro master: 60 ps
       on the lookup and buffer macros, 30 ps on the length store. The read
       path and the host access close with logic.
     - runs g5600-1 to g5600-5: every macro address, enable and read path met
       at SS, and no macro input among the hold misses at FF, by sign-off's
       checks over all paths. No report per macro was written for the grade.
   * - G4
     - Sign-off's port-register skew limit falls to 35.7 ps at 714 ps. A0's
       port taps, at a 20 ps lead and fed up to 60 um away, gave 38.8 ps by
       sign-off and 40.8 ps by the project's check in the grade's first
       attempt.
     - high
     - A port clock plan of the grade's own: 8 ps lead, taps fed within 30 um
       and at most two to a tree net, no SLVT clock gates, and taps more than
       12 ps early on the routed wires moved to a later tree net, with hold
       repaired again after the move.
     - run g5600-closure (14.6 ps by sign-off and 17.0 ps by the project's
       check in g5600-3; 27.8 ps and 23.0 ps in g5600-5, whose tree is built
       on the extraction rules' estimate; 22.8 ps and 23.3 ps in run
       mends-1), sign-off's clocks check at every corner
   * - E1
     - Every released test reads ID and expects 0x5CE00100, and the
       registers test builds its unmapped list by flipping one address bit,
       which gives 0x0040. On B1 both fail from the first test, whatever
       the patch adds.
     - high
     - The B1 copy of the bench changes exactly two released lines, the ID
       constant and the list of mapped addresses (ESCAPES joins it, so
       0x0040 leaves the unmapped list and its neighbours join). Every other
       line of the patch adds tests. The released bench stays as it is for
       A0, B0 and the grade.
     - run b1-bench (the two changed lines), B1's bench runs on the patched
       RTL and on B1's netlist (sign-off's bench and gatesim checks on
       ``linosa_sce_b1``)
   * - E2
     - Grafting whole cones from a fresh synthesis reuses no old gate, so a
       changed cone counts twice. With reg_rdata[31:0], core_rdata[31:0]
       and the port's state machine that is about 1,230 cells, and a counter
       near its source would add about 130 repeaters for a 32-bit count.
     - medium
     - The counter sits in the register core beside BYTES_OUT's, so only the
       4-bit count crosses the strip. The patch is sized before the build
       by a comparison of registers and clock-gate enables, small cones are
       patched by hand, and the size is held to the requirement's 5%.
     - run b1-patch (40 changed points, 756 instances for a full regraft,
       plan of 387) against the ECO stage's size report (536 touched,
       1.20% of B0's 44,554, run mends-1)
   * - E3
     - Grafting registers alone misses clock-gate enables whose data inputs
       do not change. With u_reg_port.u_gate_request left as it was, a read
       of 0x0040 after a row write would raise the request with the core
       request still at REQUEST_WRITE, and the core would write the staging
       row into the table.
     - medium
     - The changed set is taken from a comparison that treats gates as
       enables, and both gates are in it. The hand patch changes the
       decode that both enables follow, so they change with it.
     - run b1-patch (both enables listed), sign-off's equiv check of B1's
       netlist against the patched synthesis, bench run table_access on B1
       (ESCAPES read right after a row write, row read back unchanged)
   * - E4
     - Registering the count at its source and again at the counter would
       make ESCAPES one cycle later than BYTES_OUT.
     - low
     - The count crosses the strip unregistered and is registered once in
       the register core, as BYTES_OUT's step, so both counters take each
       window at the same edge. The interface specification states the lag.
     - doc/interface.rst, revision B1, escape count; B1's bench checks the
       counters at idle against the reference model
   * - E5
     - New flip-flops joined at a chain's tail would add two scan wires of
       about 350 um and a new path to scan_out, and a flip-flop whose data
       comes straight from a cfg register could end a chain as if it were a
       synchronizer's first stage.
     - low
     - Each new flip-flop joins the nearest chain of its own clock between
       the two members around it in west-to-east order, never after the
       last member, so no chain gets a new end. Each chain's new length is
       recorded.
     - the scan flush through every chain of B1 and the floorplan and scan
       check on B1's routed layout (own checks scan_flush and layout_check,
       run b1-eco)
   * - F1
     - A change that saturates ESCAPES needs 2^32 escapes, or a bench that
       loads the count near its top. The sign-off bench may not reach inside
       the design and the netlist runs have no RTL names, and a load of the
       count's segments alone leaves the successors and full flags behind,
       so the count would never saturate in the bench.
     - high
     - C1's change is one that the bench reaches at the ports, the counter
       reads during a core reset, and all its cases are port cases.
     - C1's patched bench on C1's RTL and netlist (sign-off's bench, gatesim,
       coverage and mutants on ``linosa_sce_c1``), run bench-1.3
   * - F2
     - A saturating ESCAPES reaches 2^32 - 1 within seconds at a 10% escape
       rate, and from then on every sample reads the same value, so a column's
       escapes read a difference of 0. Under the wrap a difference modulo
       2^32 is exact for any column.
     - high
     - ESCAPES keeps its wrap. C1 serves a counter read that starts in a core
       reset with 0 and no RESET_ERROR, which also gives 0x0040 back B0's
       behaviour in that state.
     - doc/interface.rst, revision C1, and C1's bench cases (each counter read
       while CORE_IN_RESET reads 1, a read raised just before the reset, the
       first read after it)
   * - F3
     - The saturation sits on the counter's carry path at core_clk, with
       +94.5 ps to spare, and would add about three gates and a buffer for
       17 loads, 60 to 85 ps. A metal-only repair can only add delay, and
       about 23 two-input spares were not mapped.
     - high
     - The change is in the register port's decode at cfg_clk (5 ns), sized
       first by a comparison with the patched synthesis, clock-gate enables
       included, and mapped onto the spares within reach.
     - run c1-patch (the changed points and their mapping onto two spares)
       and C1's sign-off at B0's limits (run c1-eco)
   * - F4
     - Spare groups on a fixed grid put their flip-flops where the grid
       falls. B1's new flip-flops read 60 to 62 ps at the clock pin up to
       35 um from their leaves, and C1 can move nothing to mend a leaf.
     - high
     - A spare flip-flop takes its leaf first. It stands within 6 um of a
       pin of an ungated leaf of its clock that stays under 54 ps with the
       new sink, every pin of the leaf is read after routing, and a group
       without such a leaf goes without a flip-flop, recorded (six groups).
     - the project's clock-slew check on C0's routed layout (own check
       clock_check) and run c0-eco (the leaf of each spare flip-flop, the
       groups without one)
   * - F5
     - The equivalence checks pair registers by name, so a spare flip-flop
       used for a new register would fail equivalence against an RTL whose
       register has another name.
     - medium
     - C1 uses no spare flip-flop. A later change that needs one names the
       spare's instance in its RTL patch and synthesizes the reference only
       then.
     - C1's sign-off equiv and rtl checks, and the project's own proof of C1
       with scan_en at 0
   * - H1
     - The plan kept A0's lookup pairs in 205.8 um with 4 um gaps, but A0
       places them with 6 um gaps in 211.8 um (x = 53.9 to 265.6 um). A
       4 um gap leaves 2 um of rows between the halos, while A0 already
       fills 53.5% and 55.5% of the 4 um rows after pairs 0 and 1 before
       B0's slew buffers, and those rows hold the M6 bus repeaters and the
       clock spine.
     - high
     - The lookup zone keeps A0's geometry, 6 um gaps included, at 32 to
       243.8 um of the core. The chain zone is 46 um wide, with its density
       planned at 40 to 45%. Narrower gaps would need a plan of their own
       for the repeater and spine sites.
     - the derivative's floorplan record, run d360-floorplan (zone table,
       density by zone), its placement run with the congestion map, and the
       floorplan check's zone and lookup-gap items on its layout
   * - H2
     - The released place stage runs the tie-fanout repair before global
       placement and keeps only clock cells under dont_touch. On C1's
       netlist each ID bit's load would get a new tie beside the read mux
       and the pair's cell would be deleted, and each spare group's tie
       (26 inputs, 24 without a flop) would become 26 new ties, 924 in all.
       The names that a metal-only change needs would be lost, and
       equivalence, which sees only constants, would not catch it.
     - high
     - The spare groups and ID tie pairs, cells and nets, are placed and put
       under dont_touch before the tie-fanout repair and stay under it
       through every later repair. Only the spare flops stay free, as
       ordinary clock-tree sinks that are stitched into the chains.
     - the project's check spare_ties (scripts/spare_ties.py) on the
       derivative's routed layout (each ID pair side by side, one tie per
       group holding all its spare inputs), seen to fail on a placement made
       without the dont_touch (run d360-nodt, where the place stage's
       repairs split the groups' loads over about 570 new ties)
   * - H3
     - The common sign-off file that every released level includes fixes the
       static IR sources on M7 from x = 3.1 to 436.3 um, A0's die. On a
       359.64 um die eight VDD and seven VSS columns lie outside the die and
       one more VSS column beyond the core, and an included file cannot be
       overridden, so the IR check could not run and the level could not
       sign off.
     - high
     - The IR sources belong to each outline. The derivative has its own, one
       row every 20 um on every M7 strap of each net inside its core, in a
       sign-off file that the released configurations do not include, so
       their verdicts stay as released.
     - the derivative's own IR source file (signoff/linosa_sce_360.power.toml,
       generated by scripts/ir_sources.py from its layout's grid) and the IR
       check of its sign-off, and the released levels' sign-off in the same
       clean rebuild
   * - J1
     - The register clock-gate wrapper uses ICGx1. A macro clock pin is
       25 fF, and ICGx1 gives about 385 ps of transition and 192 ps of delay
       into it at SS, against the 60 ps clock-net limit. The route stage's
       clock-slew repair resizes only tree buffers, so it cannot mend this.
       With a gate strong enough to drive the pin, about 75 ps of delay, the
       lookup host-access path (+88.3 ps at B0 at the macro pin) loses about
       100 ps and misses by about 12 ps.
     - high
     - Each macro's gate is a cell that drives its pin within the limit at
       SS, one ICGx8DC_ASAP7_75t_R in sce_macro_gate, with no reset term, and
       the lead and enable budgets use its real figures. The lookup tables
       take a registered superset enable from the start, so their enable
       path starts at a flop next to the gate.
     - the clock-net transition check of D0's layout (sign-off's electrical
       check and the project's check clock_check on D0's routed layout),
       setup at SS by sign-off, and run record d0-7 (each macro's clock
       arrival against A0's and the gate enables' worst setup)
   * - J2
     - A configuration's power check takes one window, and the IR verdict
       runs at that power. With the traffic window D0 gives no idle figure,
       and with the idle window IR is judged at about 36 mW and the
       sustained figure is lost. The check's macro figure also holds the
       stated 31.8 mW and the leakage, so it gives no figure for the macro
       clocks alone. The bench already has twelve runs, the most that
       sign-off takes.
     - medium
     - The sustained window keeps the IR verdict. The idle phase is added at
       the end of the workload run, and the idle window is a second power
       run of the same level. A script of the project's own requires each
       macro's internal power in that run's per-instance report to be zero
       within rounding.
     - D0's idle power run (make d0_idle_power, sign-off's power check with
       the window set to the bench's idle phase) and the project's script
       scripts/macro_idle_power.py, which requires each macro's internal
       power in that run's per-instance report to be zero within rounding,
       seen to fail on a copy of D0's layout whose macro gates are held open
       (make d0_idle_power_probe, run record d0-7)

Budgets that held
=================

The design review's arithmetic had every stage fitting the usable time at SS,
hold on the macro inputs kept at B0 by the early macro clock, the port
budgets and pin pitch fitting the short edges, and the 60 ps clock slew
reachable. It left IR drop and the instance count of the B0 ECO to the first
layout runs. The layout runs gave the following results.

- Stage timing: setup at SS closed with +58.5 ps on A0 (run mends-1), on a
  path from the length input register into the length scanner's end queue.
  The SRAM read and the carried-offset recurrence kept +71.7 ps and
  +262.4 ps in run release-5 (record worst-paths).
- Macro-input hold at B0: the B0 limits left no hold miss on the macro
  inputs at 10 ps uncertainty, before or after the ECO (runs b0-start and
  b0-eco).
- Clock slew: reachable at the sinks, but not at the tree's own buffer
  inputs without a repair after routing (finding P3).
- IR drop: 1.62% on the worse rail (run mends-1), against the block's
  share of 2%.
- B0 ECO size: the ECO touched 240 instances by its size report,
  0.54% of A0's 44,489, against the 5% bound (run mends-1).
