.. ============================================================================
.. spec.rst
.. Specification of the linosa-sce string encoder
.. ============================================================================

=================================
linosa-sce encoder specification
=================================

.. sectnum::
   :depth: 2

Design
======

linosa-sce is one instance of the storage engine's static symbol-table string
encoder. It takes a column of strings packed back to back on a 64-bit
AXI4-Stream, with the string lengths on a separate 32-bit stream, and replaces
the bytes of each string by one-byte codes from a host-loaded table of up to
255 symbols of 1 to 8 bytes. Codes leave on a 128-bit AXI4-Stream, and the
compressed length of each string leaves on a 32-bit stream.

The block encodes one window of eight bytes in every core_clk cycle. At
1.2 GHz that is 9.6 GB/s, and the chip's eight instances together carry
76.8 GB/s. The block is built flat in ASAP7 as one level named
``linosa_sce``, with 13 SRAM macros.

The number of offsets matched per window (OFFSETS) sets both the throughput
and most of the size. It is 8. The specification's requirements, section
Function, allow 6 to 8 after trial synthesis. A smaller value is built only if
trial synthesis at 8 lies above the planned size. The carried start offset
then still selects over 8 values (a start at or above OFFSETS emits nothing and
carries the start less OFFSETS), and the window former holds three beats.

The ports, the register map and the outcome of every request that meets
another are given in the linosa-sce interface specification. This document
gives the function and the implementation.

Revision B1 adds one read-only counter of escape codes to B0 and is made as
an ECO on B0's layout (section 15).

Revision C0 adds spare cells and metal-programmable ID bits to B1 as an ECO
on B1's layout (section 16). Revision C1 is a metal-only change on C0's
layout that lets counter reads during a core reset return 0 without error
(section 17).

The derivative 360 is C1's function laid out again at B0's limits in a
359.64 x 89.91 um slot, for a die that carries sixteen instances
(section 18).

Revision D0 is C1's function with the clock of each macro gated by that
macro's access, laid out again in A0's outline at B0's limits (section 19).

Function
========

Encoding rule
-------------

Each string is encoded on its own, from its first byte. At each position the
block takes the longest symbol in the table that matches the bytes there and
does not cross the string's end, and emits that symbol's code. When no symbol
matches, not even a one-byte one, the block emits the escape code 255 followed
by the literal byte. Codes 0 to 254 name symbols.

The compressed length of a string is the number of bytes emitted for it,
codes, escapes and literals together. A zero-length string has a compressed
length of 0.

The example below uses a table that holds ``ab`` as code 3, ``abcde`` as
code 9 and ``c`` as code 4, and encodes the string ``abcx``.

========  =============  ===================  ==========
Position  Bytes there    Longest match        Emitted
========  =============  ===================  ==========
0         ``abcx``       ``ab``               03
2         ``cx``         ``c``                04
3         ``x``          none                 FF 78
========  =============  ===================  ==========

The compressed length of ``abcx`` is 4.

Columns and strings
-------------------

A column is a run of strings that share one table. Its bytes arrive on s_str
and end with the beat that carries tlast. Its lengths arrive on s_len, one per
string in string order, and bit 31 marks the column's last length. A column
holds at least one string. The column ends when both its tlast beat and its
last-marked length have been taken. The block then checks that the lengths
add up to the column's bytes. A mismatch sets the sticky STATUS.LEN_ERROR and
stops both west ports until a core reset, so that later columns are never
paired with the wrong lengths.

A column in which every string is empty is sent as one s_str beat with tkeep
0 and tlast 1. Only the last beat of a column may be partial.

On the east side a column's codes end with the m_code beat that carries
tlast, and the next column starts on a new beat. Bit 31 of m_len marks the
column's last compressed length. A column that emits no code byte (which is
exactly the column of empty strings) still gives one m_code beat with tkeep 0
and tlast 1.

Units
=====

The RTL has one module per file, and its parameters and common types are in
``sce_pkg``. The units are listed below in data-flow order.

===================  =================  ========================================
Unit                 Module             Function
===================  =================  ========================================
Window former        sce_window_former  input skid buffer, window and limits,
                                        window issue against credit
String control       sce_string_ctrl    length queue, string ends, length
                                        check, compressed lengths, m_len
Lookup unit (eight)  sce_lookup_unit    address register, table replica,
                                        compare of four symbols, longest match
Prefix-jump chain    sce_jump_chain     greedy path, end offset and prefix sums
                                        for every start, select
Compaction crossbar  sce_compactor      up to 16 bytes per cycle into the
                                        accumulator
Output buffer        sce_out_buffer     two buffer pairs, line writes, side
                                        table, drain to m_code, output credit
Register port        sce_reg_port       request and acknowledge port,
                                        registers, table staging, crossings
Wrappers             sce_sram_256x128,  every macro, clock gate and
                     sce_sram_256x64,   synchronizer cell
                     sce_sram_256x32,
                     sce_clock_gate,
                     sce_sync,
                     sce_reset_sync
Top                  linosa_sce         connects the units
===================  =================  ========================================

Pipeline
========

Edges
-----

Edge E0 accepts beat n on the west port. In continuous traffic beat n+1,
which supplies the seven lookahead bytes of window n, is accepted at E1. The
table below gives the result registered at each edge for window n. The table
read and the match share one stage, because the macro's read data is compared
as it arrives.

====  ===========  ==========================================================
Edge  Stage        Registered result
====  ===========  ==========================================================
E0    Accept       beat n in the input register
E1    Input        beat n held, beat n+1 in the skid buffer
E2    Window       window n (15 bytes), per-offset limits, first-window and
                   ends-only flags, column end position
E3    Distribute   address and lookahead registers next to each lookup unit
E4    Read         each replica samples its address (the byte at its offset)
E5    Match        row compared as it is read, longest legal match per offset
E6    Transport    match results registered next to the chain
E7    Jump         path, end offset and byte prefix sums for every start
E8    Select       carried start applied, emitted bytes, per-position counts
E9    Compact      bytes placed in the accumulator
E10   Write setup  line, address and write enable at the buffer macros
E11   Write        buffer macros sample the line (a spilled byte at E12)
====  ===========  ==========================================================

The pipeline never stalls after E2. A window issued at E2 reaches the select
stage and the write stage at a fixed depth. String control keeps a list of
each window's string ends, delayed by that depth, and pairs it with the select
stage's result.

Latency
-------

Latency is counted from the edge that accepts the later of beat n and the
beat that supplies its lookahead, because window n cannot be formed before
both are held. A column's last beat has no lookahead beat. Window n also needs
its closing length, the length of the first string that ends at or beyond its
last byte, or the column's last length when the column ends first. When the
closing length is taken after the beats, latency counts from that length. It
ends at the edge at which the output buffer writes the last byte of window n.
The limit is 13 cycles without back-pressure (the specification's
requirements, section Targets).

String control scans one string end per cycle, so a window with several ends
takes several cycles to scan. It keeps up to five scanned windows queued
ahead of issue and stops scanning while they hold more than 16 ends, so that
they never wait for length credit when they issue back to back. The window
former takes a beat only when string control has scanned the beat's window,
so that while string control falls behind, beats wait at the port and not in
the block. The beat stream keeps one beat per cycle through three exceptions:

- While every length that string control holds is 8 bytes or more, each scan
  cycle closes a window, and beats may run up to three windows ahead of the
  scan.
- An empty block takes a column's first beats before their lengths.
- While string control has no length to scan, or waits behind an ends-only
  window, one more beat is taken as the lookahead of the last scanned window.

No beat is taken while the overflow store drains after an m_len stall,
because window issue waits for the drain (section 7.3).

In continuous traffic beat n+1 is accepted one edge before the window is
registered, which is E1. The line that holds the window's last byte is written
ten edges after that beat, at E11. When that byte spills into the next line,
the next line is written one edge after the finished one, at E12. That gives
10 cycles, or 11 with a spill. A column's last beat is accepted at E0 and
still forms its window at E2, which gives 11 cycles, and 12 cycles when its
last byte spills. A closing length taken after the beats is scanned at the
next edge and its window registered at the one after, as for a column's last
beat, which gives 11 or 12 cycles. When that length also closes the window
before, as when the column's last string starts in the beat before, string
control needs a second cycle and the window is registered one edge later.
The worst case is therefore 13 cycles, a column's last window whose last
length is taken with or after its beat and whose last byte spills. When every
closing length is taken before the later beat of its window, the worst case
is 12 cycles. No cycle of the limit is in reserve.

Zero-length strings keep the same bound. String control counts a run of
them in one scan cycle each, the rate of the length stream, and they take no
place in a window (section 7.2). Their lengths leave on m_len ahead of the
next string's, one per cycle, and while they wait string control takes a
length only when the staging queue and the long store can hold it together
with every length taken before it. A window therefore never waits for length
credit once its beats and lengths are taken, and a length that the block
cannot yet hold waits at the port.

