.. ============================================================================
.. b1-bench.rst
.. Revision B1 testbench and reference model for ESCAPES
.. ============================================================================

Run b1-bench: the bench and the reference model of revision B1
==============================================================

Revision B1 adds the read-only counter ESCAPES at 0x0040 and moves ID to
0x5CE00101. The bench and the reference model of B1 are the released ones with
two patches applied by ``make b1_sources`` in ``build/b1/``:
``eco/b1/tb.patch`` for ``tb/`` and ``eco/b1/model.patch`` for
``model/sce_model.py``. Both apply exactly, after ``eco/b1/rtl.patch``. The
released files stay as they are for A0, B0 and the 5600 grade.

``signoff run signoff/linosa_sce_b1.toml --only
lock,design,bench,coverage,mutants`` passed on the patched RTL with 4 jobs,
and the released configuration still passes on the released RTL.

Changed lines of the released bench
-----------------------------------

The B1 copy changes exactly two lines of the released bench, because B1
differs from B0 there. Both are in ``tb/sce_bench_pkg.sv`` and are listed
below. Every other line of the patch is added.

==================================  ==================================  ==================================
Place                               Released line                       B1 line
==================================  ==================================  ==================================
register map constants              ``ID_VALUE = 32'h5CE0_0100;``       ``ID_VALUE = 32'h5CE0_0101;``
mapped addresses of test_registers  ``ADDR_BYTES_OUT};``                ``ADDR_BYTES_OUT, ADDR_ESCAPES};``
==================================  ==================================  ==================================

The registers run builds its unmapped list from every address one bit away
from a mapped one. With ESCAPES mapped, 0x0040 (ID with bit 6 set) leaves the
list, and the neighbours of 0x0040 that no other register gives join it:
0x0041, 0x0042, 0x00C0, 0x0140, 0x0240, 0x0440, 0x0840, 0x1040, 0x2040,
0x4040 and 0x8040. The other neighbours 0x0044, 0x0048, 0x0050 and 0x0060
were already in the list as neighbours of CTRL, STATUS, TABLE_INDEX and
TABLE_DATA0. The list grows from 159 to 169 addresses.

Additions
---------

The reference encoder in ``tb/sce_ref_pkg.sv`` counts the escapes of each
column as it encodes it, and the bench keeps the total since the last core
reset beside the other totals. A monitor also parses the m_code bytes taken
as code and literal, so that a literal 0xFF (FF FF) counts once. The checks
added to the twelve existing runs are listed below.

=================  ======================================================================
Run                Added checks
=================  ======================================================================
every run          ESCAPES against the reference wherever the other counters are read
                   (``check_counters``). After the east streams drain, the escapes
                   parsed at m_code must equal the reference count, unless the table
                   holds a symbol under code 255, which m_code shows as an escape.
escape             ten all-escape columns, each drained alone, with literal 0xFF among
                   the bytes (the first column is 64 bytes of 0xFF), where ESCAPES must
                   advance by the bytes sent and BYTES_OUT by twice that. ESCAPES is
                   read throughout the escape columns with stalls.
east_stalls        ESCAPES read throughout 5,800 cycles of traffic with either east
                   stream held and in bursts.
registers          writes of 0, all ones and the complement of the count while ESCAPES
                   is not 0, which change nothing. ESCAPES read during a core reset
                   ends with reg_rdata 0 and RESET_ERROR, and a write there ends without
                   error. The one-bit neighbours of 0x0040 read 0 and need no core,
                   both while ESCAPES holds a count and during a core reset.
table_access       four rounds with the encoder idle. ESCAPES is read right after a
                   completed row write, then after a row write followed by a new
                   staging row and TABLE_INDEX pointing at another row, then after a
                   row read followed by a new staging row. Both rows, the staging
                   registers and the status bits must be unchanged.
resets             ESCAPES as the first access after the reset in 8 of the 16 rounds
                   (0 after a core reset, between the escapes seen at m_code and those
                   sent after a cfg reset alone). Over a cfg reset alone, a held read
                   returns the count kept. After a core reset alone, a read first
                   sampled at cfg_clk edge 1 ends with RESET_ERROR and one at edge 2
                   is served. A read held across both resets is served with 0.
handshake_resets   ESCAPES read with a core reset 0 to 59 core_clk cycles after the
                   request, each after an escape column. A read ended by the reset
                   returns 0 with RESET_ERROR, and a read served before it returns the
                   count. The sweep ended 18 reads by the reset and served 42.
