.. ============================================================================
.. interface.rst
.. Ports, streams and registers of linosa-sce
.. ============================================================================

.. |drain_delay| replace:: 3 cycles

======================================
linosa-sce interface specification
======================================

.. sectnum::
   :depth: 2

Ports
=====

The block has signal pins on its west and east edges only. Every input port
goes straight into a flop and every output port comes straight from a flop,
with two exceptions. m_code_tready and m_len_ready hold or advance their
output registers directly, as AXI4-Stream requires. The handshake outputs
s_str_tready, s_len_ready, m_code_tvalid, m_len_valid and reg_ack pass one AND
gate with the raw reset of their domain, so they drop as soon as that reset is
asserted.

Clocks and resets
-----------------

The clock and reset pins are on the west edge and are listed below.

==========  ===  =====  ====================================================
Port        Dir  Width  Description
==========  ===  =====  ====================================================
core_clk    in   1      encoder clock, 833 ps
cfg_clk     in   1      register port clock, 5 ns, asynchronous to core_clk
core_rst_n  in   1      core_clk domain reset, active low, asynchronous
                        assertion
cfg_rst_n   in   1      cfg_clk domain reset, active low, asynchronous
                        assertion
==========  ===  =====  ====================================================

West edge
---------

The west edge carries the string bytes, the string lengths and the register
port. The streams are on core_clk and the register port is on cfg_clk.

============  ===  =====  ===================================================
Port          Dir  Width  Description
============  ===  =====  ===================================================
s_str_tdata   in   64     string bytes, byte k on bits [8k+7:8k]
s_str_tkeep   in   8      valid bytes of the beat
s_str_tlast   in   1      last beat of the column
s_str_tvalid  in   1      beat offered
s_str_tready  out  1      beat taken when tvalid is also high
s_len_data    in   32     string length [30:0], last length of the column [31]
s_len_valid   in   1      length offered
s_len_ready   out  1      length taken when valid is also high
reg_req       in   1      register request
reg_we        in   1      1 for a write, 0 for a read
reg_addr      in   16     byte address
reg_wdata     in   32     write data
reg_ack       out  1      register acknowledge
reg_rdata     out  32     read data, valid while reg_ack is high
============  ===  =====  ===================================================

East edge
---------

The east edge carries the codes and the compressed lengths, both on core_clk.

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
m_code_tdata   out  128    code bytes, byte k on bits [8k+7:8k]
m_code_tkeep   out  16     valid bytes of the beat
m_code_tlast   out  1      last beat of the column
m_code_tvalid  out  1      beat offered
m_code_tready  in   1      beat taken when tvalid is also high
m_len_data     out  32     compressed length [30:0], last of the column [31]
m_len_valid    out  1      length offered
m_len_ready    in   1      length taken when valid is also high
=============  ===  =====  ==================================================

Scan
----

The scan ports are listed below. scan_en must be 0 in functional operation,
and scan_in is ignored while scan_en is 0.

==========  ===  =====  ====  ===============================================
Port        Dir  Width  Edge  Description
==========  ===  =====  ====  ===============================================
scan_en     in   1      west  shift enable, also the test enable of every
                              clock gate
scan_in     in   8      west  chain inputs, chain 7 on cfg_clk
scan_out    out  8      east  chain outputs, tied low in the RTL and driven
                              by the chains in the layout
==========  ===  =====  ====  ===============================================

Streams
=======

Handshake
---------

All four streams follow the AXI4-Stream valid and ready rules. A transfer
takes place at a core_clk edge where valid and ready are both high. A sender
does not wait for ready before it raises valid, and once valid is high it
holds valid and every data bit stable until the transfer. The block follows
these rules on m_code and m_len, except that m_code_tvalid and m_len_valid
drop at once when core_rst_n is asserted. The block may raise or lower its
ready outputs in any cycle.

Byte order and tkeep
--------------------