The edges below were traced in RTL simulation by ``make latency_trace`` in
run latency-trace, with m_code_tready and m_len_ready high. Each column gives
the edge, counted from the acceptance of beat n, at which the window reached
the stage. The last column is a column of two beats that reaches the empty
block with each length offered together with a beat, its last string starting
in the first beat.

=======================  ===========  ===========  ===========  ===========  ===========  ===========
Stage                    Continuous   After        Column end   Continuous   Column end   Column end
                                      pause                     with spill   with spill   with spill,
                                                                                          length late
=======================  ===========  ===========  ===========  ===========  ===========  ===========
Beat n accepted          E0           E0           E0           E0           E0           E0
Lookahead beat accepted  E1           E4           none         E1           none         none
Last length accepted     before       before       before       before       before       E0
Window                   E2           E5           E2           E2           E2           E3
Distribute               E3           E6           E3           E3           E3           E4
Read                     E4           E7           E4           E4           E4           E5
Match                    E5           E8           E5           E5           E5           E6
Transport                E6           E9           E6           E6           E6           E7
Jump                     E7           E10          E7           E7           E7           E8
Select                   E8           E11          E8           E8           E8           E9
Compact                  E9           E12          E9           E9           E9           E10
Write setup              E10          E13          E10          E11          E11          E12
Buffer write             E11          E14          E11          E12          E12          E13
Drain read               E12          E15          E12          E13          E13          E14
m_code register          E13          E16          E13          E14          E14          E15
m_code transfer          E14          E17          E14          E15          E15          E16
Write latency (cycles)   10           10           11           11           12           13
=======================  ===========  ===========  ===========  ===========  ===========  ===========

The drain reads the line at the edge after its write, registers it onto
m_code at the second edge and transfers it at the third, which is the drain
delay of the interface specification. The bench's latency figure counts from
the acceptance of the later beat to the m_code transfer of the line, for the
window that gives the line its last byte, in runs that take every length
before its beats. Its worst value of 15 cycles is the column-end case with a
spill, 12 cycles to the write and 3 of drain. A line whose last length comes
with its last beat, as in the last column above, reaches 16 cycles to the
transfer.

Carried start offset
--------------------

The greedy path through a window depends on where the previous window's last
match ended. Everything that depends on that start is computed for all eight
starts at E7, except the byte prefix sums, which E8 forms for the selected
path only. The carried start is held one-hot, so the recurrence is an 8:1
AND-OR select of the next start plus the override that forces the start to 0
at a column's first window. The window's per-offset limits cap each match at the end of its
string. A path therefore stops at each string boundary and reaches the next
string at its first byte without any override.

Column end
----------

The column's last window for codes finishes the column's last line, whose
m_code beat carries tlast. The column end position counts the bytes from the
window's first byte to the column end. At the select stage the rule below
decides which window is the last.

- When the selected path ends exactly at the column end and that end lies in
  the window's lookahead (position above 8), the current window is the
  column's last. The following window, which holds the column's last beat,
  emits nothing and carries no tlast.
- When the column end lies in the window itself (position 8 or less) and no
  earlier window has claimed it, the window is the column's last.

Memories
========

Macros
------

Thirteen single-port macros from the ASAP7 platform's fakeram set are used,
as listed below. Each has one read-or-write port, no write mask, a 218 ps read
access, 50 ps setup and 50 ps hold at every corner, and a typical-only timing
view. Sign-off therefore derates the macros by 10%, and figures that rest on
their model are estimates.

======  ===============  ===============  ======================================
Count   Macro            Size (um)        Use
======  ===============  ===============  ======================================
8       fakeram_256x128  16.72 x 84.0     table replica, one per offset
4       fakeram_256x64   16.72 x 42.0     output buffer, two pairs of 4 KB
1       fakeram7_256x32  8.36 x 42.0      overflow store of the length path
======  ===============  ===============  ======================================

The macros' contents are not cleared by any reset. They are undefined at
power-up, and the host writes all 256 table rows before the first column.

Table row format
----------------

Row b of the table holds the one-byte symbol b and up to one symbol of each
longer length class that starts with byte b. Byte 2 is the byte right after
the leading byte, byte 3 the one after it, and so on. The bits of a row are
given below.

==========  ====================  ==============================================
Bits        Symbol                Field
==========  ====================  ==============================================
[7:0]       one byte              code
[8]         one byte              valid
[16:9]      two bytes             byte 2
[24:17]     two bytes             code
[25]        two bytes             valid
[33:26]     three or four bytes   byte 2
[41:34]     three or four bytes   byte 3
[49:42]     three or four bytes   byte 4
[57:50]     three or four bytes   code
[58]        three or four bytes   length (0 for 3 bytes, 1 for 4 bytes)
[59]        three or four bytes   valid
[67:60]     five to eight bytes   byte 2
[75:68]     five to eight bytes   byte 3
[83:76]     five to eight bytes   byte 4
[91:84]     five to eight bytes   byte 5
[99:92]     five to eight bytes   byte 6
[107:100]   five to eight bytes   byte 7
[115:108]   five to eight bytes   byte 8
[123:116]   five to eight bytes   code
[125:124]   five to eight bytes   length less 5 (0 to 3 for 5 to 8 bytes)
[126]       five to eight bytes   valid
[127]       none                  reserved, written 0
==========  ====================  ==============================================

The bytes beyond a shorter symbol's length in the last two fields are not
compared. The table builder keeps at most one symbol for each leading byte and
length class and at most 255 symbols in all, and never gives a symbol code
255.

Lookup and match
----------------

Replica i is addressed by the window byte at offset i and returns the row of
that offset's leading byte. The lookup unit compares the
row's four symbols against the window bytes that follow the offset, each only
up to its own length, and keeps a symbol only if it is valid and its length is
within the offset's limit. The longest kept symbol is the match. With none
kept and a byte present, the match is an escape of length 1 that carries the
literal byte. A limit of 0 means that the offset holds no byte.

Host access
-----------

A table write from the register port lands in row b of all eight replicas in
one cycle. A table read returns row b of one chosen replica. The macros serve
the encoder and the host through one port, so a host access is done only
while the encoder is idle and is refused otherwise. The encoder is idle when
the core sees CTRL.ENABLE at 0, no column is open or granted, and no window
is between E2 and its write.

Output path
===========

Accumulator and line writes
---------------------------

The compaction crossbar places a window's bytes, up to 16, behind the bytes
already in the accumulator. The accumulator holds at least two full lines of
16 bytes and keeps the current partial line whole. The output buffer has no
write mask, and a line is always written whole.

The write stage writes one line per cycle, the oldest line with unwritten
bytes first. A partial line is written in place with all its bytes so far and
written again as it grows. A byte that spills into the next line is written
at most one cycle after the rest of its window. At 16 bytes per window the
write rate matches the worst case of a window that emits only escapes, and
back-to-back columns of escapes lose no byte.

Buffer pairs and swap
---------------------

The four 256x64 macros form two pairs. A pair stores 256 lines of 16 bytes,
the low eight bytes of each line in one macro and the high eight in the
other. One pair is filled by the write stage while the other is drained to
m_code at one line per cycle. The drain pair is swapped as soon as it is
empty and the fill pair holds at least one finished line. A partial line is
kept whole in the accumulator until it is finished. After a swap it is
written again in full into the new fill pair.

A pair is not closed at a column end. The column's last line is finished at
the column end even when partial, and is recorded in a side table with its
byte count and a last flag. The next column starts on the next line. The drain
takes m_code_tkeep and m_code_tlast from the side table. The side table's
entries are part of the output credit, and a column end cannot find it full.

The drain pair is swapped at the edge that issues its last read, so it holds
few lines in flowing traffic. Under m_code back-pressure the fill pair takes
up to 250 lines (4 KB) before the output credit runs out. The credit keeps six
lines in reserve, four for the compactor's accumulator and two for the
one-cycle lag of the credit flop. The side table of column-last lines has 16
entries, and a column end reserves one at window issue, so at most 14 columns
wait in the side table, besides those whose last line has been read into the
m_code register slice.

Flow control and credit
=======================

Window issue
------------

The window former issues a window only when all of the following hold:

- Its lookahead beat is held, or the column ends in the window.
- The length of every string that ends in it, and its closing length
  (section 4.2), is queued and scanned.
- The output buffer grants credit for one line.
- The length path has a free entry for each string that ends in it.
- Its column is open or granted, or ENABLE as seen by the core is 1.

