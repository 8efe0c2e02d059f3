.. ============================================================================
.. bench-1.3.rst
.. Released bench additions of release 1.3 and C1's bench
.. ============================================================================

Run bench-1.3: the released bench of release 1.3 and the bench of C1
=====================================================================

Release 1.3 adds one case to the released bench, in the existing resets run,
so the bench keeps its twelve runs. It releases core_rst_n at six times
across the cfg_clk period, the latest 50 ps before a cfg_clk rise, and checks
the CORE_IN_RESET count of section 4.3 of the interface specification at each
of them. Until now that count was simulated only for a release early in the
cfg_clk cycle. Mutant 11 gets no port case, because it changes no port
output, as shown below. The top-byte carries of BYTES_OUT and ESCAPES stay
untested.

The released lines of the bench are unchanged. B1's bench patch was written
again for the new line numbers, and C1's bench patch is new.

Lines added to the released bench
---------------------------------

All 133 added lines are in ``tb/sce_bench_pkg.sv``. No line was changed or
removed, and ``tb/linosa_sce_tb.sv``, ``tb/sce_bench_if.sv`` and
``tb/sce_ref_pkg.sv`` are unchanged. The added lines are listed below.

=====================================  =====  ==================================================
Place                                  Lines  What they add
=====================================  =====  ==================================================
bench limits                           1      ``CORE_SEEN_LATE = 3``, the count for a release
                                              late in the cfg_clk cycle
bench class members                    3      time of the last core_clk and cfg_clk rise, and
                                              the core_clk period as measured
``core_edge``, ``cfg_edge``            3      updates of those three members
``release_counts``                     1      call of ``late_release_counts``
section title and its comment          8      the rule below and how each release time is found
``late_release_point``                 16     waits for a core_clk rise that puts the release
                                              0.2 ns after it and within 0.05 ns of the chosen
                                              time after a cfg_clk rise
``seen_edges``                         12     the count from the specification's rule, and a
                                              failure if the release lies within 0.3 ns of the
                                              rule's boundary
``command_at_edge``                    28     TABLE_CMD write first sampled at a given cfg_clk
                                              edge after the release
``late_release_counts``                61     the case itself, below
=====================================  =====  ==================================================

The case clears ENABLE, waits for IDLE and then makes 24 core resets of the
minimum length, four for each release time. After the release it reads
STATUS first sampled at the edge before the count and at the count, and it
issues a TABLE_CMD row read first sampled at the same two edges. Before each
row read the staging registers hold the complement of the row. The read at
the edge before the count must end with RESET_ERROR and leave the staging
registers as they were, and the read at the count must be served with the
row and no error. Each release also counts the core_clk edges to the west
readies, which must be 3. Row reads are used instead of counter reads
because their outcome does not change on C1. The case reaches the register
port's synchronizer of the core's reset level with its input changing at
every phase of cfg_clk, and the RESET_ERROR and row-read paths at the first
edges after a release.

The specification gives a count of 2 for a release 0.2 to 1.1 ns after a
cfg_clk rise, because the second core_clk edge after the release comes
before the next cfg_clk rise, and 3 when the release lies later. The bench
takes that rule as stated and computes the count from the release time and
the measured core_clk period. The chosen times keep the second core_clk edge
at least 0.48 ns from the cfg_clk rise at 833 ps and 0.37 ns at 714 ps, so
no release lies near the boundary.

Reset release late in the cfg_clk cycle
---------------------------------------

The simulation agrees with the specification at every release time. The
table gives the times and counts of the sign-off run on A0 (core_clk at
833 ps). The same figures came out on B1's patched bench, and a private run
at the grade's 714 ps gave the same counts at 0.350, 1.100, 2.048, 3.048,
4.250 and 4.950 ns.

===============================  ===========================  =====================  ========
Release after a cfg_clk rise     Second core_clk edge after   Count, specification   Count,
                                 the release                                         simulated
===============================  ===========================  =====================  ========
0.350 ns                         1.816 ns                     2                      2
1.099 ns                         2.565 ns                     2                      2
2.049 ns                         3.515 ns                     2                      2
3.049 ns                         4.515 ns                     2                      2
4.249 ns                         5.715 ns                     3                      3
4.950 ns                         6.416 ns                     3                      3
===============================  ===========================  =====================  ========

The lines of the resets run::

   late release 0.350 ns after a cfg_clk rise, core_clk 0.833 ns: CORE_IN_RESET 0 and a core access served from cfg_clk edge 2
   late release 3.049 ns after a cfg_clk rise, core_clk 0.833 ns: CORE_IN_RESET 0 and a core access served from cfg_clk edge 2
   late release 4.249 ns after a cfg_clk rise, core_clk 0.833 ns: CORE_IN_RESET 0 and a core access served from cfg_clk edge 3
   late release 4.950 ns after a cfg_clk rise, core_clk 0.833 ns: CORE_IN_RESET 0 and a core access served from cfg_clk edge 3

