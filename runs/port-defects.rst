.. ============================================================================
.. port-defects.rst
.. Four defects seen at the ports of release 1.5, and their mends
.. ============================================================================

Run port-defects: four defects at the ports of release 1.5
===========================================================

Release 1.5, driven at its ports, broke four rules of the specification's
requirements and of the interface specification, on A0's RTL and on D0's
patched sources alike. Each defect got a test in the project's bench first,
run on the unmended RTL, and then a mend in the RTL, run with the whole
bench. The revisions' patch sets carry no line that any mend touches, so
B1, C0, C1, the derivative and D0 take the mends through rtl/. The bench
allows at most 12 runs, so each test is a phase at the end of an existing
run and can also be run alone by its own name. A fifth defect, which the
zero-length mend of section 4 brought in, is in section 5.

=========  ======================  ===================  ================================
Defect     Test (run, phase)       RTL                  Documents
=========  ======================  ===================  ================================
1          length_errors,          sce_window_former    interface 2.7
           len_error_full_beat
2          length_stalls,          sce_len_path         interface 2.6, encoder 7.3
           long_length_stall
3          table_access,           sce_window_former    interface 3.2 and 4.1, encoder
           table_before_disable                         5.4 and 7.1, integration notes
4          short_columns,          sce_len_scanner,     interface 2.4 and 2.5, encoder
           short_latency           sce_window_former,   4.2, 7.1 and 7.2
                                   sce_len_input
5          length_stalls,          sce_len_input,       interface 2.6, encoder 7.3
           zero_length_stall       sce_len_output,
                                   sce_string_ctrl
=========  ======================  ===================  ================================

1. Length error after a full last beat
--------------------------------------

A column whose tlast beat ends a string on its last byte and whose lengths
then run on (16 bytes, lengths 16 and 5 marked last) set await_length_end in
the window former, and the mismatch was raised only when a beat of the next
column was held behind the tlast beat. With nothing sent after the column,
LEN_ERROR never rose. The mismatch is now raised from await_length_end and a
waiting window with bytes alone.

The phase sends seven bad columns with nothing after them, five of them
ending on a full beat, and allows 8 core_clk cycles from the later of the
tlast beat and the last-marked length to both west readies low. Before the
mend::

   two beats, lengths 16 and 5: column end at core edge 56525, west readies still high 400 cycles later, STATUS 00000000
   3 beats and 4 lengths taken after the column in error

After it (run merged-bench)::

   two beats, lengths 16 and 5: west readies low 4 cycles after the column end, STATUS 00000002
   three beats, lengths to 24 and 3: west readies low 4 cycles after the column end, STATUS 00000002
   one beat, lengths 8 and 1: west readies low 3 cycles after the column end, STATUS 00000002

The bound of 8 cycles is the bench's and the interface specification's. It
was seen to hold in the seven cases (3 or 4 cycles), and was not proved.

2. Long lengths and the overflow store
--------------------------------------

The length path keeps the lengths of strings of 32 bytes or more in an
8-entry long store and withholds window credit when it is full. Lengths
moved on into the overflow store only when fewer than 8 of the 32 staging
FIFO entries were left, which eight long lengths never reach, so an m_len
stall stopped the west ports after 11 lengths with the store empty. Lengths
now move on also when no long store entry is left unreserved.

The phase holds m_len_ready low and offers one-string columns of 100, 32,
60, 200 and 8 bytes. It requires 256 + 8 lengths before the west ports stop,
and then every code and length in order. Before the mend::

   100-byte strings: west ports stopped with 11 lengths held behind m_len, below 256 + 8

After it::

   100-byte strings: 267 compressed lengths held behind m_len when the west ports stopped
   32-byte strings: 267 compressed lengths held behind m_len when the west ports stopped
   8-byte strings: 291 compressed lengths held behind m_len when the west ports stopped

267 is the 256-entry store, the 8 long entries and the head, output and
skid registers. A scratch run at the ports before the mend gave the same
11 for strings of 32, 40, 60, 100 and 200 bytes and 291 for 1, 8, 16 and
30 bytes.

3. The table of a column taken before ENABLE falls
--------------------------------------------------

ENABLE was applied only at window issue, so a column taken whole while
ENABLE was 1 but waiting behind back-pressure opened after a table reload
and was encoded with the new rows. Each beat now carries a flag that it
starts a column while the core saw ENABLE at 1 (a granted column). A
granted column issues its windows whatever ENABLE does later, and the
encoder is not idle while one waits, so a table write is refused until it
has been written.

The phase loads table T, holds m_code_tready low, sends W (one string of 257
or 258 lines of escapes) and X (13 bytes that T encodes with symbols), clears
ENABLE once X's first beat is taken, raises m_code_tready, waits for IDLE,
writes new rows for X's bytes and sets ENABLE. A third column, offered 8
cfg_clk cycles after the CTRL acknowledge, must wait and take the new rows.
Before the mend::

   m_len column 31 string 0: expected 80000003, seen 8000000d

After it the phase passes in both rounds: X leaves encoded with T and the
third column with the new rows.

4. Latency of short strings
---------------------------

String control scans one string end per cycle, and a window with several
ends needs several cycles. In continuous traffic its queue of scanned
windows ran empty, while the window former's beat queue kept taking beats
that then waited inside the block, so write latency reached 14 and 15
cycles. The window former now takes a beat only when string control has
scanned the beat's window, with three exceptions that keep the beat stream
at one per cycle (encoder specification, section 4.2), and string control
keeps up to five scanned windows. The bench's port limit became 13 + 3
cycles, the three-cycle drain that the interface specification states; with
2 it had held the write to 12.

