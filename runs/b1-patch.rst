.. ============================================================================
.. b1-patch.rst
.. Size of the B1 patch before the build
.. ============================================================================

Run b1-patch: the B1 patch sized on B0's netlist
================================================

Revision B1 is an all-layer ECO on B0's routed database, so its size is read
before the build from the netlists. ``make b1_patch_compare`` (rules in
``tools/b1_compare.mk``, job in ``tools/equiv_b1_compare.yaml``, output in
``build/b1/compare/``) compares B0's routed netlist ``build/eco/final.v``
with the synthesis of the patched RTL ``build/b1/synth/linosa_sce.v``, made
by A0's script, settings and cells. It lists every register and every clock
gate enable whose next-state function or enable changed, and every new
register. ``scripts/netlist_cones.py`` then counts their fan-in cones. The
run was ``make b1_patch_compare -o build/eco/final.v`` with 4 threads,
where ``-o`` kept make from rebuilding the B0 layout that was read.

The inputs were the B0 netlist with sha256 ``9bdf7478b8e6385a`` (35,495
instances, 6,457 of them scan flip-flops) and the patched synthesis with
sha256 ``8af315393a337ccd`` (25,614 cells, 6,525 of them flip-flops). A first run
against A0's synthesized netlist found the same 40 changed points and the
same 64 new registers.

1. Method
---------

B0 is compared in functional mode. scan_en is held at 0 and scan_out is
taken off both designs, as the equivalence of A0 with its RTL does. The
comparison pairs registers by name and checks every register's data input
and every clock gate's enable input as a point of its own, from the first
cycle. B0's cloned clock gates are taken as copies of their originals. The
crossing between the two clocks is not judged.

A register without a partner stops a comparison of this kind, so the 64
registers that are new in B1 leave the patched netlist before it is
compared, and each of their outputs becomes an input of both designs. Two
runs follow.

* The sweep lists every point that differs. It must leave no point
  undecided.
* The proof opens the listed points in both designs, each data or enable
  pin fed from an input of its own, and must prove every other point equal.

Any other outcome fails the target, and both runs were seen to fail it.
With a wall budget of 0.2 s the sweep gave no answer, and with 2 s the
proof gave none.

The counter reads the flat netlists, and takes pin directions, clock pins,
flip-flops, clock gates and macros from the kit's Liberty files. A cone is
the set of logic cells from a register's data pin or a clock gate's enable
pin back to registers, clock gates, macros and ports. Clock, scan enable and
scan input pins are left out. A B0 cell counts as used only by a cone when
every path forward from it ends at that one register or enable. A scan input
or a clock pin counts as another use, so that a regraft never cuts a scan
chain. Union figures count a cell shared by several cones once. The
counter stops on a register name that a netlist lacks, as it did once on a
list with one made-up name.

2. Changed registers and enables
--------------------------------

The sweep listed 40 points, and the proof found every other point of B0
equal to the patched synthesis (14,905 points of the patched design, 214 of
them outputs and 1,455 macro pins).

======================================  ======  =====================================
Register or enable                      Points  Change
======================================  ======  =====================================
``u_reg_core.core_rdata[31:0]``         32      the ESCAPES count in the count select
``u_reg_port.state[1:0]``               2       core-request decode
``u_reg_port.core_req``                 1       core-request decode
``u_reg_port.reg_ack``                  1       core-request decode
``u_reg_port.reset_error``              1       core-request decode
``u_reg_port.reg_rdata[0]``             1       ID bit and core-request decode
``u_reg_port.u_gate_request`` enable    1       core-request decode (``raise``)
``u_reg_port.u_gate_rdata`` enable      1       ``finish_local`` and ``finish_core``
======================================  ======  =====================================

Both clock gates named in the design review (row E3) are on the list. The
checker lists a gate's enable as a point of its own, so no other method was
needed to find them. Bits 31 to 1 of reg_rdata, the staging-row gates, the
index gate and the core's request and data gates are unchanged. A read of
0x0040 changes only the port's state machine and the two gates, and its
data arrives through core_rdata as a counter read does.

The 64 new registers are ``u_reg_core.g_count[4].segment[31:0]``,
``u_reg_core.g_count[4].successor[23:0]``,
``u_reg_core.g_count[4].g_segment[2:1].g_carry.full``,
``u_reg_core.escape_step[3:0]``, ``u_reg_core.counter[2]`` and
``u_reg_port.core_counter[2]``. No register of B0 is missing from the
patched synthesis.

3. Cone counts
--------------

The table gives, for each changed point, the logic cells of its cone in the
patched synthesis, the cells of its cone in B0, and the B0 cells that only
this cone uses, which a regraft of it alone would remove.