The case was seen to fail twice. With ``CORE_SEEN_LATE`` edited to 2 in a
copy of the bench, the two late release times failed four checks, the first
``release 4.221 ns after a cfg_clk rise: STATUS 00000010 for a request first
sampled at cfg_clk edge 2, count 2``. In a copy of the RTL whose register
port synchronized the raw core_rst_n instead of the core's synchronized
reset, the 16 reset rounds and the release counts of the released bench
passed, and the new case failed at 4.249 and 4.950 ns with ``STATUS 00000000
for a request first sampled at cfg_clk edge 2, count 3``. Such a port gives 2
at every release time, so only a late release tells it apart.

Mutant 11
---------

Mutant 11 holds ``gate_open`` of ``g_lookup[2].u_lookup.u_gate_e5`` at 1, so
the match register of lookup unit 2 (``match``, 13 bits) takes
``match_next`` at every core_clk edge instead of only after a window at E4.
The white-box bench sees the gate's clock pulse while its enable is low. No
output of the block changes, so no port case can reach it. The argument is
given below.

#. ``match`` of lookup unit 2 is read only by ``match_e6[2]`` in the jump
   chain. Its clock gate opens where ``valid_delay[5]`` is 1, in reset, or
   with scan_en at 1.
#. ``valid_e4`` of the lookup unit and ``valid_delay[4]`` of the jump chain
   are both s_str window valid delayed by two core_clk edges, on the same
   clock and cleared by the same synchronized reset. They are equal in every
   cycle from a start of zeros, so ``valid_delay[5]`` after an edge equals
   ``valid_e4`` before it.
#. With scan_en at 0 (the specification's functional mode, and the value
   that sign-off's ``[[inserted]]`` table holds) and the core out of reset,
   ``match_e6`` takes ``match`` only after a cycle with ``valid_e4`` at 1. The
   released gate was open at that edge too, so both designs hold the same
   ``match_next`` there. Every other register is equal in both, so no output
   differs while the core is not reset.
#. At the first edge of a core reset, ``match_e6`` takes ``match`` whatever
   the valid bit, and the two designs can differ there. While the reset
   lasts, the difference moves one stage per edge through data registers
   without a reset (``match_e6``, then the E7 paths and codes, then
   ``prefix_e8``), and the stage valid bits are 0. After the release such a
   register is read only under its valid bit, which rises only at an edge
   that reloads the register. ``start`` and ``carry``, the window-to-window
   state, take the E7 paths only with ``valid_e7`` at 1 and are reset
   otherwise.

Steps 1 to 3 are a proof. Step 4 was checked by reading as far as E8 and
rests beyond that on the rule that a core reset drops every window held in
the block, so it was not proved. A private miter simulation backs it. The
released RTL and a copy with the mutant ran side by side on the same random
inputs (columns with lengths that sometimes do not add up, table writes,
register accesses, back-pressure on both east streams, and core, cfg and
joint resets from 1 ps to 50 ns long), with every output compared after
each clock edge.

===============================  =============  ==========  ==========  ===========
Miter run                        Compares       Resets      m_code      Differences
                                                            beats
===============================  =============  ==========  ==========  ===========
3 ms                             7,802,881      1,821       19,907      0
1 ms, with inner registers       2,600,960      609         6,373       0
===============================  =============  ==========  ==========  ===========

In the second run ``match`` of unit 2 differed in 9,562 cycles, and
``match_e6``, the E7 registers and ``prefix_e8`` each in 4 cycles, all at
reset entries and none with its valid bit at 1. The miter was seen to fail
once. With the same gate's enable ANDed with bit 0 of ``lead_e4`` in the
copy, the outputs differed from 17,038 ns on. The miter is not part of the
project.

The sign-off's own proof still does not decide the mutant within its time,
so it stays a survivor in the sign-off's figure, as in run tests-1. The
white-box bench catches it, and the argument above records it as a mutant
that changes no output.

Runs and figures
----------------

The sign-off commands below were run from the project's root with 4 jobs,
each with its own output folder under the build cache::

   signoff run signoff/linosa_sce.toml --only lock,design,bench,coverage,mutants
   make b1_sources
   signoff run signoff/linosa_sce_b1.toml --only lock,design,bench
   signoff run signoff/linosa_sce_5600.toml --only lock,design,bench,coverage,mutants
   make c1_sources
   signoff run signoff/linosa_sce_c1.toml --only design,bench
   signoff run signoff/linosa_sce.toml --only gatesim
   signoff run signoff/linosa_sce_b1.toml --only gatesim
   signoff run signoff/linosa_sce_5600.toml --only gatesim
   signoff run signoff/linosa_sce_c1.toml --only gatesim

