.. ============================================================================
.. synth-1.rst
.. Trial synthesis at full size and the choice of OFFSETS
.. ============================================================================

Run synth-1: trial synthesis
============================

The RTL of commit c4b7aa5 was synthesized at the SS corner (0.63 V, 100 C)
with RVT and LVT cells, scan-ready flip-flops and every register kept. The
counts come from ``build/fe/synth/unit_cells.txt`` of the CI run on that
commit.

Cells by unit
-------------

The table below gives the synthesized cells by unit.

====================  ======  =====  ==========
Unit                  Cells   Flops  Area (um2)
====================  ======  =====  ==========
g_lookup[0..7]        ~424    155    1,449 each
u_jump_chain          1,615   528    254.0
u_compactor           5,363   545    707.7
u_out_buffer          2,632   851    3,172.1
u_string_ctrl         7,227   1,773  1,372.3
u_window_former       1,057   450    182.5
u_reg_port            656     240    110.6
u_reg_core            1,563   296    221.4
top and synchronizers 683     4      38.4
Total                 24,172  5,927  17,651.8
====================  ======  =====  ==========

The area column includes the macros of each unit. Standard cells are
3,256 um2 of the total. RVT is 89.7% of cells, LVT 10.2% and SLVT 0%.

Decision on OFFSETS
-------------------

OFFSETS is 8, the upper bound of the allowed range. At 8 the design
synthesizes to about 24,000 cells and places at about 28,000 with taps,
repair and scan, against the specification's estimate of about 48,000.
A smaller OFFSETS would move further from the estimate and lower the
throughput, so 8 is kept and the planned size is corrected to about 28,000
cells as placed. Nothing was added to reach the estimate.

The string control unit is twice its planned 3,500 cells. It carries the
ends-only windows, the column-end check and the three-level length path,
which the review's findings added after the plan was sized.

Not checked here
----------------

The synthesis estimate of the period (met with 10 ps to spare) ignores wire
detours across the strip, which the placement runs measure.