A column opens when its first window is issued and closes when its last
window is issued. A column is granted when its first beat is taken while the
core sees CTRL.ENABLE at 1. The beat carries a flag for this through the
input buffer, so a granted column opens whatever ENABLE is by then and keeps
the table of the time it was sent. Clearing ENABLE in mid-column takes effect
at the column end, and with ENABLE at 0 no column that is neither open nor
granted starts. Beats and lengths of such a column wait in the input buffers
or the length queue, open no column and do not count against idle.

String ends and zero-length strings
-----------------------------------

A window carries at most eight string ends, one at each of its byte
positions 1 to 8 at most. A zero-length string other than the column's last
takes no place in the list. String control counts it, and the next string
end carries the count of zero-length strings ahead of it. The count goes
into a 32-place count store beside the staging queue, in string order, and
the end's queue entry is marked. When the marked entry reaches the head of
the staging queue, the head sends a compressed length of 0 for each counted
string and then the entry's own length. A run may hold up to 2^32 - 1
zero-length strings between two other strings.

The column's last string goes into the list even when it is empty. When it
lies at a window's start after a string that ended on the last byte of the
tlast beat, it is issued in a window that carries only that end. Such an
ends-only window emits no byte, and its per-position counts are zero. A
column of empty strings is one window, on its beat with tkeep 0, that holds
the last string's end and the count of the others.

Strings of 8 bytes or more pass at one window per cycle with no bubble at a
string boundary. Shorter strings, zero-length ones included, pass at one
string per cycle, the rate of the length stream, while m_len keeps up with
them.

Length path
-----------

String control sums, for each string, the bytes that the select stage emitted
at the string's positions, using the per-position counts of every window that
the string spans. A string's compressed length is pushed at a fixed delay
after its last window, which is no earlier than the write of its last code.

The compressed lengths pass through a 32-entry flop FIFO, the staging queue,
which takes up to eight lengths per cycle. An entry holds a 6-bit length,
which covers every string shorter than 32 bytes. The length of a string of 32
bytes or more is kept in an 8-entry long store beside the FIFO, and its FIFO
entry is marked to be read from there. In normal traffic the lengths go from
the staging queue to the m_len output register at one per cycle. During a
long m_len stall the oldest lengths move into the overflow store, the 256x32
macro, one per cycle, whenever fewer than 8 FIFO entries, or no long store
entry, remain unreserved, or the length claims described below hold s_len.
The second condition lets strings of 32 bytes or more fill the overflow
store, because their eight long entries stop window issue long before the
FIFO fills. The third does the same while zero-length strings wait, because
the window that would reserve the last entries may then wait for a length
that the claims hold at the port. While the overflow store holds any length,
every length passes through it in order. Window issue, and with it the
taking of beats, is held from the first read of the store until the store is
empty. A write
from the staging queue into the store takes priority over a read from the
store, because the store has one port. Every string end reserves its FIFO
entry, and a long string its long store entry, when its window is issued, so
no length is lost and the select stage never waits.

The zero lengths of a marked entry leave the head one per cycle, and the
staging queue does not move meanwhile. So that no window then waits for
credit, string control keeps a count of the lengths taken on s_len and not
yet out of the staging queue, less the zero-length strings already counted,
and a count of the long ones among them. While a zero-length string is
queued, counted or waiting at the head, s_len_ready is held low whenever
either count, with the lengths still arriving, would exceed the staging queue
(32) or the long store (8). Every marked entry holds such a claim, so the
count store needs no more places than the staging queue. A length that moves
into the overflow store gives its claim back.

The m_code and m_len outputs are AXI4-Stream register slices with a skid
register. Their ready inputs hold or advance the output registers directly.

Rates
-----

The rates below follow from the window and port widths.

===============================  ==================================
Quantity                         Rate
===============================  ==================================
Input bytes                      8 per cycle (one beat per window)
Output bytes, worst case         16 per cycle (escape and literal
                                 for every byte), one m_code line
Lengths in and out               at most 1 per cycle each
String ends per window           at most 8, besides counted
                                 zero-length strings
===============================  ==================================

Clocks, resets and modes
========================

Clocks and modes
----------------

Every document, constraint and sign-off configuration uses the clocks,
resets and modes below.

==========  ======  ========================================================
Name        Kind    Value
==========  ======  ========================================================
core_clk    clock   833 ps (1.2 GHz), every unit except the register port
cfg_clk     clock   5 ns (200 MHz), asynchronous to core_clk, register port
core_rst_n  reset   active low, asserted asynchronously, released through
                    sce_reset_sync
cfg_rst_n   reset   active low, same scheme in the cfg_clk domain
func        mode    both clocks at their periods, scan_en held at 0
shift       mode    both clocks at 10 ns (100 MHz), scan_en held at 1
==========  ======  ========================================================

Reset scheme
------------

Each reset passes through a two-flop synchronizer, which asserts
asynchronously and releases on its clock. Only these flops are asynchronous,
and they stay out of the scan chains. Every functional flop takes a
synchronous reset from the synchronized reset, because the ASAP7 scan
flip-flop (SDFHx1) has no asynchronous reset. Every bank that is clock-gated
through sce_clock_gate has its gate forced open while its domain is in reset,
so the bank is cleared too.

The handshake outputs s_str_tready, s_len_ready, m_code_tvalid, m_len_valid
and reg_ack pass one AND gate after their flop with the raw reset of their
domain. They therefore drop as soon as the reset is asserted, and no port
accepts a transfer while the logic behind it is in reset. Every other input
goes straight into a flop and every other output comes straight from a flop,
apart from m_code_tready and m_len_ready (section 7.3).

Each reset alone
----------------

A core reset alone clears every core_clk flop at the next core_clk edge. The
input buffers, the length queue, every window in the pipeline, the
accumulator, the buffer pointers, the side table, the length path and the
output registers are emptied, and their data is dropped. The counters and
STATUS.LEN_ERROR are cleared. The register port ends a pending access that
needs the core with RESET_ERROR. CTRL.ENABLE and the other cfg_clk registers
keep their values.

A cfg reset alone clears every cfg_clk flop. CTRL.ENABLE returns to 0, which
the core applies at the end of any open column. A core access in flight may
or may not have taken effect, and the core side of the crossing returns to
idle. The core keeps encoding the open column.

The macros keep their contents through either reset. The outcome at the
ports of each reset is given in the interface specification.

Minimum reset length
--------------------

Each reset must be held long enough for the other domain to see it through a
synchronizer and for a handshake in flight to be aborted on both sides. Both
clocks run during a reset. The longest chains are derived below, with up to
three cycles of the receiving clock for a two-flop synchronizer.

=====================  =====================================================  =========
Reset held alone       Step                                                   Time (ns)
=====================  =====================================================  =========
core_rst_n             the core's reset state reaches the cfg side through    15.0
                       its synchronizer (3 cfg_clk cycles)
core_rst_n             the cfg side ends the pending access and drops its     5.0
                       request (1 cfg_clk cycle)
core_rst_n             total                                                  20.0
cfg_rst_n              the request flop clears (1 cfg_clk cycle)              5.0
cfg_rst_n              the core sees the request drop (3 core_clk cycles)     2.5
cfg_rst_n              the core finishes its access and drops its             2.5
                       acknowledge (3 core_clk cycles)
cfg_rst_n              total                                                  10.0
=====================  =====================================================  =========

Both resets must be held asserted for at least 40 ns, which is 8 cfg_clk
cycles and 48 core_clk cycles. That covers the longer chain twice over and
both reset synchronizers many times over.

Crossings
---------

Table rows and counters cross between the clocks through a four-phase request
and acknowledge handshake, with two-flop synchronizers in both directions and
the data held stable by the sender. CTRL.ENABLE crosses to core_clk through
its own synchronizer. The core's idle state, LEN_ERROR and reset state cross
to cfg_clk as synchronized levels. A read of STATUS does not need the core.

Clock gating
------------

Every register bank with an enable is clock-gated through sce_clock_gate,
which wraps the ICGx1 cell with its test enable on scan_en.

Scan
====

Full scan uses eight chains on scan_in[7:0] and scan_out[7:0]. Chains 0 to 6
hold core_clk flops and chain 7 holds cfg_clk flops, and no chain crosses a
domain. The reset synchronizers' flops are left out. The flops are swapped to
SDFHx1 after the floorplan and stitched by location from west to east after
global placement. scan_out is tied low in the RTL and is driven by the chains
in the layout. Chain lengths are recorded in the integration notes.

Floorplan
=========

Outline
-------

The outline is a 5:1 rectangle with its long edges north and south, fixed at
RTL freeze from a starting utilization of 48% (the specification's
requirements, section Targets). Utilization is counted as the area of the
standard cells (the synthesized netlist with scan flops and tap cells) plus
the macro area, over the core area. The 84 um lookup macros could not fit a
5:1 core sized on cell area alone. The macros total 14,396 um2. The die is the
5:1 outline, and the core sits inside it with a margin of four rows (1.08 um)
on each side, which gives the outlines below.