Byte k of a beat is on bits [8k+7:8k], and an earlier byte of the string is on
a lower lane. A column's strings follow each other with no gap, and a beat
may hold the end of one string and the start of the next.

Every s_str beat but the column's last has s_str_tkeep at 8'hFF. The last
beat has its valid bytes in the low lanes, and its tkeep is a contiguous low
mask from 8'h01 to 8'hFF. tkeep is 0 only on the single beat of a column whose
strings are all empty. Any other tkeep is a host error with no defined result.

Every m_code beat but the column's last carries 16 bytes, with m_code_tkeep at
16'hFFFF. The last beat carries 1 to 16 bytes in the low lanes, with a
contiguous low mask. A column that emits no code byte gives one beat with
tkeep 0 and tlast 1. The next column starts on a new beat. The bytes follow
the encoding rule of the encoder specification, section 2.1.

Lengths and columns
-------------------

The fields of the two length streams are given below.

==============  =======  ====================================================
Port            Bits     Field
==============  =======  ====================================================
s_len_data      [30:0]   string length in bytes, 0 allowed
s_len_data      [31]     1 on the column's last length
m_len_data      [30:0]   compressed length in bytes
m_len_data      [31]     1 on the column's last compressed length
==============  =======  ====================================================

Each string has one length on s_len, in string order, and one compressed
length on m_len, in the same order. A column has at least one string. It
ends when both its tlast beat and its last-marked length have been taken, and
its last compressed length leaves with bit 31 set. A zero-length string has a
compressed length of 0, and a column of empty strings gives one m_len word
of 0 for each string. A string is at most 2^30 - 1 bytes long, so that its
compressed length fits in 31 bits.

Order and independence
----------------------

Within each stream the order is kept. Between streams the block gives no
order.

The two west streams are independent. Either may run ahead of the other, by
whole columns if the host wishes, and the block holds the one that is ahead
with its ready low when its buffer is full. s_str_tready is also low while
string control has not scanned the windows of the beats already taken
(section 2.5). A window is encoded only when the length of every string that
ends in it, and its closing length, have been taken, so the host must offer
each west stream without waiting for the other to be taken.

The two east streams are independent, and each makes progress without the
other. A string's compressed length may leave before or after its codes. The
consumer must take each east stream without waiting on the other, because the
block can stop one stream until the other is taken.

Throughput and latency
----------------------

With ENABLE set and neither east stream held, the block takes one s_str beat
per cycle while the strings are 8 bytes or longer, with no bubble at a string
boundary. Shorter strings, zero-length ones included, pass at one string per
cycle, which is the rate of both length streams. While string control has not
yet scanned the windows of the beats already taken, as happens with strings
shorter than 8 bytes, s_str_tready is held low, so that beats wait at the
port. The lengths of zero-length strings leave on m_len just ahead of the
next string's length. While they wait, s_len_ready is held low whenever the
lengths taken and not yet passed on would exceed what the block can hold
without stopping window issue, so that a length waits at the port rather
than in the block.

Latency is counted from the core_clk edge that accepts the later of beat n and
beat n+1, which supplies the seven lookahead bytes of window n, to the edge at
which the output buffer writes the last byte of window n. A column's last beat
has no lookahead beat, and its latency counts from its own acceptance. When
the closing length of window n is taken after those beats, latency counts
from that length instead. The closing length is the length of the first
string that ends at or beyond the last byte of window n, or the column's last
length when the column ends first. Without back-pressure the latency is 13
cycles or less, for strings of every length, zero-length ones included. The
figures below give the limit, the worst case when every closing length is
taken before the later beat, and the further delay to the m_code port.

==================================================  =========================
Figure                                              Cycles
==================================================  =========================
Write latency, limit                                13
Write latency with closing lengths taken first      12
Drain delay, from the write to the m_code transfer  |drain_delay|
==================================================  =========================

The drain delay holds with m_code_tready high and the buffer empty. The
line's beat is registered onto m_code at the second edge after the write and
is taken at the third.

Back-pressure
-------------

