.. ============================================================================
.. latency-trace.rst
.. Write latency and drain delay traced in RTL simulation
.. ============================================================================

Run latency-trace: write latency and drain delay in RTL simulation
==================================================================

Cause
-----

The specification gave a worst write latency of 12 cycles, one below the
13-cycle limit. The latency check took the bench's figure of 15 cycles from
the release-1.0 sign-off report and subtracted the drain delay of 2 cycles
that the interface specification stated, which gave 13 cycles and no
reserve. The same figure was printed by the check in run release-3::

   PASS latency: 15 cycles to m_code less 2 of drain (doc/interface.rst) is 13 cycles to the write, limit 13

The bench records the edge that takes the later beat and the edge at which
it sees m_code_tvalid and m_code_tready both high, so its figure runs to the
m_code transfer. The stated drain of 2 cycles ran only to the edge that
registers the beat onto m_code, one edge before the transfer. The check
therefore subtracted one cycle too few. The release-1.0 report gives
bench_latency_cycles, bench_min_latency_cycles and bench_max_latency_cycles
as 15, and the bench's workload log reads::

   workload: 57446 bytes in 7183 cycles, window rate 0.9997, latency max 15 mean 13.00 over 2926 lines

Trace
-----

``make latency_trace CHECK_DIR=/var/cache/lat-build`` ran
``tests/latency_trace_tb.sv`` on the RTL of commit 203a95e, which is
unchanged by this work. The testbench loads a table of 96 one-byte symbols
through the register port, sends three columns of 13 beats in all with one
pause of three cycles, and holds both east ports ready. It follows the last
byte of five windows through every stage and checks the edges, the m_code
beats and the m_len words against its expected values. The edges below are
counted from the acceptance of beat n.

=======================  ==========  =====  ==========  ==========  ==========
Stage                    Continuous  After  Column end  Continuous  Column end
                                     pause              with spill  with spill
=======================  ==========  =====  ==========  ==========  ==========
Lookahead beat accepted  E1          E4     none        E1          none
Window                   E2          E5     E2          E2          E2
Buffer write             E11         E14    E11         E12         E12
m_code register          E13         E16    E13         E14         E14
m_code transfer          E14         E17    E14         E15         E15
Write latency (cycles)   10          10     11          11          12
Drain to the transfer    3           3      3           3           3
=======================  ==========  =====  ==========  ==========  ==========

Every stage from the window (E2) to the compaction (E9) follows one edge
after the one before, as the specification's pipeline table gives. The run
ended with::

   PASS latency_trace: 5 windows traced, write latency worst 12 cycles against the limit of 13, drain 3 cycles to the m_code transfer

To see the check fail, the expected buffer write of the column-end window
was set to E10 for one run and then put back. That run ended with::

   latency_trace: mismatch, column-end window: buffer write at E11, expected E10
   FAIL latency_trace: 1 mismatches

Fix
---

The interface specification now states a drain delay of 3 cycles, from the
write to the edge that takes the m_code beat. The specification's latency
part gives the traced edges and states that one cycle of reserve exists.
The latency check names the figure as cycles to the m_code transfer and
prints the reserve. Neither the RTL nor the bench was changed.

==========================================  ===========  ==========
Figure                                      Before       After
==========================================  ===========  ==========
Drain delay in the interface specification  2 cycles     3 cycles
Write latency from the latency check        13 cycles    12 cycles
Reserve against the 13-cycle limit          none         1 cycle
==========================================  ===========  ==========

After the change, ``make latency`` on the release-1.0 report gave::

   PASS latency: 15 cycles to the m_code transfer less 3 of drain (doc/interface.rst) is 12 cycles to the write, limit 13, 1 in reserve

Not checked
-----------

The trace is an RTL simulation only. No netlist was traced, and the bench
was not run again. No window with back-pressure or with a drain pair that
still held lines was traced. A copy of the testbench outside the repository
traced two windows whose last byte ends a partial line, and both were written
at E11, but that case is not part of the check. The bench fails a line above
15 cycles to the transfer, which holds the write latency to 12 cycles, so
the reserve cycle cannot be spent without raising that bound.
``latency_trace`` is not among the own checks that ``make signoff`` runs.

Closing length after the beats
------------------------------

The window former now takes a beat only once string control has scanned its
window, and latency counts from a window's closing length when that length is
taken after the beats. The testbench gained a sixth window for this case: a
column of two beats that reaches the empty block with each of its two
lengths (3 bytes, then 13 bytes marked last) offered together with a beat.
The last string starts in the first beat, so string control needs two cycles
after the last length, and the last window's escaped bytes spill into a
second line. ``make latency_trace CHECK_DIR=build/own`` on the RTL with the
mend ended with::

   latency_trace:   write latency 13 cycles from the later beat or length, drain 3 to the m_code transfer (2 to its register)
   PASS latency_trace: 6 windows traced, write latency worst 13 cycles against the limit of 13, drain 3 cycles to the m_code transfer

The table below gives the edges of that window, counted from the edge that
takes its last beat and its last length.

=======================  ======================
Stage                    Column end with spill,
                         length late
=======================  ======================
Beat n accepted          E0
Last length accepted     E0
Window                   E3
Buffer write             E13
m_code transfer          E16
Write latency (cycles)   13
=======================  ======================

The five earlier windows keep their edges. The RTL before the mend gives the
same edges for the sixth window, because the case does not depend on the
beat queue. The earlier worst case of 12 cycles did not count from lengths,
so its reserve cycle is spent for traffic whose lengths trail the beats.