========================  ===============  ==============  ==============  ======
Synthesized cells (scan)  Cell area (um2)  Core (um)       Die (um)        Sliver
========================  ===============  ==============  ==============  ======
26,000                    3,140            431.2 x 84.5    433.4 x 86.7    0.5
35,000                    4,230            444.7 x 87.2    446.9 x 89.4    3.2
48,000                    5,800            463.6 x 91.0    465.8 x 93.2    7.0
========================  ===============  ==============  ==============  ======

The sliver is the height left in the core beside a lookup macro, in um. The
floorplan must work at the low end, where it is half a micron.

Zones
-----

The zones follow the data flow from west to east. Their widths are given for
a 430 um core and scale with the core width.

=======  ===========  =======================================================
Zone     x (um)       Content
=======  ===========  =======================================================
West     0 to 50      ports, skid buffers, window former, input side of
                      string control, register port, synchronizers
Lookup   50 to 255    four facing pairs of fakeram_256x128 (offsets 0 and 1,
                      2 and 3, 4 and 5, 6 and 7) around 15 um channels that
                      hold both lookup units, 4 to 6 um gaps between pairs
Chain    255 to 330   transport registers, prefix-jump chain, compaction
                      crossbar
Buffer   330 to 430   two facing pairs of 256x64 macros around 8 um channels,
                      the 256x32 macro, write, drain, m_len and m_code logic
=======  ===========  =======================================================

A lookup pair takes 48.44 um (two macros of 16.72 um and the 15 um channel).
Four pairs with 4 um gaps take 205.8 um, which the zone holds from a core
width of 431.6 um up. Below that the pairs are centred on the zone and reach
a fraction of a micron into the zones beside it.

Macros
------

The lookup and buffer macros sit flush south. The fakeram pins are all on the
macro's left edge in M4, and the west macro of each pair is mirrored (MY) to
face its partner across the channel. Each lookup unit compares next to its own
macro, so about 21 bits per offset travel to the chain instead of 128. The
256x32 macro sits flush north near the east edge, with its pins facing the
m_len logic. The slivers north of the lookup macros have no rows and carry
routing only, which avoids short rows without tap cells.

Room is left beside every macro pin edge and around the select stage for the
hold buffers of the B0 ECO. The compaction crossbar is the densest logic and
gets a lower placement density.

Pins
----

All signal pins are on M4 on the short edges, grouped by interface with a
gap between groups. The west edge holds 205 pins (string bytes, lengths in,
register port, clocks, resets, scan_en and scan_in) and the east edge 189
(codes, lengths out and scan_out). At the smallest core the west pins stand
0.336 um apart (seven M4 tracks) and the east pins 0.384 um (eight tracks).
The north and south edges have no signal pins.

Layers
------

Signals route on M1 to M7, and M8 and M9 belong to the top's power. The
macros block M1 to M4. Over the lookup zone M5 and M7 run north-south, and
M6 is the only east-west layer there. The window bus, the table write data
and the match results, about 400 bits, cross the lookup zone on M6. An
84.5 um core has 1,320 M6 tracks, and 1,131 of them remain free beside the M6
straps. Their repeaters sit in the pair channels and the gaps, and no
unrepeated span exceeds about 40 um.

Clock tree
==========

The core_clk root is on the west edge. The tree runs as a spine along the
strip, with its buffers in the pair channels and the gaps between pairs.
The SRAM clock pins join it about 60 ps ahead of their own registers. That
offset covers the macros' hold on about 1,400 macro inputs without hold
buffers, and it gives the read path 60 ps more time. The port registers of both edges are
balanced to one latency, because the port budgets count from the mean clock
arrival at the port registers. cfg_clk drives a small tree in the west zone.
The clock slew limit is 60 ps at SS, on clock nets of both steppings.

Power grid
==========

Structure
---------

The grid is listed below by layer. The M7 straps are the block's VDD and
VSS pins.

=====  ===========  =========================================================
Layer  Direction    Content
=====  ===========  =========================================================
M1     east-west    rails along the rows
M2     east-west    rails along the rows
M5     north-south  strap pairs on a 5.4 um pitch, across the macros' M4
                    supply pins
M6     east-west    strap pairs on a 10.8 um pitch, about 7% of the M6
                    tracks
M7     north-south  strap pairs on a 10.8 um pitch, the supply pins
=====  ===========  =========================================================

Every macro, the 8.36 um one included, has at least one M5 strap of each net
across its supply pins.

IR drop
-------

The static drop limit is 3% per rail (the specification's requirements,
section Targets). The block's drop adds to the top's, so the limit is divided
between the levels as below, at the typical supply of 0.7 V.

=========================================  ========  ==========
Share                                      Percent   mV
=========================================  ========  ==========
Block, from the M7 pins to the cells       2.0       14
Top, from the bumps to the M7 pins         1.0       7
Total                                      3.0       21
=========================================  ========  ==========

The block's own analysis feeds the grid at the points of its M7 pins where
the top's M8 straps cross. It assumes M8 straps of each net crossing every M7
pin strap at least every 20 um, which gives four or more feed points on each
strap, and the top's drop held to its share at those points. Both are
integration requirements. The block's drop is 1.62% (11.4 mV) on A0 at the
sustained rate of the sign-off workload (run mends-1). The macro power for
the analysis is 3.0 mW for each 256x128, 1.8 mW for each 256x64 and 0.6 mW
for the 256x32, 31.8 mW in all.

Budgets
=======

Usable time
-----------

The paths are planned at SS (0.63 V, 100 C) with 25 ps setup uncertainty and
a 5% derate. The time usable by one stage, from the launching clock pin to
the capturing data pin, is derived below.

=============================================================  ==========
Term                                                           ps
=============================================================  ==========
Period                                                         833
Setup uncertainty                                              -25
Setup of SDFHx1 at SS (estimate)                               -30
Left for the data path after its 5% derate (778 / 1.05)        741
=============================================================  ==========

The macros' typical-only view is derated by 10%, which makes the read access
240 ps and the macro setup and hold 55 ps each. These figures are estimates.

Stages
------

The stage estimates below are compared with the usable time. The read path
starts at the macro clock pin, which is 60 ps early, and gains those 60 ps.
Cell delays are estimates until the first placement.

============================================================  ========  ======  ======
Path                                                          Estimate  Usable  Margin
============================================================  ========  ======  ======
Window register to farthest address register, 210 um on M6    200       741     541
Macro clock to match result (estimate, macro model)           550       801     251
Match result to chain transport, 220 um                       180       741     561
Jump for every start offset with prefix sums                  450       741     291
Carried start select loop                                     120       741     621
Compaction crossbar                                           450       741     291
============================================================  ========  ======  ======

The read-and-match stage has the least margin, and it is also where the B0
hold fixes on the SRAM read cycle will land.

Hold at the macro inputs
------------------------

The macro samples its inputs 60 ps before the edge that launches their next
values. The hold margin on a macro input is therefore the launching flop's
clock-to-output at FF plus 60 ps, less the derated macro hold and the hold
uncertainty. With about 35 ps of clock-to-output (SDFHx1 at FF, estimate),
the margin is 30 ps at B0 and 35 ps at A0 (35 + 60 - 55 - 10 at B0), before
the skew and derate of the clock branches below their common point.

Port budgets
------------

The budget inside the block is the period less the external delay and the
setup uncertainty, and an input path also loses its flop's setup. The budgets
count from the mean clock arrival at the port registers.

======================  ============  ==========  ===========================
Interface               Clock         External    In the block (ps)
                                      (ps)
======================  ============  ==========  ===========================
String bytes            core_clk      300         508
Lengths in              core_clk      450         358
Compressed bytes        core_clk      320         488
Lengths out             core_clk      450         358
Register port           cfg_clk       2,500       2,475
Scan (shift mode)       10 ns         4,000       5,975
======================  ============  ==========  ===========================

m_code_tready and m_len_ready reach the enables of their output registers
within the 488 ps and 358 ps of their interfaces.

Size
----

The planned cell count by unit is given below. Scan, tap cells, repair
buffers and the clock tree bring the sum to about 35,000 cells as placed,
against the estimate of 48,000 in the specification's requirements, section
Function. OFFSETS is at its upper bound, so if trial synthesis confirms these
counts, the size estimate is corrected rather than padded.

=========================================  ============
Unit                                       Cells
=========================================  ============
Window former                              1,500
String control                             3,500
Lookup units (eight)                       8,000
Prefix-jump chain                          3,500
Compaction crossbar                        5,500
Output buffer                              2,000
Register port and crossings                2,500
Synthesized total                          26,500
=========================================  ============

Sign-off
========