With m_code_tready low, m_code holds its beat. Encoding goes on, and m_len
keeps flowing, until the fill pair of the output buffer holds 250 of its
256 lines (about 4 KB). The lines already handed to the drain pair are not
counted, so the usable depth is one pair. Window issue then stops, and the west ports drop ready once their buffers are
full.

With m_len_ready low, m_len holds its word. Encoding goes on, and m_code keeps
flowing, until the 256-entry overflow store is full and the staging queue
has no room for the string ends of the next window. The staging queue holds
32 lengths, of which at most 8 may belong to strings of 32 bytes or more.
Window issue then stops in the same way. While zero-length strings wait to
leave, the lengths that string control has taken and not yet passed out of the
staging queue count against its 32 places and the 8 long ones. Once they hold
s_len, the oldest lengths move into the overflow store, so that window issue
again stops only when the store is full. The table below gives the compressed
lengths made (the rise of STRINGS) from an empty block before window issue
stops. Three of them wait in the m_len output and skid registers and the head
register of the staging queue. With zero-length strings the figure depends on
how many queue places the held lengths leave unused, and it is never below the
store's 256 lengths and those three.

========================================  ===================
Columns                                   Compressed lengths
========================================  ===================
One string shorter than 32 bytes          291
One string of 32 bytes or more            267
Any, with zero-length strings waiting     259 or more
========================================  ===================

After a stall that has put lengths into the overflow store, window issue
stays stopped, and s_str takes no beat, until the store is empty again, while
m_len passes one length per cycle. With both east streams held, window issue stops at whichever of
these limits, or the side table's column limit, is reached first.

No byte or length is lost or reordered under any pattern of back-pressure.

Length errors
-------------

When a column ends and its lengths do not add up to its bytes, the block sets
STATUS.LEN_ERROR and holds s_str_tready and s_len_ready low until a core
reset. Without back-pressure both readies are low at most 8 core_clk cycles
after the later of the column's tlast beat and its last-marked length is
taken, whether or not anything follows, and STATUS reads the bit up to three
cfg_clk cycles later (section 3.2). The check is made as the column's
windows are issued, so back-pressure on the east streams delays it, and a
column that waits while ENABLE is 0 (section 4.1) is checked once it
opens. Columns that ended before it are delivered in full on both east
streams. What the column in error and anything taken after it give on the
east streams is not specified. Only a core reset clears LEN_ERROR and
restarts the block.

Registers
=========

Handshake
---------

The register port is a four-phase handshake on cfg_clk, in the steps below.

#. The host drives reg_we, reg_addr and reg_wdata and raises reg_req. It holds
   them stable until reg_ack rises.
#. The block does the access and raises reg_ack. For a read, reg_rdata is
   valid while reg_ack is high. For a write it has no meaning.
#. The host drops reg_req.
#. The block drops reg_ack. The host starts the next request only after
   reg_ack is low.

An access to a cfg_clk register, read or write, is acknowledged at the
cfg_clk edge after the one that first samples reg_req. An access that needs
the core is acknowledged at most five cfg_clk edges after the edge that first
samples reg_req, whatever the traffic. reg_ack is low while cfg_rst_n is
asserted. reg_req is read as a level, so a request still high when cfg_rst_n
is released starts a new access.

Register map
------------

reg_addr is a byte address, and the registers are 32 bits wide on 4-byte
boundaries. Any other address reads 0 and ignores writes, and its access is
acknowledged like any other. Bits not listed read 0 and ignore writes.
ESCAPES exists on revision B1 only, and on the other revisions 0x0040 is an
unmapped address. ID reads a value for each revision (section 5.1).