==============================  ========  =======  ============
Register or enable              New cone  B0 cone  B0 only this
==============================  ========  =======  ============
core_rdata[0]                   27        34       8
core_rdata[1]                   27        36       9
core_rdata[2]                   27        35       7
core_rdata[3]                   27        36       7
core_rdata[4]                   27        42       9
core_rdata[5]                   27        31       6
core_rdata[6]                   27        35       5
core_rdata[7]                   27        32       5
core_rdata[8]                   27        34       4
core_rdata[9]                   27        31       4
core_rdata[10]                  27        32       4
core_rdata[11]                  27        31       4
core_rdata[12]                  26        31       4
core_rdata[13]                  27        38       5
core_rdata[14]                  27        34       4
core_rdata[15]                  27        35       5
core_rdata[16]                  27        35       5
core_rdata[17]                  27        36       5
core_rdata[18]                  27        41       6
core_rdata[19]                  27        39       5
core_rdata[20]                  27        34       7
core_rdata[21]                  27        40       5
core_rdata[22]                  27        36       5
core_rdata[23]                  27        37       5
core_rdata[24]                  27        44       6
core_rdata[25]                  27        44       5
core_rdata[26]                  27        44       6
core_rdata[27]                  27        43       6
core_rdata[28]                  27        43       7
core_rdata[29]                  27        41       5
core_rdata[30]                  27        43       7
core_rdata[31]                  27        43       5
u_reg_port.state[0]             47        107      5
u_reg_port.state[1]             48        119      5
u_reg_port.core_req             47        108      1
u_reg_port.reg_ack              51        114      1
u_reg_port.reset_error          49        116      2
u_reg_port.reg_rdata[0]         67        167      10
u_reg_port.u_gate_request       40        100      0
u_reg_port.u_gate_rdata         49        107      0
==============================  ========  =======  ============

B0's cones are larger than the synthesis's because they hold the layout's
repair buffers. Most of B0's cells in these cones serve other registers
too: the port's cones share the address decode and the state decode, and
the core_rdata cones share the counter select.

The next table gives the new registers' cones in the patched synthesis, by
group.

==========================================  =========  ========================
New registers                               Registers  Cone cells
==========================================  =========  ========================
g_count[4].segment[31:0]                    32         6 to 22 each
g_count[4].successor[23:0]                  24         19 to 28 each
g_count[4].g_segment[2:1].g_carry.full      2          27 and 28
escape_step[3:0]                            4          26 to 31 each
u_reg_core.counter[2]                       1          1
u_reg_port.core_counter[2]                  1          9
All 64, union                               64         218 in all
==========================================  =========  ========================

The 9 cells of core_counter[2] are the compare for 0x0040 with its reset
term. The escape_step cones hold the population count of the escape vector
and its window qualifier. Of the 218 union cells, 31 also serve unchanged
registers in the patched synthesis (reset inverters and address decode
terms). A graft adds copies of them.

4. Full regraft
---------------

A full regraft removes every B0 cell that only the changed cones use and
adds the patched synthesis's cones of every changed point and new register,
and the new registers themselves. The counter's summary lines::

   # changed cones, new netlist union   242
   # changed cones, old cells removable 240
   # new registers                      64
   # new registers' cones, union        218
   # new cones with cells shared        452
   # full regraft, removed and added    756

The table gives the cost by group. The groups overlap by a few cells, so
their sum is not the total.

===============================  =======  =====  =====
Group                            Removed  Added  Total
===============================  =======  =====  =====
core_rdata[31:0]                 206      153    359
Port points (8)                  33       89     122
New registers and their cones    0        282    282
Full regraft                     240      516    756
===============================  =======  =====  =====

756 instances are 1.7% of B0's 44,009, against the limit of 5% (about
2,200). The design review (row E2) expected about 1,230 cells for whole
cones, with reg_rdata[31:0] among the changed registers. Bits 31 to 1 of
reg_rdata are unchanged.

5. Trial of the hand patches
----------------------------

A copy of B0's netlist, with the new registers as inputs as in section 1,
was patched by hand in the manner of the plan below, and compared with the
patched synthesis by the same job. The patch held a compare for 0x0040 from
the addr_seen flip-flops, three gates on addr_seen[6:4] feeding every
former load of those flip-flops except the scan inputs, the ID term ORed
into reg_rdata[0]'s data input, and a select per bit in front of
core_rdata[31:0]. With the select on counter[2] wherever core_rdata's input
takes the count (neither capture nor state CORE_CAPTURE), the proof passed,
so all 40 changed points are mended without regrafting a cone. With the
select on counter[2] in state CORE_DECODE alone, all 32 core_rdata points
still differed. In CORE_IDLE without a request, CORE_READ, CORE_WAIT and
CORE_DONE, the patched RTL's data input also carries ESCAPES when counter[2]
is set, and the comparison checks a data input whatever its clock gate's
enable. The trial was a throwaway edit for this record, not kept in the
repository. Its
92 cells, with compares built from the flip-flops alone, are not the plan's
figures.