The block is one flat level, so the sign-off command's timing of the whole
layout, in both modes and at the SS, TT and FF corners with extracted
parasitics, is its flat timing. No timing model of a lower level enters it.
The targets that the command does not measure are held by the project's own
checks: the scan flush, the four-state reset check, clock slew at SS and
port-register skew, the SLVT and hold-buffer shares, latency, and the
floorplan check. The A0 limits are the specification's and are included in
the sign-off configuration unchanged.

Every level's power and IR figures are taken at the sustained rate, over
the traffic window of the workload run. The window runs from the bench's
FIGURE traffic_start_ns to its traffic_end_ns, about 5,983 ns of the
40,113 ns run (run mends-1). The rest of the run, 85% of it, is table load
and idle time.

Revision B1
===========

Escape count
------------

Revision B1 adds the read-only counter ESCAPES at 0x0040, which counts the
escape codes written into the output buffer. Its value, its lag and the
software-visible differences from B0 are given in the interface
specification, section 5. The function at every other address and port, the
latency, the throughput, the resets and their minimum length, the modes and
the scan architecture are B0's.

The count is taken from the per-window escape vector that the prefix-jump
chain registers at E8 for the compaction crossbar (place.escape). Its bits
mark the positions on the selected path that emit an escape, after the
carried start is applied. Escapes before the carried start are therefore not
counted, and an escape at offset 7 whose literal falls in the next line is
counted with its own window. In the length path, beside bytes_out_added, the
vector's population count (0 to 8, 4 bits) is qualified as bytes_out_added
is, by a valid window that is not ends-only. Each escape adds two bytes to the
window's total, so bytes_out_added equals the window's symbol codes plus
twice its escapes.

The population count is placed beside the select stage at x about 288 um.
Only its 4 bits cross the strip to the register core at x about 76 to
137 um, not a 32-bit count. There it is registered once (escape_step, as
step[3] is for BYTES_OUT) and added into a fifth counter beside COLUMNS,
STRINGS, BYTES_IN and BYTES_OUT. The counter keeps their byte-segmented
carry. The low byte adds the step, and each higher byte holds its successor
and an all-ones flag ready, which keeps every carry within one cycle. A
window's escapes enter the count at E10, the same edge at which its bytes
enter BYTES_OUT. The step register and the counter are cleared by the core
reset.

The signals that B1 adds or widens are listed below.

=============  ==========================  ====  ==============================
Signal         From and to                 Bits  Change
=============  ==========================  ====  ==============================
place.escape   jump chain to length path   8     existing E8 flops, new load
escapes_added  length path to register     4     new, beside bytes_out_added
               core
escape_step    register core               4     new register, beside step[3]
core_counter   register port (cfg_clk) to  3     widened from 2 bits
               register core (core_clk)
counter        register core               3     widened from 2 bits
=============  ==========================  ====  ==============================

Counter select
--------------

A counter read carries a select from the register port to the register core,
and it widens from 2 to 3 bits. The port decodes 0x0040 by an exact compare
and sends 4, while COLUMNS to BYTES_OUT keep 0 to 3 from address bits [3:2].
The select crosses from cfg_clk to core_clk as held data under the existing
request handshake. It is loaded with the other request fields when the port
raises its request, held until the acknowledge, and captured by the core once
the synchronized request arrives, as the 2-bit select was. No new crossing
scheme appears.

A read of 0x0040 now needs the core and ends with RESET_ERROR during a core
reset, like the other counter reads. A write to 0x0040 stays local to the
register port and is ignored.

Build
-----

B1 is built from a patch set in eco/b1/, which holds the changes to the RTL,
the reference model and the bench. The Makefile copies rtl/, model/ and tb/
to build/b1/ and applies the patches there, each exactly. The released rtl/,
model/ and tb/ stay as they are for A0, B0 and the 5600 grade. The patched
bench differs from the released one in two places, the ID constant and the
list of unmapped addresses, and otherwise adds tests. The patched RTL is
synthesized with A0's script, settings and cells.

B1 is implemented as an all-layer ECO on B0's routed database and keeps
B0's outline, pins, macros, clock tree and timing. The graft set is every
register and every clock-gate enable whose function changed. It includes the
enables of u_reg_port.u_gate_request and u_reg_port.u_gate_rdata, which change
with the decode of 0x0040. Small cones are patched by hand so that old gates
are kept. The new cells are placed in the filler space with B0's cells
locked. The new flops hang on leaf nets of their own clock and join the
nearest chain of that clock at their place in its west-to-east order, and no
chain ends on a synchronizer's first stage. B1 has a sign-off configuration
of its own at B0's limits.

Revision C0
===========

Function
--------

Revision C0 is B1 with spare cells placed through the strip for later
metal-only changes, and with the low byte of ID taken from tie cells. Its
function is B1's at every port and address, and ID keeps B1's value,
0x5CE00101 (the interface specification, section 6). The latency, the
throughput, the resets and their minimum length, the modes and the scan
architecture are B1's.

Spare groups
------------

Spare cells stand in groups, each an instance of sce_spare_group. The top
instantiates them as g_spare[k].u_group, and SPARE_GROUPS in the top sets
their number, 36. Each group holds the cells listed below, all RVT and of
types that synthesis or the layout's repair already uses. Groups 0 to 29
(SPARE_FLOP_GROUPS) hold all 14, and groups 30 to 35 hold the 13 without the
flop, which gives 498 cells.

==================  =====================  ==================================
Instance            Cell                   Use
==================  =====================  ==================================
u_inv_0, u_inv_1    INVx2_ASAP7_75t_R      inverters
u_buf_0, u_buf_1    BUFx4_ASAP7_75t_R      buffers and repeaters at the 90 ps
                                           data transition limit
u_nand_0, u_nand_1  NAND2x1_ASAP7_75t_R    two-input NAND
u_nor_0, u_nor_1    NOR2x1_ASAP7_75t_R     two-input NOR
u_aoi22             AOI22x1_ASAP7_75t_R    AND-OR-invert, 2 by 2 inputs
u_oai22             OAI22x1_ASAP7_75t_R    OR-AND-invert, 2 by 2 inputs
u_xor               XOR2x2_ASAP7_75t_R     two-input XOR
u_and               AND2x2_ASAP7_75t_R     two-input AND
g_flop.u_flop       SDFHx1_ASAP7_75t_R     scan flip-flop
u_tie               TIELOx1_ASAP7_75t_R    holds every spare input low
==================  =====================  ==================================

Every input of a group, the flop's D and SI included, is on the group's own
tie-low cell, and every output is open. An unused spare therefore has no
switching input and drives nothing. A metal-only change takes a spare's
inputs off the tie and connects them and its output. The flop's SE is on
scan_en. Groups 0 and 1 (SPARE_CFG_GROUPS) sit at the register port and their
flops take cfg_clk, and the other groups take core_clk. The layout stitches
each spare flop into the nearest chain of its clock at its place in the
chain's west-to-east order, which moves SI onto the chain while D stays tied
low. A later change can then use the flop without touching the clock tree or
the chains.

The cells are instantiated in the RTL with the keep attribute, so synthesis
keeps them although nothing reads them. The spare flop is instantiated as the
scan flip-flop itself, which synthesis otherwise never chooses.

Spare cells serve later changes and not the function. They are counted on
their own, in groups, cells and flops, and kept out of the size figure.

Requirement: every standard cell lies within 40 um, Manhattan, of a spare
group's nearest cell.

A spare gate that far from its loads adds about 80 um of wire, about 15 to
20 ps at SS. The groups are placed by query into the filler space of B1's
layout. Each site goes to the standard cell that lies farthest from the sites
placed so far, and ten rounds then move each site to the middle of the cells
that it serves. In the strip's logic channels and zones this gives a group
about every 30 um, in two rows of the 90 um height. Groups 0 and 1 are placed
in the register port alone, and the last four groups go where the cells of
the register port and register core lie farthest from a group, which doubles
the density there, where later register changes land.

A spare flop takes its clock leaf first. It must be clocked as the RTL clocks
it, so only leaf nets of the port trees of core_clk and cfg_clk serve, not
those behind clock gates. The flop stands within 6 um of a pin of such a leaf
that stays under 54 ps of transition with the new sink, and at most 12 um
from its group's site, and every pin of that leaf is checked after routing.
The sites nearest such leaves take the groups with a flop. The port trees do
not reach every site of the strip, so six groups stand without a flop, which
the integration notes list. B1's cells, macros, taps and clock cells stay
where they are, and only fillers give way.

Metal-programmable ID bits
--------------------------