=======  ============  ======  ===========  =========  ==========================
Address  Name          Access  Reset        Reset by   Content
=======  ============  ======  ===========  =========  ==========================
0x0000   ID            RO      by revision  none       block identifier
0x0004   CTRL          RW      0            cfg        [0] ENABLE
0x0008   STATUS        mixed   0            see below  state and error bits
0x0010   TABLE_INDEX   RW      0            cfg        [7:0] ROW, [10:8] REPLICA
0x0014   TABLE_CMD     WO      none         none       table command, reads 0
0x0020   TABLE_DATA0   RW      0            cfg        staging row bits [31:0]
0x0024   TABLE_DATA1   RW      0            cfg        staging row bits [63:32]
0x0028   TABLE_DATA2   RW      0            cfg        staging row bits [95:64]
0x002C   TABLE_DATA3   RW      0            cfg        staging row bits [127:96]
0x0030   COLUMNS       RO      0            core       columns ended
0x0034   STRINGS       RO      0            core       compressed lengths made
0x0038   BYTES_IN      RO      0            core       string bytes taken on s_str
0x003C   BYTES_OUT     RO      0            core       code bytes written
0x0040   ESCAPES       RO      0            core       escape codes written (B1)
=======  ============  ======  ===========  =========  ==========================

The bits of STATUS are given below. The core's levels (IDLE, LEN_ERROR and
CORE_IN_RESET) reach STATUS through synchronizers, lag the core by up to
three cfg_clk cycles, and may read 0 for up to three cfg_clk cycles after
cfg_rst_n is released. A read of STATUS never needs the core.

===  =============  ======  =========================================================
Bit  Name           Access  Meaning
===  =============  ======  =========================================================
0    IDLE           RO      the encoder is idle (0 while the core is in reset)
1    LEN_ERROR      RO      a column's lengths did not add up, cleared only by a core
                            reset
2    ACCESS_ERROR   W1C     a table access was refused because the encoder was not
                            idle, cleared by writing 1 or by cfg_rst_n
3    RESET_ERROR    W1C     an access that needed the core met a core reset, cleared
                            by writing 1 or by cfg_rst_n
4    CORE_IN_RESET  RO      the core is in reset
===  =============  ======  =========================================================

The encoder is idle when the core sees ENABLE at 0, no column is open or
granted (section 4.1), and no window is between the window stage and its
write. While ENABLE is 1 the encoder is never idle. Every STATUS read that
starts after a CTRL write has been acknowledged shows IDLE for the new
ENABLE. A write of 1 to an error bit in the same cycle as a new
error of that kind leaves the bit set.

The counters are 32 bits wide and wrap. They are read through the crossing,
and each read returns one count taken in one core_clk cycle. COLUMNS counts a
column when its last window is issued, STRINGS counts each compressed length
as it enters the length path (a zero-length string's, other than a column's
last, when string control counts the string), BYTES_IN counts the valid bytes of each beat
taken on s_str, BYTES_OUT counts the code, escape and literal bytes written
into the output buffer, and ESCAPES counts the escape codes among them
(section 5.2). BYTES_IN includes a beat from the second core_clk edge after
the one that takes it, COLUMNS a column from the edge after the one that
issues its last window, and STRINGS a compressed length from the edge after
the one at which it enters the length path. During traffic they run ahead of
m_len. While m_len is held, COLUMNS and STRINGS can trail m_code by one
column, whose codes leave before its last window is issued. Once IDLE reads 1
and both east streams have drained, they equal the totals seen at the ports.

Table access
------------

TABLE_CMD starts an access to the table rows, as listed below. Its write is
acknowledged only when the core has done the access or refused it.

=====  ======================================================================
Value  Access
=====  ======================================================================
1      write TABLE_DATA0 to TABLE_DATA3 into row ROW of all eight replicas
2      read row ROW of replica REPLICA into TABLE_DATA0 to TABLE_DATA3
other  none, the write is acknowledged and ignored
=====  ======================================================================

Replica i is the copy that the lookup unit of window offset i reads (the
encoder specification, section 5.3). A row write goes to all eight replicas and
ignores REPLICA. A row read returns row ROW of the one replica that REPLICA
names, as TABLE_INDEX stands when TABLE_CMD is written, and never a copy from
another replica. Every row written through this port is the same in all eight
replicas.