Their results are given in the table below. Bench time is the sign-off's
``rtl_simulation_s``, the twelve runs together, which must stay under 40
seconds. The longest run's time is in seconds too. The grade's bench runs at
833 ps, the period that design.json states, like A0's.

=====================  ============  ==============  ============  ==================  ============  ================
Level                  Verdict       Bench time (s)  Longest run   Lines, branches     Mutants all   Mutants control
=====================  ============  ==============  ============  ==================  ============  ================
A0, before the case    PARTIAL, 5    11.1            handshake     100%, 100%          28 of 30      20 of 20
                       passed                        resets (2.3)  (999, 406)          (93.3%)       (100%)
A0                     PARTIAL, 5    8.7             tiny_strings  100%, 100%          28 of 30      20 of 20
                       passed                        (1.7)         (999, 406)          (93.3%)       (100%)
B1 (patched bench)     PARTIAL, 3    10.7            handshake     not run             not run       not run
                       passed                        resets (1.6)
5600 grade             PARTIAL, 5    8.4             cases         100%, 100%          28 of 30      20 of 20
                       passed                        (1.5)         (999, 406)          (93.3%)       (100%)
C1 (patched bench)     PARTIAL, 2    11.6            tiny_strings  not run             not run       not run
                       passed                        (1.8)
=====================  ============  ==============  ============  ==================  ============  ================

The bench times vary with the machine's load, and the A0 run before the case
shared the machine with the miter. The resets run grew from 69 to 99 us of
simulated time on A0 (1.1 s in both runs), and from 100 to 107 us on C1
against B1. Both levels with mutants drew the same survivors as release 1.2,
mutant 9 (the carry into bits 31:24 of BYTES_OUT) and mutant 11.

The twelve runs passed on the synthesized and the routed netlists of A0 and
B1, from three random starts and from all ones (gatesim, 24 of 24 items, in
517 s on A0 and 535 s on B1). Each of the eight resets runs on A0's netlists
printed the same release times and counts as the RTL. The grade's gatesim
ended in an error, because its synthesized netlist
(``build/g5600/fe/synth/linosa_sce.v``) was not in the build cache, so the
new case did not run on the grade's netlists.

B1's bench patch
----------------

``eco/b1/tb.patch`` was made again from a three-way merge of the released
bench of release 1.2, its B1 copy and the new released bench, and written
as a diff of the new released bench against the merged copy. Its changed and
added lines are the same as before, byte for byte, and so is every context
line. Only the line numbers of the 26 hunk headers moved, by 1 to 133
lines, so no hunk's context changed. ``make b1_sources`` applied the three
patches of B1 exactly.

C1's bench patch
----------------

``eco/c1/tb.patch`` applies to B1's patched bench, after the patches of
``eco/b1/`` and ``eco/c0/`` and C1's RTL and model patches. It changes the
five lines below and adds 151.

=======================================  ==============================================  ==============================================
Place                                    B1 line                                         C1 line
=======================================  ==============================================  ==============================================
register map constants                   ``ID_VALUE = 32'h5CE0_0101;``                   ``ID_VALUE = 32'h5CE0_0102;``
registers run, counter read in a held    ``expect_errors(1'b0, 1'b1,``                   ``expect_errors(1'b0, 1'b0,``
core reset                               ``"counter read in core reset");``              ``"counter read in core reset");``
registers run, ESCAPES read in a held    ``expect_errors(1'b0, 1'b1,``                   ``expect_errors(1'b0, 1'b0,``
core reset                               ``"ESCAPES read in core reset");``              ``"ESCAPES read in core reset");``
release counts, ESCAPES read at cfg_clk  ``status[STATUS_RESET_ERROR] !==``              ``status[STATUS_RESET_ERROR] !== 1'b0``
edge 1 and 2 after the release           ``(edge_number < CORE_SEEN_EDGES)``
release counts, BYTES_IN read at         ``status[STATUS_RESET_ERROR] !==``              ``status[STATUS_RESET_ERROR] !== 1'b0``
cfg_clk edge 1 and 2 after the release   ``(edge_number < CORE_SEEN_EDGES)``
=======================================  ==============================================  ==============================================

The added lines are listed below.