Bits [7:0] of ID each come from an instance of sce_id_bit,
u_reg_port.g_id[k].u_id_bit for bit k. It holds a tie-high cell (u_high,
TIEHIx1_ASAP7_75t_R) and a tie-low cell (u_low, TIELOx1_ASAP7_75t_R) side by
side, and the bit's net leaves the one that gives the bit's value in
BLOCK_ID. Both cells are kept through synthesis, so the read mux of the
register port takes the eight bits as signals and not as folded constants, and
the cell that the bit does not use stays in place with an open output. A
metal-only change moves a bit by taking its net from one cell's pin to the
other's. Bits [31:8] stay constants in the read mux. On C0, with ID
0x5CE00101, bit 0 is on u_high and bits 1 to 7 are on u_low.

Build
-----

C0 is built from eco/c0/rtl.patch, which the Makefile applies after B1's
patches to a copy of rtl/, model/ and tb/ in build/c0/. C0's reference model
and bench are B1's patched ones, unchanged, since nothing visible differs.
The patched RTL is synthesized with A0's script, settings and cells, as B1's
is. C0 is implemented as an all-layer ECO on B1's routed database and keeps
B1's outline, pins, macros, clock tree and timing.

Revision C1
===========

Function
--------

Revision C1 is a metal-only change on C0. A counter read (COLUMNS, STRINGS,
BYTES_IN, BYTES_OUT or ESCAPES) that starts while the core is in reset
returns 0, the counters' reset value, without RESET_ERROR. A counter read
already waiting on the core when the reset comes still ends with RESET_ERROR.
ID reads 0x5CE00102. The two outcomes, the window between them and what
changes for software are given in the interface specification, section 7.
Everything else is C0's.

Decode change
-------------

The register port decides at cfg_clk which accesses need the core
(needs_core). On B1 and C0 every counter read needs it. On C1 a counter read
needs it only while the port's synchronized core reset level (core_running,
the inverse of STATUS.CORE_IN_RESET) shows the core running. The change is one
term in the read branch of the decode, as below. ::

   assign needs_core = we_seen ? (is_command & ((wdata_seen == 32'd1) | (wdata_seen == 32'd2))) : is_counter & core_running;

A counter read that starts during a core reset then ends at the port through
finish_local, with local_rdata, which is 0 at every counter address, instead
of through core_lost. Both paths give reg_rdata 0, so RESET_ERROR is the only
result that changes. The request to the core (raise) already requires
core_running, so it and the enable of u_gate_request are unchanged. The state,
reg_ack and the enable of u_gate_rdata differ only for a counter read that
starts in reset while the core's previous acknowledge is still high, which
ends at once on C1 and waited for the acknowledge to fall before. A read
already sent to the core (PORT_CORE) still ends through core_lost.

The decode runs at cfg_clk, so the few spare gates of a metal-only change and
their wires fit in its 5 ns cycle with wide margin. BLOCK_ID becomes
0x5CE00102, so bit 0 moves from u_high to u_low and bit 1 from u_low to
u_high in u_reg_port.g_id[0] and u_reg_port.g_id[1].

Build
-----

C1's patches in eco/c1/ (RTL, reference model and bench) apply after B1's and
C0's in a copy in build/c1/. The RTL patch changes the decode line above and
the ID constant. The bench patch changes the ID constant and the expected
outcome of a counter read during a core reset, and otherwise adds port cases.
The patched RTL is synthesized with B1's script and settings as the
equivalence reference. C1 is implemented as a metal-only ECO on C0's routed
database. Every cell of C0, fillers included, stays in its place, and only the
signal routing layers change. C1 uses no spare flop. A later change that needs
one names the used spare's instance in its RTL patch after the spares are
picked, because the equivalence checks pair registers by name.

Derivative 360
==============

Function
--------

The derivative 360 serves a die that carries sixteen encoder instances in two
rows and gives each one a slot of 359.64 x 89.91 um. It is C1's function laid
out again in that slot, as the sign-off level ``linosa_sce_360``. Its RTL,
reference model and bench are C1's patched copies (the patches of eco/b1/,
eco/c0/ and eco/c1/ applied in turn), and its netlist is C1's patched
synthesis, with the 36 spare groups and the eight ID tie pairs. ID reads
0x5CE00102, because nothing visible at the ports or registers differs from C1
(the interface specification, section 8). OFFSETS is 8, and the 13 macros are
the same masters.

The derivative is implemented at B0's limits from its first floorplan, with
no A0 layout and no ECO. The modes, the eight scan chains with chain 7 on
cfg_clk, the clock gating, the early macro clock and the pattern of the power
grid are A0's. A0, B0, B1, C0, C1 and the 5600 grade stay as released.

Outline
-------

The slot keeps A0's height and is a 4:1 rectangle, 20% smaller than A0's. The
core sits 1.08 um (four rows) inside the die on each side, as on A0. The two
outlines are compared below.

====================  ==================  ==================
Figure                A0                  Derivative 360
====================  ==================  ==================
Die (um)              449.55 x 89.91      359.64 x 89.91
Die area (um2)        40,419              32,335
Aspect ratio          5.00                4.00
Core (um)             447.39 x 87.75      357.48 x 87.75
Sites by rows         8,285 by 325        6,620 by 325
====================  ==================  ==================

Sites are 0.054 um wide and rows 0.27 um high. The height is not shrunk. The
84 um lookup macros set it, since A0's core leaves only 3.75 um beside them,
and the die keeps A0's height so that every pin on the short edges keeps its
place. The whole saving is therefore in length, 89.91 um.

Utilization is counted as in section 10.1: the standard cells with scan flops
and taps, plus the macros, over the core. For the derivative it is derived
from C1's synthesized netlist with the LEF sizes of its cells, as below.

==============================================================  ==========
Term                                                            Area (um2)
==============================================================  ==========
Standard cells of the netlist (26,653)                          3,940.9
6,650 DFFHQNx1 (1.08 x 0.27 um) to SDFHx1 (1.35 x 0.27 um)      484.8
End caps, two for each of 3,715 row spans (0.108 x 0.27 um)     216.7
Taps, 343 (run mends-1)                                         10.0
Macros (8 x 16.72 x 84, 4 x 16.72 x 42 and 8.36 x 42 um)        14,395.9
Total                                                           19,048.3
Core (357.48 x 87.75 um)                                        31,368.9
Utilization                                                     60.7%
==============================================================  ==========

The netlist's other flops keep their cells. These are the 30 spare flops,
which are SDFHx1 already, and the four reset synchronizer flops
(DFFASRHQNx1). The 13 macros and their halos cut the 325 rows into 3,715
spans. A row beside the south buffer pair has 11 spans, a row beside the
north pair and the length store has 12, and each of the nine rows between
the two pairs has 9. Each span takes an end cap at both ends. The starting
utilization is therefore 60.7%, about 61%, against 48.3% on A0 at the same
stage. The floorplans of run mends-1 report the same two figures.

Zones
-----

The zones follow A0's data flow from west to east. Their edges are given in um
of the 357.48 um core (die x is 1.08 um more).

=======  =============  ======================================================
Zone     x (um)         Content
=======  =============  ======================================================
West     0 to 31.2      ports, skid buffers, window former, input side of
                        string control, register port, synchronizers, the two
                        cfg_clk spare groups
Lookup   31.2 to 243.0  A0's four facing pairs of fakeram_256x128 around
                        15 um channels, with 6 um gaps between the pairs
Chain    243.0 to 290   transport registers, prefix-jump chain, compaction
                        crossbar
Buffer   290 to 357.5   both ping-pong pairs of 256x64 macros stacked around
                        one 8 um channel that holds their write and drain
                        logic, the 256x32 length store flush north near the
                        east edge, the m_len and m_code logic
=======  =============  ======================================================

A lookup pair takes 48.44 um (two macros of 16.72 um and the 15 um channel).
Four pairs and three 6 um gaps take 211.76 um, which a 211.8 um zone holds.
The plan's zone runs from 32 to 243.8 um. The floorplan moves it 0.833 um
west, to 31.167 to 242.967 um, so that the pairs stand at die x = 32.267 to
244.027 um, exactly 21.6 um west of A0's: two M7 pitches and four M5
pitches, so that every lookup macro meets the supply straps as on A0. At
32 um one M5 strap fell on the west edge of a lookup macro, and the grid lost
109 of its vias to that macro's M4 supply pins (run d360-floorplan). A 6 um gap leaves 4 um of rows between the 1 um halos. The lookup zone
keeps A0's geometry, gaps included, because the gaps hold the M6 bus
repeaters, the clock spine and B0's slew buffers, and A0 already fills more
than half of their rows. Narrower gaps would need a plan of their own for
those sites (design review, finding H1). The window fan-out and the M6 budget
across the zone (section 10.5) therefore stay A0's.