The row's bit fields are given in the encoder specification, section 5.2. The core
does the access only while the encoder is idle. Otherwise it refuses it,
changes neither the table nor the staging registers, and sets ACCESS_ERROR.
While the core is in reset, the access ends with RESET_ERROR and changes
nothing.

Requests that meet
==================

Common resources
----------------

The table below gives the outcome wherever two requests can meet on one
register, row or port.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Table access while a column is open or a window is in flight
     - Refused with ACCESS_ERROR. The table and the encoded output are
       unchanged.
   * - Table access while ENABLE is 1, with or without traffic
     - Refused with ACCESS_ERROR.
   * - Table access just after CTRL.ENABLE was set to 1
     - Either order is possible. The access is done before the next column's
       first window, or it is refused. It never changes a column in progress.
   * - CTRL.ENABLE cleared in mid-column
     - Takes effect at the column end. The column is encoded in full once the
       host has sent the rest of its beats and lengths. No new column starts.
   * - CTRL.ENABLE cleared while a column whose first beat was taken with
       ENABLE at 1 waits to open
     - The column is granted and is encoded with the table of the time its
       first beat was taken. IDLE stays 0 until its windows have been
       written. A column whose first beat is taken at a core_clk edge before
       the cfg_clk edge that acknowledges the write of 0 to CTRL is granted.
   * - Beats and lengths of a column whose first beat is taken while the core
       sees ENABLE at 0
     - They open no column and do not count against idle. The west ports
       drop ready once their buffers are full. A first beat taken four
       core_clk cycles or more after the cfg_clk edge that acknowledges the
       write of 0 to CTRL is taken with ENABLE at 0. The column opens, and its
       lengths are checked, once ENABLE is 1 again.
   * - Counter read while the counter changes
     - The read returns the count of one cycle, before or after the change.
   * - Write of 1 to ACCESS_ERROR or RESET_ERROR as a new error of that kind
       occurs
     - The bit stays set.
   * - Register writes while a TABLE_CMD access is in flight
     - Cannot occur, because the host has one request open at a time.
   * - s_str beats and s_len lengths arriving in any relative order
     - Free. The block pairs them by position in the column.
   * - m_code and m_len taken in any relative order
     - Free. Each stream keeps its own order.

Resets
------

The outcome of each reset at the ports is given below. The minimum reset
length is 40 ns for each reset, with both clocks running (the encoder
specification, section 8.4). The table contents survive both resets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - core_rst_n asserted in mid-transfer
     - s_str_tready, s_len_ready, m_code_tvalid and m_len_valid drop at once.
       Every beat, length, window, code and compressed length held in the
       block is dropped, and a column cut on m_code gets no tlast. The
       counters and LEN_ERROR clear. A pending register access that needs the
       core ends with reg_rdata 0 and RESET_ERROR, and a row write that ends
       this way may or may not have been written, in all eight replicas
       alike. A row read that ends with RESET_ERROR leaves TABLE_DATA0 to
       TABLE_DATA3 as they were. CTRL and the other cfg_clk registers keep
       their values.
   * - core_rst_n released
     - The first beat taken afterwards starts a new column. The host sends
       each column that the consumer has not received whole on both east
       streams again from its first beat and first length.
       An access that needs the core and starts while CORE_IN_RESET still
       reads 1 ends with RESET_ERROR. CORE_IN_RESET falls as section 4.3
       gives.
   * - cfg_rst_n asserted in mid-transfer
     - reg_ack drops at once and the host's request is abandoned. ENABLE
       returns to 0, and the core finishes any open column and starts no new
       one. A core access in flight may or may not have taken effect, and the
       core side of the crossing returns to idle. The streams run on.
   * - cfg_rst_n released
     - The first request is served normally.
   * - Both resets together
     - Every register and queue returns to its reset state. Only the table
       and the buffer contents survive.

Reset release
-------------