The phase offers 300 columns of short strings back to back and 120 one at a
time, and measures every line. Before the mend::

   short strings: 75 of 984 lines above 13 + 2 cycles, worst 17

After it, to the m_code transfer::

   short strings at full rate: cycles to m_code:lines 13:340 14:298 15:55
   short strings one column at a time: cycles to m_code:lines 13:154 14:118 15:19

A random search at the ports (2,000 runs, 3.9 million windows) found the
mended design's worst write latency at 13 cycles, for a column's last window
whose last length is taken with or after its beat and whose last byte
spills, and 12 cycles when every closing length is taken first. The old
design gives the same 13 for that trace, so the reserve cycle that the
encoder specification gave was not there. The throughput is unchanged: the
workload keeps 0.9997 windows per cycle and strings of 1 to 7 bytes 0.998
strings per cycle.

Zero-length strings were mended in a second step (run mends-3). Before it,
a beat that ended more than eight strings sent its extra ends in ends-only
windows after its own, each needing a free entry of the 32-entry staging
queue for every end, while the queue emptied at one entry per cycle, the
rate of m_len. The window behind them waited about one cycle for each such
string: 14 cycles with 8 zero-length strings in one beat, 91 with 100 in
directed runs, and 26 at worst in random traffic.

String control now counts a zero-length string other than a column's last
instead of placing it in a window, and the next string end carries the
count, through a 32-place count store, to the head of the staging queue,
which sends the zero lengths ahead of that end's own. A window never has
more than eight ends, so the ends-only windows of extra ends and the
spare-end counters are gone. Because the staging queue stands still while
its head sends zero lengths, string control holds s_len_ready low, while such
strings wait, whenever the lengths taken and not yet out of the queue would
exceed its 32 entries or the long store's 8. No beat is taken while the
overflow store drains, since the bench's long-stall phase otherwise saw a
beat taken 6 m_len words into the drain once lengths could again be taken.

The bench's short_columns run got a phase, zero_length_latency, that sends
runs of 1 to 300 zero-length strings at each kind of place in a column, and
300 random columns that mix them with strings of 0 to 40 bytes, and measures
every line. Before the mend::

   zero-length strings: 47 of 1150 lines above 13 + 3 cycles, worst 293

After it::

   zero-length runs mixed with strings: cycles to m_code:lines 13:367 14:295 15:41
   zero-length strings: 1150 of 1150 lines measured, 32 timed from a length taken after the beats

A random search at the ports (the latency search of the short-string mend,
800 runs of 250 columns with zero-length strings in every traffic mode) found
the worst write latency at 13 cycles after the mend. The same search on the
unmended RTL, on the first 200 of those seeds, found 50. Strings pass at
0.998 per cycle with one zero-length string between one-byte strings (0.812
before), and a run of 200 zero-length strings at 0.999.

5. Zero-length strings under an m_len stall
-------------------------------------------

The zero-length mend holds s_len_ready low, while such strings wait,
whenever the lengths taken and not yet out of the staging queue would
exceed its 32 entries or the long store's 8. The staging queue spilled into
the overflow store only when fewer than 8 of its entries, or no long-store
entry, were left unreserved at window issue. With m_len held, the window of
the eighth long string waited for a length that the claim check held at the
port, so the reservations stopped one short of the spill, the overflow store
was never written, and the west ports stopped after a few columns.

The length input now registers its claim check, and the overflow store
takes the head of the staging queue while the check holds s_len, as it does
when the queue is tight. Each spilled length gives its claim back, so s_len
opens again and window issue goes on until the store is full (commit
b24e41c, 16 lines).

The bench's length_stalls run got a phase, zero_length_stalls, also run
alone as zero_length_stall. It holds m_len from an empty block and offers
columns of one shape back to back, four fixed shapes and four random ones
with a zero-length string anywhere, and once both west ports have taken
nothing for 300 cycles with input offered it requires STRINGS to have risen
by at least the store's 256 lengths and the three registers in front of
m_len. It then releases m_len and checks every code and length. Before the
mend::

   columns of 0,41,7 bytes: west ports stopped with 25 compressed lengths made behind m_len, below 256 + 3
   columns of 41,0,41,3 bytes: west ports stopped with 18 compressed lengths made behind m_len, below 256 + 3
   columns of 33,0,0,0,5 bytes: west ports stopped with 40 compressed lengths made behind m_len, below 256 + 3
   columns of 100,0,0,0,5 bytes: west ports stopped with 40 compressed lengths made behind m_len, below 256 + 3

In the length_stalls run a random shape of 0,0,49,0,0 bytes failed as well,
with 42. The table gives the lengths made before and after the mend. The
other random shapes made 290 to 388 after it, and those that were run on the
unmended RTL passed there too.

========================  ==========  ==========
Columns (bytes)           Before      After
========================  ==========  ==========
0, 41, 7                  25          283
41, 0, 41, 3              18          274
33, 0, 0, 0, 5            40          295
100, 0, 0, 0, 5           40          295
0, 0, 49, 0, 0 (random)   42          297
one string of 20          291         291
one string of 40 to 200   267         267
========================  ==========  ==========

The one-string rows come from a port bench outside the project's bench,
which held m_len for 3,000 cycles (9,000 for the long strings). No length or
code was lost after m_len rose, before or after the mend. The latency and
rate of zero-length strings do not change, since the spill needs m_len held:
the short_columns run's zero_length_latency phase measured the same 1,150
lines after the mend, none over 13 + 3 cycles.