A buffer pair takes 41.44 um (two macros of 16.72 um and the 8 um channel),
at x = 290 to 331.44 um. Both pairs stand at that x, one flush south and one
flush north, so the buffer macros take a column 41.44 um long instead of A0's
row of about 88 um. About 3.7 um of height remains between the two pairs,
nine rows between their halos. The length store (8.36 x 42 um) stands flush
north, 12 um from the core's east edge, at x = 337.12 to 345.48 um. The west
macro of each pair is mirrored (MY) to face its partner, and the length store
faces the m_len logic, as on A0.

The West, Chain and Buffer zones take 145.7 um of length, against about
234 um on A0, and that is where the area is recovered. Together they hold
about 9,600 um2 of core beside the macros, and their density is planned at
40 to 45%. The chain zone holds the densest logic in 46.2 um, so the
compaction crossbar keeps its lower placement density, and the chain zone is
the first place to look if global routing overflows. If the stacked buffers
congest the east end, the fallback is A0's single row flush south with the
chain logic north of it. The floorplan record gives the density by zone and
says which arrangement was taken and why.

Pins
----

The pin order, the pin layer (M4) and the pin sides are A0's (section 10.4).
Because the height is A0's, every west pin keeps A0's place and every east
pin keeps A0's y on the new east edge, so the wiring of the neighbours on
both short edges is unchanged. The pin centres are given below, in um from
the die's lower-left corner.

====  ====  ==========================  ==========================
Edge  Pins  A0                          Derivative 360
====  ====  ==========================  ==========================
West  205   x 0.042, y 5.676 to 87.852  as A0
East  189   x 449.508, y 4.908 to       x 359.598, y as A0
            87.852
====  ====  ==========================  ==========================

The east pin shapes touch the die edge at x = 359.64 um. The north and south
edges have no signal pins.

Power grid
----------

The grid keeps A0's pattern and pitch (section 12.1), cut to the new core.
Its straps are listed below.

=====  ===========  ==========  ==========  =================================
Layer  Direction    Width (um)  Pitch (um)  Content
=====  ===========  ==========  ==========  =================================
M1     east-west    0.018       row         rails along the rows
M2     east-west    0.018       row         rails along the rows
M5     north-south  0.120       5.4         strap pairs across the macros' M4
                                            supply pins
M6     east-west    0.288       10.8        strap pairs
M7     north-south  0.544       10.8        strap pairs, the first 2.0 um
                                            inside the core, the supply pins
=====  ===========  ==========  ==========  =================================

At A0's offset and pitch, 33 M7 straps of each net fall inside the 357.48 um
core, VSS centred at die x = 3.08 to 348.68 um and VDD at 4.296 to
349.896 um.

For static IR drop the grid is fed at the M7 points where the top's M8
straps are assumed to cross, one row every 20 um at y = 4.685, 24.685,
44.685, 64.685 and 84.685 um, on every M7 strap of the net inside the
derivative's core. With 33 straps of each net that gives 165 points per net.
These sources belong to the outline. A0's list runs to x = 436.3 um and
cannot serve a 359.64 um die, and a sign-off configuration cannot override a
file that it includes (design review, finding H3). The derivative's sources
therefore stand in a sign-off file of its own,
signoff/linosa_sce_360.power.toml, which the released configurations do not
include, so their verdicts stay as released. The file is generated by
scripts/ir_sources.py from the grid of the derivative's layout.

The block keeps its share of 2% of the drop, and the top 1% (section 12.2).
The macro power for the analysis is A0's. The stacked buffer column puts
7.2 mW in 41.44 um of length, 0.17 mW per um against 0.12 mW per um for a
lookup pair, so the floorplan record gives an IR estimate for that column
before routing.

Spare and ID cells
------------------

The derivative holds C1's 36 spare groups (498 cells, section 16.2) and its
eight ID tie pairs (section 16.3), as synthesized. No spare is used, since
C1's decode change is part of the netlist. A script of the layout finds them
by query at the end of the floorplan, after the taps, places them and fixes
them before global placement.

Requirement: every standard cell lies within 40 um, Manhattan, of a spare
group, as on C0.

The two cfg_clk groups (0 and 1) stand at the register port, one above the
other, and the ID pairs stand beside the port, each with its two tie cells
side by side. The other groups are spread over the rows by farthest point,
and each is then moved to the middle of the area that it serves. Points
sampled over the rows stand for the cells that placement will spread there,
and the script stops with an error if a point lies more than 40 um from its
nearest group.

A group's flop is fixed with its group but is an ordinary sink of its clock,
cfg_clk in groups 0 and 1 and core_clk in groups 2 to 29. The clock trees
are built with the spare flops in place, so no leaf has to be chosen for
them as on C0. Each spare flop is stitched into the chains by location like
any other flop, which moves its SI from the group's tie to its chain, while
its D stays tied low.

The released place stage runs the tie-fanout repair before global placement.
It gives each load of a tie cell a new tie cell beside it and deletes the
original. On C1's netlist that would pull each ID pair apart, with the bit's
load on a new tie beside the read mux and the original pair removed, and it
would replace each group's tie, which holds 26 inputs (24 in a group without
a flop), by one tie for each input, 924 in all. The names that a later
metal-only change needs would be lost, and the equivalence checks, which see
only constants there, would not notice (design review, finding H2). On a
placement made with the cells fixed but without the dont_touch (run
d360-nodt), each group kept its tie cell, but the place stage's repairs
moved its loads onto 15 or 16 new tie cells a group, about 570 in all, and
moved a load of every ID bit onto a new tie. The
spare cells, the ID tie cells and their nets are therefore put under
dont_touch when they are placed, before the tie-fanout repair, and stay under
it through every later repair. Only the spare flops stay free of it, so that
the clock tree and the chain stitching can reach them. The project's check
spare_ties shows on the routed layout that each ID pair stands side by side
and that each group keeps one tie holding all its spare inputs but the
flop's SI.

Timing
------

Paths inside the lookup zone keep A0's lengths. Paths that cross the chain
and buffer zones get shorter, while the denser zones add detours. The length
store moves 89.9 um west with the east edge, so A0's length path from the
store read at x 439 um to the credit count at x 214 um can lose about 90 um
of repeated M6, about 90 ps at the rate of section 13.2. The east port
registers move as far towards the core_clk root on the west edge, which
helps port-register skew.

Sign-off and build
------------------

The derivative is signed off as ``linosa_sce_360``, with configuration
signoff/linosa_sce_360.toml and locked limits
signoff/linosa_sce_360.limits.toml. The limits are B0's, listed below, with
the 4:1 outline as goals.

========================================  ===================================
Target                                    Limit
========================================  ===================================
Setup at SS, core_clk                     833 ps, 25 ps uncertainty
Hold at SS and FF                         10 ps uncertainty
Transition at SS                          90 ps on data nets, 60 ps on
                                          clock nets
Port budgets                              as A0 (section 13.4)
Port-register skew                        5% of the period, 41.6 ps
Static IR drop                            3% per rail, 2% goal
SLVT share                                35% of cells
Hold buffers                              8% of standard-cell area
Latency and throughput                    13 cycles, one window per cycle
Die area                                  32,336 um2 at most
Aspect ratio                              3.99 to 4.01
========================================  ===================================

A ``[frozen]`` table against A0's final DEF keeps the pin order and the
ports, and a check of the project's own holds every pin to A0's y and side.
Equivalence is proved to C1's patched synthesis and to C1's patched RTL. The
layout is built in build/d360/, and its hand-off views go in the folder
``360``. One clean ``make signoff`` builds and signs off all seven levels,
the six released ones unchanged to the byte.

Revision D0
===========

Function
--------

Revision D0 is the next base-layer stepping of the eight-instance die. It is
C1's function with the clock of each of the 13 macros gated by that macro's
access, laid out again from its netlist in A0's outline, pin order and macro
places at B0's limits, as the 5600 grade was. ID reads 0x5CE00103 through
the metal-programmable low byte, and nothing else visible at the ports or
registers differs from C1 (the interface specification, section 9). The
latency, the throughput, the resets and their minimum length, the modes and
the scan architecture are C1's. A0, B0, B1, C0, C1, the 5600 grade and the
derivative 360 stay as released.

Macro power
-----------

On every released layout each macro is clocked in every core_clk cycle, in
traffic, table load and idle time alike. The macros' timing views charge
1.345 pJ for each clock edge whatever ce does, which gives 3.23 mW per macro
at 1.2 GHz and 42.0 mW for the 13. Sign-off's power check also adds the
macro power stated for IR analysis, 31.8 mW (section 12.2), and the macros'
leakage, 0.129 mW each and 1.68 mW for the 13. Neither of these depends on
the clock.

A0's power at the sustained rate (section 14), by group, is given below from
sign-off of run mends-1. The groups include their leakage.