Each reset is released through its own two-flop synchronizer, so every port
takes its first transfer a fixed number of clock edges after the release. The
counts hold for a release 0.2 ns after a core_clk rising edge and 0.2 to
1.1 ns after a cfg_clk rising edge, clear of setup and hold at both. Edges are
counted from the release, and each count names the edge after which the
signal has its new value. A transfer on s_str or s_len then takes place at
the next edge. reg_ack is counted for a request that is high at the release
and held. The counts are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Released
     - Signal
     - core_clk edges
     - cfg_clk edges
   * - core_rst_n alone
     - s_str_tready and s_len_ready rise
     - 3
     - n/a
   * - core_rst_n alone
     - STATUS.CORE_IN_RESET falls, and an access that needs the core is served
     - 2, to the synchronized reset
     - 2
   * - core_rst_n alone
     - reg_ack for a cfg_clk register
     - not affected
     - not affected
   * - cfg_rst_n alone
     - reg_ack rises
     - n/a
     - 4
   * - cfg_rst_n alone
     - s_str_tready, s_len_ready and STATUS.CORE_IN_RESET
     - not affected
     - not affected
   * - Both together
     - s_str_tready and s_len_ready rise
     - 3
     - n/a
   * - Both together
     - reg_ack rises
     - n/a
     - 4
   * - Both together
     - STATUS.CORE_IN_RESET falls
     - 2, to the synchronized reset
     - 2

The register port samples reg_req at each cfg_clk edge. After a core reset
alone, a STATUS read whose reg_req is first sampled high at cfg_clk edge 2 or
later returns CORE_IN_RESET at 0, and one first sampled at edge 1 returns it
at 1. The same edge decides whether an access that needs the core is served
or ends with RESET_ERROR. Both counts in that row run from the release. The
cfg_clk count is 2 because the second core_clk edge after the release comes
at least a setup time before the next cfg_clk rising edge, and it is 3 when
the release lies later in the cfg_clk cycle. After both resets together the
port first samples reg_req at edge 3, so its first read already returns
CORE_IN_RESET at 0, and a first access that needs the core is served.

Revision B1
===========

Revision B1 adds one read-only counter, ESCAPES, from which host software can
judge how well a column's table fits its data without reading the output
back. Every other register, every port, the latency, the throughput, the
resets and their minimum length are as on B0.

Identification
--------------

Software tells B1 from the older revisions by ID, because 0x0040 reads 0 on
those and ESCAPES can read 0 too. The value of ID on each revision is given
below.

==========  ==========
Revision    ID
==========  ==========
A0          0x5CE00100
B0          0x5CE00100
5600 grade  0x5CE00100
B1          0x5CE00101
==========  ==========

Escape count
------------

ESCAPES at 0x0040 is read-only and 32 bits wide, and it wraps. The core reset
clears it together with COLUMNS to BYTES_OUT, and writes to it are ignored.
It counts one for each escape code written into the output buffer, in exactly
the windows that BYTES_OUT counts. An escape adds two bytes to BYTES_OUT (the
code 0xFF and its literal) and a symbol code adds one, so for every window,
and for the totals modulo 2^32, BYTES_OUT = symbol codes + 2 x ESCAPES.

ESCAPES takes in each window at the same core_clk edge as BYTES_OUT. The
select stage registers window n at E8 (the encoder specification,
section 4.1). Its escape count and its byte count are registered once at E9
in the register core, and both counters include window n from E10 on. That is one cycle before the window's line is written at E11,
and two cycles before a spilled byte is written at E12. The two counters
therefore cover the same windows in every core_clk cycle, and the identity
above holds between two reads made while the encoder is idle.

Once IDLE reads 1 and both east streams have drained, ESCAPES equals the
number of escapes in the code bytes transferred on m_code since the core
reset, modulo 2^32. The bytes of each column are parsed from its first byte
as codes and escapes. A byte other than 0xFF is one symbol code, and 0xFF with
the literal byte after it is one escape, so a literal 0xFF appears as FF FF
and counts once.