6. Plan
-------

The plan below was written before the ECO stage was built. New registers
are grafted with their cones, and the changed points are patched by hand so
that B0's gates stay. All numbers were estimates made before the build.

==============================  ===========  =====  =======  =======
Part                            Method       Added  Removed  Resized
==============================  ===========  =====  =======  =======
New registers and their cones   graft        282    0        0
Core-request decode             hand patch   4      0        0
Count select of core_rdata      hand patch   68     0        0
ID bit (reg_rdata[0])           hand patch   2      0        0
Repair at the B0 limits         repair       16     0        15
Total                                        372    0        15
==============================  ===========  =====  =======  =======

New registers. ``u_reg_core.g_count[4].*``, ``u_reg_core.escape_step[*]``,
``u_reg_core.counter[2]`` and ``u_reg_port.core_counter[2]`` are grafted
from the patched synthesis with their fan-in cones: 64 flip-flops and 218
cells, added only, nothing removed.

Core-request decode. The flip-flops ``u_reg_port.addr_seen[6:4]`` feed the
port's decode through three new gates, which present a read of 0x0040 as a
read of 0x0030 (COLUMNS), from one compare for a read of 0x0040. The
flip-flops keep their scan inputs' connections. This mends state, core_req,
reg_ack, reset_error, reg_rdata and both clock gate enables
(``u_gate_request`` and ``u_gate_rdata``) without regrafting their cones.

Count select. One 2:1 select per bit in front of
``u_reg_core.core_rdata[31:0]``, between the old data input and the ESCAPES
count, selected by ``u_reg_core.counter[2]``. The cell library has no 2:1
mux, and the count flip-flops give their complement, so each bit takes two
cells.

ID bit. A hand patch, an OR into reg_rdata[0]'s data input. A regraft of the
one register's cone would remove 10 cells and add 67.

Repair. The population count feeds escape_step across the strip, from the
prefix-jump chain at about x = 288 um to the register core at 76 to 137 um,
at about four repeaters per bit. About 15 B0 drivers are expected to be
sized. No B0 cell is planned to move.

7. Result against the plan
--------------------------

The ECO stage (``flow/b1_eco.tcl``, run b1-eco) built the patch as planned,
with these differences in the hand patch.

* The decode's compare is built from the 16 address flip-flops and the
  write flag alone (five AND4 and NAND4 gates, a NOR2 and an OR2 for both
  polarities, and three gates on addr_seen[6:4]), 10 cells. The grafted
  cone of core_counter[2] keeps its own compare on the flip-flops' own nets.
* The ID term is formed from the same compare, the port's state and the
  request and reset flip-flops, in four cells.
* The count select is qualified by state CORE_DECODE (001) as well as
  counter[2]. core_rdata loads the count only there, because its clock gate
  opens only on capture, on CORE_DECODE with a counter request and on
  CORE_CAPTURE. Sign-off's equiv and rtl checks, which prove clock gates as
  enables, pass with it. The comparison of section 5, which checks a data
  input whatever its gate's enable, does not, as it found. The select is
  one NOR2 and four pairs of AND3 and NAND3, one pair for each byte, so
  that no select drives the whole word, and each bit takes an inverter and
  an OAI22: 73 cells.

The stage's size report and the plan are compared below.

===========================  =======  ======  ====================================================
Figure                       Plan     Built   Note
===========================  =======  ======  ====================================================
Grafted registers and cones  282      282     as planned
Hand patch                   74       87      decode 10, ID 4, select 73
Repair cells added           16       174     select, count and scan-enable buffers, hold buffers
Added                        372      543
Resized                      15       10
Moved                        0        17      B0 cells on the new nets
Removed                      0        0
Touched                      387      570     1.30% of B0's 44,009
===========================  =======  ======  ====================================================

The repair added ten times the planned cells: the select and count nets
were estimated as single loads, and the scan enable's new loads were left
out of the plan. The moved cells are B0 cells on the new nets, which the
first repair round frees.

8. Not checked
--------------

* The list rests on the sweep's decision for each of the 40 points. A point
  listed in error would only raise the count. The proof covers every other
  point.
* The new registers' cones are counted from the patched synthesis and are
  compared with nothing until B1's routed netlist is proved equal to it.
* Scan (scan_en held at 0), glitches on clocks and resets, and the crossing
  between the clocks are not judged by this comparison.
* Timing, placement and routing of the patch, and so the repair figures,
  are estimates. The population count's place is the placer's choice.
* The ID bit's count assumes that B0 holds an ID read term that the patch
  can take. Reusing B0's own equivalents of the 31 shared cells of the new
  cones would lower the graft by up to 31.