==============================  ==========
Group                           mW
==============================  ==========
Macros                          76.93
Clock                           4.42
Sequential                      7.65
Combinational                   6.02
Total                           95.03
Leakage, included above         1.69
==============================  ==========

Over the whole workload run, most of which is table load and idle time,
release 1.4's layout gave 82.04 mW, of which 75.68 mW was in the macros.
The sustained figures of the released layouts that D0 is compared with are
given below.

==============================  ==========  ============
Level                           Power (mW)  Static IR
                                            drop
==============================  ==========  ============
A0                              95.03       1.62%
C1                              95.24       1.66%
5600 grade (714 ps)             112.90      1.79%
Derivative 360                  96.01       1.71%
==============================  ==========  ============

The rows are from run mends-1.

The share of the traffic window in which each macro's ce is high was taken
from sign-off's activity on C1's layout of release 1.5 (run sustained-power)
and is given below. It was not taken again on the mended RTL.

==============================  ==========  ================================
Macros                          Count       ce high
==============================  ==========  ================================
Lookup tables                   8           99.97%
Output-buffer macros            4           70.6% and 69.9%, by pair
Length store                    1           0%
==============================  ==========  ================================

The length store is never accessed in the window, because the length path
bypasses it whenever m_len is ready.

Expected saving
---------------

A gated macro is charged the 1.345 pJ only on the edges in which it is
accessed, so each macro saves 3.23 mW for the share of cycles in which its
ce is low. The saving at the sustained rate against C1 is derived below.

==============================  ========================  ============
Macros                          Derivation                Saving (mW)
==============================  ========================  ============
Lookup tables                   8 x 3.23 x 0.0003         below 0.01
Output-buffer macros            4 x 3.23 x about 0.30     3.9
Length store                    1 x 3.23 x 1              3.23
Total                                                     about 7.1
==============================  ========================  ============

The lookup tables save nearly nothing, since they are read in nearly every
cycle of traffic. At idle, with the tables loaded and no traffic, none of
the 13 macros is clocked, and D0's power is expected about 42 mW below C1's
in the same window. It does not fall to zero, because the check's macro
figure keeps the stated 31.8 mW and the macros' leakage.

Macro clock gates
-----------------

Each SRAM wrapper (sce_sram_256x128, sce_sram_256x64 and sce_sram_256x32)
clocks its macro through a gate of its own, u_clock_gate, an instance of
sce_macro_gate. The gate is one ICGx8DC_ASAP7_75t_R. Its enable is the
macro's access, and its test enable is scan_en, so it is open in scan
shift. It has no reset term, since a macro has no reset, which also keeps
the reset out of the enable path. The macro keeps its ce pin, which still
selects the access.

The register banks' gate, sce_clock_gate (section 8.6), cannot drive a macro
clock pin. Its ICGx1 is compared below with the macro gate's cell, from the
kit's SS tables.

============================  ==============================  ==========  =========
Cell                          Load                            Transition  Delay
                                                              (ps)        (ps)
============================  ==============================  ==========  =========
ICGx1, sce_clock_gate         25 fF macro clock pin           about 385   about 192
ICGx8DC RVT, sce_macro_gate   27 fF at 40 ps input slew       about 53    about 50
============================  ==============================  ==========  =========

The clock-net limit at SS is 60 ps, which only the larger cell meets.

Enables
-------

Each macro's gate enable and its reason are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Macros
     - Enable
     - Reason
   * - Lookup tables
     - table_clk_enable, a flop in each lookup unit on the free clock. Its D
       input is the window's valid at E2 or the register core's next table
       access (tbl_req_next, the D input of its tbl_req register), and
       reset sets it to 1.
     - The enable path starts at a flop next to the gate, so the host-access
       path keeps its margin at the macro pin.
   * - Output-buffer macros
     - The macro's own ce, ``is_fill ? write_valid : read_issue``.
     - The ce comes from flops through a short decode.
   * - Length store
     - The macro's own ce, ``to_store | store_fetch``.
     - The ce comes from flops through a short decode.

A lookup table's ce is ``valid_e3 | tbl_req``, and table_clk_enable holds the
same terms one cycle earlier, so the enable is high in every cycle in which
ce is high. During either reset the enable is 1 while ce is low, so it is a
superset of ce in every cycle and through both resets. The exact ce would
not close here. Taken as the gate's enable, it would end at the gate's input
instead of at the macro pin, earlier by the gate's delay and with the gate's
setup. The lookup's host-access path, which has +88.3 ps at B0 at the macro
pin, would then miss by about 12 ps (design review, finding J1).

Equal function
--------------

In the project's macro models a macro whose ce is low changes neither its
contents nor its outputs on a clock edge. An edge that the gate removes
while ce is low therefore changes nothing, and every edge with ce high is
kept, since the enable covers ce. The gated macro thus behaves as C1's in
every cycle, and the bench sees no difference. Note that the kit's own
fakeram model drives rd_out to X on an edge with ce low, so this argument
rests on the project's models, as C1's held reads already do.

Layout
------

D0 takes A0's floorplan by query from A0's layout, as the grade does: the
outline (449.55 x 89.91 um), the pins and their order, the macro places and
halos, and the power grid with A0's IR feed points. D0's netlist holds C1's
36 spare groups and eight ID tie pairs. They are placed by query before
global placement and held under dont_touch through every repair, as on the
derivative (section 18.6). For ID 0x5CE00103, bits 0 and 1 are on u_high and bits 2 to
7 on u_low.

At the end of the floorplan, after the spares are placed, flow/macro_gates.tcl
fixes each macro's gate on the free site nearest the macro's clock pin. The
requirement is 10 um, and the placed layout has every gate within 2.5 um.
Each gate and its gated net stay under dont_touch, so the gated net stays
short and the macro stays a leaf of its own. The project's check macro_gates
holds every gate to its pin on D0's layout.

The macro clock advance of section 11, 60 ps ahead of the registers on A0,
is kept at the macro pin, behind the gate. The clock tree's tap feeds the
gate's input and is chosen by the arrival at the macro pin, so the gate's
input gets the lead plus the gate's delay, about 110 ps ahead of the
registers. The taps reach tree nets up to 80 um away, with any number of
macro taps on one tree net, since A0's 60 um reach and two taps a net left
the east macros without an early enough net (run d0-1). The gate's enable
path is timed to this early clock at SS, with 25 ps of uncertainty and the
5% OCV derate. Run record d0-7 gives each macro's clock arrival against
A0's and the enables' worst setup.

The route stage's last repair left eight pins of scan_en's buffer tree over
the 90 ps limit (run d0-3). B0's scripted ECO, which repairs hold and
transition on a routed database, mends them on D0's routed layout, and its
result in build/d0/eco is D0's layout (run d0-5). The route stage's clock
repair may move a register sink towards a gate that the tree builder
already sized to its largest, takes eight rounds and runs again after the
port taps move, and the macro taps reach 80 um, which left no clock pin
over 60 ps (runs d0-6 and d0-7).

Bench
-----

D0's patched bench adds an idle phase at the end of the workload run
(+test=workload). After the traffic has drained, it runs 400 core_clk
cycles with the tables loaded, ENABLE still 1, no traffic and the register
port quiet, and it prints the FIGURE lines idle_start_ns and idle_end_ns
(40,199.4 and 40,532.6 ns). The traffic window is unchanged. The white-box
probes (tb/sce_probes.sv, the project's check bench_probes) assert that each
macro's clock pulses only in cycles where its gate's enable or scan_en held,
that the enable covers every access (ce high), and that no macro clock
pulses in the idle phase.

Sign-off and build
------------------

D0's patch set, eco/d0/ (rtl.patch, tb.patch and model.patch), applies on
C1's patched copy in build/d0/ (make d0_sources). The RTL patch adds the
gates, the enables and the ID, the model patch the ID, and the bench patch
the ID, the idle phase and the probes.

D0 is signed off as ``linosa_sce_d0``, with configuration
signoff/linosa_sce_d0.toml and locked limits
signoff/linosa_sce_d0.limits.toml. The limits are C1's, which are B0's
(section 18.8) with A0's outline as goals. A ``[frozen]`` table against A0's
final DEF keeps the pin order and the ports. Sign-off proves the routed
netlist equivalent to D0's patched synthesis and to D0's patched RTL, and
the project's own proof holds scan_en at 0.

The power check takes the traffic window, as on every level, and the IR
verdict rests on it. The idle power is a second power run of the same level
with the window set to the idle phase, through the configuration's
variables power_from and power_to (-D power_from=idle_start_ns
-D power_to=idle_end_ns, make d0_idle_power). scripts/macro_idle_power.py
then requires each macro's internal power in that run's per-instance report
(power/instances.tsv) to be zero within 1e-9 W. D0's setup, hold and power
at the sustained rate and at idle are given in the README's D0 column, which
names the run of each figure.