ESCAPES is kept in byte segments like the other counters, and its value is
exact in every cycle. The first carry into its bits [31:24] needs 2^24
escapes, which take at least 2^21 windows of eight escapes (about 1.75 ms at
1.2 GHz). The first carry into bits [31:24] of BYTES_OUT likewise needs 2^24
code bytes, at least 2^20 windows of 16 bytes.

A read of ESCAPES needs the core and is acknowledged after the round trip
through the crossing, like the other counter reads. During a core reset, and
while CORE_IN_RESET still reads 1 after the release, it ends with reg_rdata 0
and RESET_ERROR (sections 4.2 and 4.3). A read of ESCAPES right after a table
row write is a counter read like any other and leaves the table unchanged. A
write to 0x0040 never needs the core. It is acknowledged within a few cfg_clk
cycles and changes nothing, during a core reset too.

Differences from B0
-------------------

The accesses that software sees differently on B1 and B0 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Access
     - B0
     - B1
   * - Read of ID
     - 0x5CE00100
     - 0x5CE00101
   * - Read of 0x0040
     - 0 without error, acknowledged within a few cfg_clk cycles
     - ESCAPES, acknowledged after the round trip through the crossing
   * - Read of 0x0040 during a core reset
     - 0 without error
     - reg_rdata 0 and RESET_ERROR, like the other counters

Note that every other address one bit away from 0x0040 stays unmapped on B1,
apart from ID, which is 0x0040 with bit 6 cleared. These are 0x0041, 0x0042,
0x0044, 0x0048, 0x0050, 0x0060, 0x00C0 and so on up to 0x8040. They read 0
and ignore writes on every revision.

Revision C0
===========

Revision C0 is B1 with spare cells for later metal-only changes (the encoder
specification, section 16). Its function is B1's at every port and address,
and nothing that software sees differs from B1. ESCAPES and every other
register are as on B1, and where sections 3 and 5 name B1 alone, C0 and C1
are included.

Identification
--------------

ID reads 0x5CE00101 on C0, the value of B1. Bits [7:0] of ID are taken from
tie cells that a metal-only change can swap, so a later revision can change
them without new base-layer masks. Bits [31:8] are fixed at 0x5CE001.

Revision C1
===========

Revision C1 is the first metal-only change on C0. A counter read that starts
while the core is in reset returns 0, the counters' reset value, without
RESET_ERROR. Every other access, every port, the latency, the throughput, the
resets and their minimum length are as on C0.

Identification
--------------

ID reads 0x5CE00102 on C1. The value of ID on each revision from B1 on is
given below.

==============  ==========
Revision        ID
==============  ==========
B1              0x5CE00101
C0              0x5CE00101
C1              0x5CE00102
Derivative 360  0x5CE00102
D0              0x5CE00103
==============  ==========

Counter reads during a core reset
---------------------------------

The counter reads are the reads of COLUMNS, STRINGS, BYTES_IN, BYTES_OUT and
ESCAPES (0x0030 to 0x0040). The register port decides whether such a read
needs the core when it starts the access. It samples its synchronized core
reset level, the level that STATUS.CORE_IN_RESET reads, at the cfg_clk edge
after the one that first samples reg_req high. A counter read therefore has
one of the two outcomes below, and a STATUS read whose reg_req is first
sampled at the same edge tells which.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Level sampled at the start
     - Outcome of the counter read
   * - CORE_IN_RESET at 1
     - reg_rdata 0 without RESET_ERROR. The read does not go to the core and
       is acknowledged like a read of a cfg_clk register, one cfg_clk edge
       after the start.
   * - CORE_IN_RESET at 0
     - The read goes to the core. It returns the count if the core's answer
       reaches the port before a core reset does. Otherwise it ends with
       reg_rdata 0 and RESET_ERROR as on B1 and C0 (section 4.2).