=================================  =====  =======================================================================
Place                              Lines  What they add
=================================  =====  =======================================================================
registers run                      2      a check that the BYTES_OUT read in a held core reset sets no error, then
                                          a TABLE_CMD row read, which still ends with RESET_ERROR and so keeps
                                          the released checks that clear RESET_ERROR by writing 1
resets run                         1      call of ``core_reset_counter_reads``
section title and its comment      6      the rule that the cases check
``COUNTER_ADDRESSES``              3      COLUMNS, STRINGS, BYTES_IN, BYTES_OUT and ESCAPES
``timed_read``                     27     read first sampled at a given cfg_clk edge, with the edges to reg_ack
``expect_counter_read``            16     value 0, RESET_ERROR as expected, and a read that is not sent to the
                                          core acknowledged after as many edges as a STATUS read
``core_reset_counter_reads``       96     the cases below
=================================  =====  =======================================================================

For each of the five counters, ``core_reset_counter_reads`` makes five core
resets of at least the minimum length. The cases are listed below.

==============================================================  ===============================================
Case                                                            Expected
==============================================================  ===============================================
read raised before the reset, which is asserted 0.2 ns after    0 and RESET_ERROR, after escape traffic that
the cfg_clk edge at which the port sent the read to the core    gives every counter a count
read first sampled at cfg_clk edge 1 after an assertion         0 and RESET_ERROR, after escape traffic
0.2 to 1.1 ns after a cfg_clk rise
read first sampled at cfg_clk edge 2 after such an assertion    0 without RESET_ERROR, acknowledged like STATUS
read in a held reset, after STATUS reads CORE_IN_RESET 1        0 without RESET_ERROR, acknowledged like STATUS
read first sampled at cfg_clk edge 1 after the release          0 without RESET_ERROR, acknowledged like STATUS
first read served after the release, at cfg_clk edge 2          the count (0 after the reset) without
                                                                RESET_ERROR, acknowledged later than STATUS
==============================================================  ===============================================

Before these, STATUS is read first sampled at cfg_clk edge 1 and 2 after an
assertion, and must read CORE_IN_RESET 0 and 1. The handshake_resets sweeps,
which raise a counter read and assert a core reset 0 to 59 core_clk cycles
later, are unchanged. There the access before the read is a write of a
cfg_clk register, so the read always reaches the core.

The C1 bench passed on the project's C1 sources (``make c1_sources``, the
RTL patch of ``eco/c1/`` as it stood during this run), and before those
existed on a private copy of B1's patched RTL with the counter decode gated
by the port's core-running level and ID set to 0x5CE00102. That private
change is not the project's RTL and was not kept. On C1's synthesized
netlist and on the routed netlist of C1's layout as it stood during this run
(``build/c1/eco/final.v``), the twelve runs passed from all four starts
(gatesim, 24 of 24 items, 522 s). The cases were seen to
fail on three other private copies, as listed below.

==========================================================  =================  ===========================================
RTL in the private copy                                     Runs failed        First error
==========================================================  =================  ===========================================
B1's port decode with C1's ID                               resets, registers  ``core reset alone: STATUS 00000008 after a
                                                                               counter read first sampled at cfg_clk
                                                                               edge 1``
a counter read ended by the reset sets no RESET_ERROR       resets,            ``read sent to the core before the reset:
                                                            handshake_resets   register 0030 reads 00000000 with STATUS
                                                                               00000010, expected 0 and RESET_ERROR 1``
counter decode gated one cfg_clk edge later                 resets             ``read first sampled at cfg_clk edge 2 of
                                                                               the assertion: ... STATUS 00000018,
                                                                               expected 0 and RESET_ERROR 0``
==========================================================  =================  ===========================================

Not checked
-----------

- The carries into bits [31:24] of BYTES_OUT and ESCAPES need 2^24 code
  bytes or escapes, at least 2^20 and 2^21 windows. At the bench's speed that
  is about 10 to 20 seconds of simulation each, and the twelve runs together
  must stay under 40 seconds, so mutant 9 stays a survivor and a mutant of
  ESCAPES's carry would too.
- Step 4 of the argument for mutant 11 is not proved. The sign-off's figure
  keeps mutant 11 as a survivor.
- The late release case covers core_rst_n alone. Both resets released
  together late in the cfg_clk cycle are not simulated.
- C1's first read served after the release returns 0, the count after a core
  reset, so only its acknowledge time tells it from a read that the port
  answers alone. The specification gives no edge count for the round trip.
- Coverage and mutants were not run on B1 or C1, and the grade's netlists
  were not simulated, as above. Sign-off's lock check was not run on C1.
- The white-box bench (``make bench_probes``) passed its twelve runs on the
  new released bench, with 102 gates and 8 replicas found. It was not run on
  the B1 or C1 copies.