cases              ESCAPES advance over each case against the escapes parsed from the
                   case file's m_code lines.
=================  ======================================================================

The table_access rounds are aimed at the request register of the register
port. If its clock-gate enable missed the ESCAPES decode, a read of 0x0040
would reach the core with the last request still a row write or a row read,
and the core would write the staging row into the row that TABLE_INDEX names
or reload the staging row. A new staging row and another index between the
access and the read make either visible.

A mid-traffic read may never fall, may never exceed the escapes sent, and may
never fall below the escapes taken at m_code before its request. The escape
run made 10 such reads and the east_stalls run 100.

The reference model gains ``count_escapes``, which parses a code stream as
code and literal and refuses one that ends inside an escape, the field
``escapes`` of ``Outputs`` counted by ``run``, and ``counter_reads``, which
gives the five counters modulo 2^32. ``tests/test_model_b1.py`` applies the
patch to a copy of ``model/`` in a temporary folder, as make does, and tests
the parse, literal 0xFF, all-escape columns at 1 to 39 bytes, BYTES_OUT equal
to the codes plus two per escape over six generated columns of 200 strings,
the wrap, and the count against the m_code lines of every case in
``tests/cases/``.

Commands and results
--------------------

The commands below were run from the project's root, with 4 jobs for the
sign-off command::

   python3 -m pytest -q tests
   make b1_sources
   signoff run signoff/linosa_sce.toml --only lock,design,bench
   signoff run signoff/linosa_sce_b1.toml --only lock,design,bench,coverage,mutants

Their results are given below.

=============================================  ==============================================
Command                                        Result
=============================================  ==============================================
pytest                                         75 passed, 30 of them in test_model_b1.py
make b1_sources                                3 patches applied in build/b1
sign-off of the released level, lock to bench  PASS, 12 runs, released RTL and bench
sign-off of B1, lock to mutants                PASS in all five checks (SIGNOFF PARTIAL)
=============================================  ==============================================

The lines of the B1 sign-off report are below::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 218 s
   note: all: set aside by rule, without proof, and redrawn: 17
   coverage lines     100 % (at least 90), 1003 of 1003 covered
   coverage branches  100 % (at least 90), 412 of 412 covered
   mutants all        93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control    100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

The workload's figures are those of the released bench, 7.9975 bytes per
cycle (window rate 0.9997), a latency of 15 cycles to the m_code transfer and
7,183 cycles. The twelve runs took 7.0 seconds of simulation together in that
run, the longest being handshake_resets at 1.3 seconds.

Mutants
-------

The draw over the patched RTL holds none of the new ESCAPES logic, and its
two survivors are those of the released bench (run tests-1). They are listed
below with their reasons.

======  ========================================================  ==========================================
Mutant  Change                                                    Reason
======  ========================================================  ==========================================
9       BYTES_OUT counter, ``g_segment[2].g_carry.full`` stuck    The carry into bits 31:24 needs 2^24 code
        at 0 (sce_reg_core.sv:139)                                bytes, about a million cycles, far beyond
                                                                  the bench's time budget.
11      always-open gate in ``g_lookup[2].u_lookup.u_gate_e5``    Changes nothing at the ports. The
        (sce_clock_gate.sv:17)                                    white-box build of the bench catches it.
======  ========================================================  ==========================================

ESCAPES keeps the byte-segmented carry of the other counters, in its own
instance ``g_count[4]``. Its first carry into bits [31:24] needs 2^24
escapes, at least 2^21 windows of eight escapes (about 1.75 ms at 1.2 GHz).
At the escape run's speed on the RTL that is about 13 seconds, twice what
the twelve runs take now, and the gate-level check repeats every run eight
times on netlists, which simulate far slower. It is listed like BYTES_OUT's
carry and not run. A mutant of that carry would survive for the same reason
as mutant 9.

Because the draw missed the new logic, the changes below were made by hand in
copies of ``build/b1/rtl/`` under the build folder and run with the B1 bench.
Each was caught, except the last two.

==============================================================  ==================  =============================================
Change in the copy                                              Runs failed         Error seen
==============================================================  ==================  =============================================
escape count of offsets 0 to 6 only (``escape[6:0]``)           all 12              ``all-escape column 0: ESCAPES advanced by
                                                                                    56 and BYTES_OUT by 128, expected 64 and 128``