The port's level follows core_rst_n through a two-flop synchronizer. Edges
are counted from the assertion of core_rst_n, and each count names the edge
after which the level has its new value. The level rises at cfg_clk edge 2,
and at edge 3 when the assertion lies within a setup time before edge 1. So
when reg_req is first sampled at edge 2 or later, the read returns 0 without
RESET_ERROR. When it is first sampled at edge 1, the read is in the window
between the two outcomes. The core is already in reset, but the port has not
yet seen it, so it sends the read to the core, and the read ends with
reg_rdata 0 and RESET_ERROR. A read sent to the core before the assertion and
not yet answered ends the same way. Both kinds end at edge 3, the edge at which
a read first sampled at edge 2 is acknowledged with 0. For an assertion within
a setup time before edge 1, each of these edge counts is one higher.

A read that follows a core access closely waits at the port until the core
has dropped its previous acknowledge. Such a read is decided at the edge at
which that wait ends, by the level sampled then.

After core_rst_n is released, the level falls as section 4.3 gives. A counter
read first sampled at cfg_clk edge 1 after the release returns 0 without
RESET_ERROR, and one first sampled at edge 2 or later goes to the core and
returns the count. No counter read that starts after the assertion reaches the
port ends with RESET_ERROR. A TABLE_CMD write of 1 or 2 still needs the core
in every state, and during a core reset it still ends with RESET_ERROR (section
3.3). A write to a counter address never needs the core, as before.

Differences from B1 and C0
--------------------------

The accesses that software sees differently on C1 and on B1 and C0 are listed
below. On C1 a register dump that runs during a core reset reads 0 at every
counter and reports no port fault, and 0x0040 again reads 0 without error in
that state, as it did on B0, where it was unmapped.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Access
     - B1 and C0
     - C1
   * - Read of ID
     - 0x5CE00101
     - 0x5CE00102
   * - Counter read (0x0030 to 0x0040) that starts while CORE_IN_RESET reads
       1, during a core reset or at cfg_clk edge 1 after its release
     - reg_rdata 0 and RESET_ERROR
     - reg_rdata 0 without RESET_ERROR
   * - Counter read already sent to the core when a core reset comes
     - reg_rdata 0 and RESET_ERROR
     - reg_rdata 0 and RESET_ERROR

Derivative 360
==============

The derivative 360 is C1 laid out again in a smaller slot of the die, as the
sign-off level ``linosa_sce_360`` (the encoder specification, section 18).
Its ports, registers, ID (0x5CE00102) and behaviour are C1's, and nothing
visible at the ports or registers differs from C1. Every port keeps its
name, direction, width, edge and budget. The register map and the outcome of
every access and every request that meets another are as sections 3, 4 and 7
give for C1, counter reads during a core reset included. The latency, the
throughput, the resets and their minimum length are C1's.

Only the outline (359.64 x 89.91 um instead of 449.55 x 89.91 um) and the x
of the east pins differ, and neither is seen at a port or a register. The
integration notes give both. ID reads the same on C1 and on the derivative,
because software sees no difference between them.

Revision D0
===========

Revision D0 is C1's function with the clock of each SRAM macro gated by that
macro's access, laid out again in A0's outline as the sign-off level
``linosa_sce_d0`` (the encoder specification, section 19). ID reads
0x5CE00103, through the metal-programmable low byte (section 6.1). Nothing
else visible at the ports or registers differs from C1.

Every port keeps its name, direction, width, edge and budget, and the timing
of every port is C1's. The register map, the stream behaviour and the
outcome of every access and every request that meets another are as
sections 2, 3, 4 and 7 give for C1. The resets, their minimum length and
their behaviour are C1's, counter reads during a core reset included
(section 7.2). The latency and the throughput are C1's.

The macros' clocks are gated inside the block, each by its own gate beside
its macro. The gates are open whenever scan_en is 1, as every other clock
gate is. Neither the gating nor the gates are seen at a port or a register.

ID is therefore the one register that tells D0 from C1 and the derivative
360, which both read 0x5CE00102. The value of ID on each revision is given
in section 7.1.