0x0040 left out of the core decode, as on B0                    all 12              ``ESCAPES read in core reset: STATUS
                                                                                    00000010, expected ... RESET_ERROR 1``
u_gate_request enable without the ESCAPES decode                all 12              ``round 0: row 9 reads 56902ed3...0d after
                                                                                    ESCAPES with it staged, expected 000...0``
ESCAPES read returns BYTES_OUT's total                          all 12              ``escape columns with stalls: ESCAPES 15596
                                                                                    above the 10197 escapes sent``
0x0040 to 0x0047 decoded as ESCAPES                             registers           ``unmapped 0041 while ESCAPES holds a count:
                                                                                    register 0041 reads 0000008f``
ESCAPES step register without reset                             resets              ``reset round 11: ESCAPES: register 0040
                                                                                    reads 0000002f, expected 0000002c``
ESCAPES step registered twice, one register without reset       resets              same as the line above
ESCAPES step registered twice, both with reset                  none                see section Not checked
ends-only qualifier removed from the escape count               none                see below
==============================================================  ==================  =============================================

The ends-only qualifier is redundant as far as the runs reach. A display in a
copy of ``sce_len_path.sv`` showed the escape vector at 0 in all 1,066
ends-only windows of the tiny_strings, short_columns and cases runs. The
patched RTL keeps the qualifier, as BYTES_OUT's step has it.

Checks seen to fail
-------------------

Every added check was seen to fail once, as listed below. The first version
of the m_code parse failed the handshake_resets run with ``handshake resets:
871 escapes parsed at m_code, 870 in the reference``, because that run
writes rows of random bits into the table, one of which held a symbol under
code 255. ESCAPES itself read 870, as the reference counts. The parse check
now skips tables that use code 255.

=================================  =================================================  ==========================================
Check                              Bad input                                          Error seen
=================================  =================================================  ==========================================
ESCAPES with the counters, cases   escape count of offsets 0 to 6 only                ``case workload: ESCAPES advanced by 1755,
                                                                                      the case file's m_code holds 1996
                                                                                      escapes``
ESCAPES in core reset              0x0040 left out of the core decode                 as in the table above
reset sweep of ESCAPES reads       same                                               ``ESCAPES read served before a core reset
                                                                                      after 0 cycles reads 0, expected 129``
first access after a reset         same                                               ``reset round 5: ESCAPES 0 right after a
                                                                                      cfg reset, outside 154 to 168``
ESCAPES across releases            same, with the 16 reset rounds taken out of a      ``core reset alone: ESCAPES 00000000 and
                                   copy of the bench                                  STATUS 00000000 for a read first sampled at
                                                                                      cfg_clk edge 1``
row and staging after ESCAPES      u_gate_request without the ESCAPES decode          ``staging after a row read and ESCAPES:
                                                                                      register 0020 reads 00000000, expected
                                                                                      122cce0d``
mid-traffic reads                  ESCAPES read returns BYTES_OUT's total             ``east stalls: ESCAPES 43139 above the 1825
                                                                                      escapes sent``
neighbours of 0x0040               0x0040 to 0x0047 decoded as ESCAPES                ``addresses next to ESCAPES in core reset:
                                                                                      STATUS 00000018``
test_model_b1.py                   a model patch whose parse steps one byte after     9 of 30 tests failed
                                   0xFF
test_model_b1.py                   a model patch with one context line changed        30 errors, the patch does not apply
=================================  =================================================  ==========================================

Not checked
-----------

- The lag of ESCAPES behind its window is not measured at the ports. A read
  is captured in one core_clk cycle that the bench cannot place, so an
  ESCAPES step registered once more with a reset passes every run. The
  counters are compared only when the encoder is idle, where the identity
  BYTES_OUT = symbol codes + 2 x ESCAPES holds whatever the lag.
- The carry into bits [31:24] of ESCAPES, as above.
- The mid-traffic reads never saw ESCAPES fall or fall below the escapes at
  m_code under a bad input. Only the upper bound was seen to fail.
- The B1 bench was run on the patched RTL only. Gate-level runs on B1's
  synthesized and routed netlists, and the white-box build with the probes,
  were not part of this run.
- Survivor 11 is caught by the white-box build of the released bench, which
  was not run on B1.
