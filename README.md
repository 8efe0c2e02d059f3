# linosa-sce

linosa-sce is one instance of a database accelerator's static symbol-table
string encoder. It takes a column of strings on a 64-bit AXI4-Stream with
their lengths on a separate stream, replaces each greedy longest match
against a host-loaded table of up to 255 symbols (1 to 8 bytes) by a one-byte
code, escapes the bytes that match nothing, and sends the codes on a 128-bit
AXI4-Stream with each string's compressed length on a second stream. It
encodes one 8-byte window per cycle at 1.2 GHz. The block is implemented flat
in ASAP7 as a 5:1 strip with 13 SRAM macros, and delivered in five
revisions: A0; B0, which a scripted ECO on the routed A0 database brings to
the B0 stepping's hold and transition limits; B1, which adds a read-only
escape counter (ESCAPES) to B0 by a functional ECO on B0's routed database;
C0, which adds 36 spare-cell groups and metal-programmable ID bits to B1 by
an ECO on B1's routed database; and C1, a metal-only change on C0 that
serves counter reads during a core reset with 0 and no error. A speed
grade, 5600, implements the frozen RTL again at 1.4 GHz for a DDR5-5600
controller, in A0's outline and pin order at B0's limits. A derivative,
360, lays C1's netlist out again at B0's limits in a 359.64 x 89.91 um
slot, a 4:1 strip of A0's height with 20% less area, for a die that carries
sixteen instances. Revision D0, the next base-layer stepping, is C1's
function with the clock of each of the 13 macros gated by that macro's
access, laid out again from its netlist in A0's outline, pin order and macro
places at B0's limits.

![Routed layout](doc/images/layout.png)

The picture shows the routed A0 layout of run mends-4, laid out from the
RTL whose length claims spill into the overflow store: the eight lookup macros in facing pairs across the west half,
the chain and compactor logic in the middle, and the four output-buffer
macros in one row at the south-east. The picture below marks in red the
cells that B1's ECO added in the same run: the counter in the register core
between the first lookup macros, the decode in the register port at the
north-west corner, and the population count at the select stage east of
the lookup zone.

![B1 ECO cells](doc/images/b1_eco.png)

The next picture marks C0's 36 spare groups in blue and the ID and repair
cells that its ECO added in red (run mends-4). The one after it shows the
register port of C1 (x = 20 to 75 um, y = 22 to 50 um): the two spares
and the four ID tie cells that the metal-only change uses in blue, and the
nets that it routed again in magenta (run mends-4).

![C0 spare groups](doc/images/c0_eco.png)

![C1 change](doc/images/c1_eco.png)

The derivative's routed layout (run mends-4), at the scale of A0's picture
above: the lookup pairs as on A0, 21.6 um further west, the chain zone after
them, and the two output-buffer pairs stacked in one column with the length
store east of its north pair.

![Derivative 360 layout](doc/images/d360_layout.png)

D0's layout after its ECO (run mends-4), at the scale of A0's picture: A0's
macro places, with each macro's clock gate fixed within 2.5 um of the
macro's clock pin.

![D0 layout](doc/images/d0_layout.png)

## Targets and results

The table gives each target of the specification's requirements against the
measured results of the six revisions, the 5600 speed grade, which runs
core_clk at 714 ps in A0's outline and pin order at B0's limits, and the
derivative 360, which lays C1's netlist out in its own 359.64 x 89.91 um
outline at B0's limits. B1, C0, C1 and D0 are held to B0's limits. Every
level was laid out again from the RTL whose length claims spill into the
overflow store (commit b24e41c). Figures come from run mends-4, one `make
signoff THREADS=8 SIGNOFF_ARGS=--record` of all eight levels on the
development build at commit a7a9ba5, unless the row names another run; the
commits after it change only the C1 picture's window, the README and the
run records, and the release run of the Status section below gave the same
verdicts from a clean checkout. Power and IR drop are taken over the
workload run's traffic window, from the bench's traffic_start_ns to its
traffic_end_ns. Runs are described in [runs/](runs/runs.rst).

| Target (specification) | Limit | A0 | B0 | 5600 grade | B1 | C0 | C1 | 360 | D0 | Run |
|---|---|---|---|---|---|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | 833 ps; grade: 714 ps; slack >= 0 | +60.3 ps (TT +167.0, FF +217.2) | +14.5 ps (TT +154.8, FF +208.9) | +29.4 ps (TT +93.3, FF +125.8) | +23.4 ps (TT +154.2, FF +207.0) | +23.4 ps (TT +155.5, FF +208.0) | +23.4 ps (TT +155.5, FF +208.0) | +42.4 ps (TT +161.5, FF +218.0) | +14.0 ps (TT +134.1, FF +194.2) | mends-4 |
| Setup in shift mode at SS (100 MHz) | slack >= 0 | +5.20 ns | +5.19 ns | +5.21 ns | +5.19 ns | +5.19 ns | +5.19 ns | +5.23 ns | +5.21 ns | mends-4 |
| Hold at SS and FF | A0: 5 ps uncertainty; the others: 10 ps | +38.1 ps SS, +14.9 ps FF (5 ps) | +33.1 ps SS, +9.9 ps FF (10 ps) | +19.0 ps SS, +2.0 ps FF (10 ps) | +33.1 ps SS, +9.7 ps FF (10 ps) | +33.1 ps SS, +8.4 ps FF (10 ps) | +33.1 ps SS, +8.4 ps FF (10 ps) | +40.9 ps SS, +13.7 ps FF (10 ps) | +40.3 ps SS, +12.9 ps FF (10 ps) | mends-4 |
| Data-net transition at SS | A0 120 ps, the others 90 ps | 106.0 ps worst, 0 over 120 | 79.7 ps worst, 0 over 90 | 84.2 ps worst, 0 over 90 | 79.7 ps worst, 0 over 90 | 80.6 ps worst, 0 over 90 | 81.6 ps worst, 0 over 90 | 73.5 ps worst, 0 over 90 | 73.3 ps worst, 0 over 90 | mends-4 |
| Clock-net transition at SS, every input pin of a clock net | 60 ps | 55.6 ps | 55.6 ps | 57.8 ps | 55.6 ps | 55.6 ps | 55.6 ps | 58.2 ps | 57.2 ps | mends-4, own check |
| Port budgets (300 / 320 / 450 ps, 2.5 ns) | as stated | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | mends-4 |
| Port-register skew, core_clk | 5% of the period: 41.6 ps, grade 35.7 ps | 12.5 ps (own), 29.9 ps (sign-off) | 12.5 ps (own), 29.9 ps (sign-off) | 30.8 ps (own), 32.0 ps (sign-off) | 12.4 ps (own), 29.7 ps (sign-off) | 12.4 ps (own), 29.6 ps (sign-off) | 12.4 ps (own), 29.6 ps (sign-off) | 20.0 ps (own), 28.0 ps (sign-off) | 21.3 ps (own), 35.3 ps (sign-off) | mends-4 |
| Static IR drop per rail, at the sustained rate (traffic window) | 3% (locked), 2% block share (goal); grade with macro power scaled by 1.4/1.2 | 1.54% | 1.54% | 1.79% | 1.54% | 1.54% | 1.54% | 1.72% | 1.27% | mends-4 |
| ECO size, instances added, resized, moved or removed | 5% of the start: A0's 46,430 for B0, B0's 46,651 for B1, B1's 47,158 for C0 without spares; C1: none | n/a | 944, 2.03% (frozen check) | n/a | 538, 1.15% (frozen check) | 41 and the 498 spares, 0.09% without the spares (frozen check) | 0 added, removed, resized and moved; 8 nets rerouted | n/a (laid out from the netlist) | 13 added, 23 resized and 1 moved, 0.07% (its ECO on its own routed layout) | mends-4 |
| Spare groups (C0, C1, 360, D0) | every standard cell within 40 um of a spare | n/a | n/a | n/a | n/a | 36 groups, 498 cells, 30 flip-flops, 6 groups without one; 33.8 um worst | 2 spares used, 496 free | 36 groups, 498 cells, 30 flip-flops, all free; 29.2 um worst | 36 groups, 498 cells, 30 flip-flops, all free; 33.2 um worst | mends-4, own check |
| Hold buffers | 8% of standard-cell area | 1.26% | 1.30% | 0.81% | 1.31% | 1.31% | 1.31% | 1.22% | 1.23% | mends-4, own check |
| SLVT share | 35% of cells | 0% | 0% | 13.37% | 0% | 0% | 0% | 0% | 0% | mends-4, own check |
| Frozen parts against A0 (B1: against B0; C0: against B1; C1: against C0) | B0: outline, pins, pin order, ports, clock tree, logic; grade: outline, pins, pin order, ports; B1: outline, pins, pin order, ports, clock tree but new sinks; C0: as B1, and placement; C1: outline, pins, pin order, ports, clock tree, base layers; 360 and D0: pin order, ports | n/a | 0 changes | 0 changes | 0 changes but the new clock-tree sinks | 0 changes but 30 new clock-tree sinks (the spare flip-flops) | 0 changes, base layers included | 0 changes (pin order and ports against A0) | 0 changes (pin order and ports against A0) | mends-4 |
| Equivalence to A0's netlist or the RTL | proved | to RTL | B0 to A0: EQUIVALENT | to RTL | to the patched synthesis and RTL: EQUIVALENT | to the patched synthesis and RTL: EQUIVALENT | to the patched synthesis and RTL: EQUIVALENT | to C1's patched synthesis and RTL: EQUIVALENT | to D0's patched synthesis and RTL: EQUIVALENT | mends-4 |
| Latency, input beat to output-buffer write, without back-pressure | 13 cycles | 13 cycles at worst for strings of every length, zero-length ones included (12 with every closing length taken first) | same | same (in cycles) | same | same | same | same | same | port-defects, latency-trace, mends-4 bench |
| Throughput | one 8-byte window per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | mends-4 |
| Outline | die area at most 40,420 um2, aspect 4.99 to 5.01; 360: 32,336 um2, 3.99 to 4.01 | 449.55 x 89.91 um, 40,419 um2, 5.00 | same (frozen) | same (frozen) | same (frozen) | same (frozen) | same (frozen) | 359.64 x 89.91 um, 32,335 um2, 4.00 | A0's, by query | mends-4 |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | same | same | same | same | same | same | same | mends-4 |
| Size | locked ceiling 96,000 cells | 26,856 synthesized, 37,903 placed | 26,856 synthesized, 38,124 placed | 26,766 synthesized, 44,067 placed | 26,923 synthesized, 38,631 placed | 27,556 synthesized, 39,170 placed | 27,543 synthesized, 39,170 placed | 27,543 synthesized, 43,550 placed | 27,890 synthesized, 44,885 placed | mends-4 |
| Power at the sustained rate (the workload run's traffic window) | not limited | 95.7 mW, of it 76.8 mW in the macro models | 95.7 mW, of it 76.8 mW in the macro models | 112.9 mW, of it 89.6 mW in the macro models | 95.9 mW, of it 76.8 mW in the macro models | 95.9 mW, of it 76.8 mW in the macro models | 95.9 mW, of it 76.8 mW in the macro models | 96.5 mW, of it 76.7 mW in the macro models | 90.7 mW, of it 70.0 mW in the macro models | mends-4 |
| Power at idle (D0's idle phase, tables loaded, no traffic) | not limited; D0: no macro clocked | n/a | n/a | n/a | n/a | n/a | n/a | n/a | every macro's internal power 0 (own check) | mends-4 |
| Macro clock gates (D0) | each within 10 um of its macro's clock pin; enables met at SS | n/a | n/a | n/a | n/a | n/a | n/a | n/a | 2.5 um farthest (own check); setup met at SS | mends-4 |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | mends-4 |
| Bench, coverage, mutants | 100% lines and branches; mutants 85% all, 70% control | 100%, 100%; 93% all, 95% control | 100%, 100%; 93% all, 95% control | 100%, 100%; 93% all, 95% control | 100%, 100%; 93% all, 95% control | 100%, 100%; 93% all, 95% control | 100%, 100%; 93% all, 95% control | 100%, 100%; 93% all, 95% control | 100%, 100%; 93% all, 95% control | mends-4 |

Run mends-4 signed the levels off three at a time: four make jobs build
the layouts and run the proofs, own checks and hand-off views, and at most
three sign-off runs go at once, four jobs each. The stages that route keep
eight threads whatever the job count, and the other stages give the same
layouts at any count. CI (`.ci/run`, empty HOME, clean clone) passed on
commit 95a708a (29 steps in 19.7 minutes, beside the release run); the
commits after it change only the README and the run records.

## Status

Release 1.7 is commit 0e9999d, the last release. It is signed off by run
release-14, one `make signoff THREADS=8 SIGNOFF_ARGS=--release` on a clean
checkout of that commit, with `SIGNOFF PASS` on all eight levels and every
own check passed (runs/mends-4.rst, section 3). Release 1.6 was commit
861bea9, release 1.5 commit 6092df9, release 1.4 commit 3c48d23, release
1.3 commit 3d9f8e2, release 1.2 commit 58770e1, release 1.1 commit
8ddb436, and release 1.0 commit 7f88b1f.

Release 1.7 holds the RTL that counts zero-length strings (commit d4c482c)
and lets the length claims that then hold s_len spill the staging queue
into the overflow store (commit b24e41c), and every level laid out again
from it (run mends-4). B0 was proved equivalent to A0, and B1, C0, C1, the
derivative and D0 each to its patched synthesis and patched RTL, with
scan_en at 0.

The RTL was mended at commits edeb244, 139fe51, 453c68d, d4c482c and
b24e41c for five defects seen at the ports (run port-defects), and every
revision, the grade and the derivative carry the mends. A0, B0 and the
grade are built from `rtl/`. B1's, C0's, C1's and D0's RTL, reference model
and bench are `rtl/`, `model/` and `tb/` with the patches of `eco/b1/`, then
`eco/c0/`, `eco/c1/` and `eco/d0/`, applied in `build/b1/`, `build/c0/`,
`build/c1/` and `build/d0/`, and the derivative takes C1's. The patch sets
touch none of the mended lines; B1's and D0's moved with them, offsets
only. Every level was laid out again from the mended
netlists: A0 by the full flow, B0, B1, C0 and C1 by their scripted ECOs on
the new routed databases in turn, and the grade, the derivative and D0 by
their own runs. A0's outline stays at 449.55 x 89.91 um (die area 40,419
um2), now held by a committed file, which D0 keeps; the derivative's is
359.64 x 89.91 um (32,335 um2). Every script and patch of the earlier
releases' ECOs is still used by the new layouts.

Closed:

- Length error after a column that ends on a full beat: the mismatch is
  now raised without waiting for a beat of the next column; LEN_ERROR and
  both west readies low within 8 core_clk cycles of the column end without
  back-pressure (3 or 4 seen in the bench's seven cases), as the interface
  specification, section 2.7, states.
- Long strings under an m_len stall: a full long store now also moves
  lengths into the overflow store, so 267 lengths of strings of 32 bytes or
  more are held before the west ports stop, against 11 (291 for shorter
  strings, as before).
- A column handed over before ENABLE is cleared keeps the table of that
  time: each beat carries whether it starts a column while the core sees
  ENABLE at 1, such a column opens whatever ENABLE does later, and IDLE
  stays 0 until its windows are written. The interface specification,
  sections 3.2 and 4.1, and the integration notes, section Table load, say
  which columns keep the old table.
- Latency of short strings: the window former takes a beat only once string
  control has scanned its window, so beats wait at the port and not in the
  block. The worst write latency is 13 cycles, for a column's last window
  whose last length comes with or after its beat and whose last byte
  spills, and 12 cycles when every closing length comes first (encoder
  specification, section 4.2); before the mend short strings reached 14 and
  15. The bench now measures every line of its short-string phases and
  holds the port at 13 + 3 cycles.
- The interface and encoder specifications were corrected where they were
  false of the design (the counters against m_len, the overflow store's
  hold, the side table's column count) and now give the acknowledge edges of
  both kinds of register access, IDLE after a CTRL write, the edge from
  which each counter counts, TABLE_DATA after a read cut by a core reset,
  the consumer's and host's part after a core reset, scan_in in functional
  operation and window issue with both east streams held.
- Layout flow on the mended netlists (run mends-1): A0 keeps its released
  outline from a file, and takes the port clock plan and routed repair of
  the later levels; every input port gets a kept buffer at its pin; the
  clock repair steps clock gate copies up a drive; the grade and the
  derivative build their clock leaves to 40 ps; the scan enable's tree is
  repaired on routed wires in the route stage and after the ECOs' last
  route; D0's ECO holds data nets 20% under the limit; B1's and C0's ECOs
  find scan enable taps through inverter pairs, and C0 places its spare
  sites within reach of a clock leaf and then moves them again to the middle
  of the cells that they serve, which brings the farthest cell from 40.74 to
  33.8 um from a spare (run mends-2); C1's metal-only change finds the
  needs-core decode by its logic cone, since synthesis renamed the gate
  that it took by name.
- The bench's short_columns run checks, in its short-behind-long phase,
  that no beat is taken before the closing length of the window before
  while a short length waits behind a long string.
- Release 1.6 signed off at the release bars on a clean checkout (run
  release-13).
- Layout flow on the netlist with zero-length run counts (run mends-3): the
  clock-net repair splits, once per driver, a wire of more than 30 um from a
  gate to a leaf buffer or from any driver to a macro pin with a repeater
  half-way (the jump chain's E6 gate had read 73.8 ps and a derivative
  macro pin 64.8 ps); A0 holds the tree's top three levels 6 ps lower; B0's
  repair holds data nets 15% under the limit; D0 builds its leaves to 40 ps
  and its port skew repair feeds at most two taps from one tree net.
- Zero-length strings keep the 13-cycle latency limit: string control
  counts a zero-length string other than a column's last instead of giving
  it a place in a window, the next string end carries the count through a
  32-place count store to the head of the staging queue, which sends the
  zero lengths ahead of that end's own, and s_len_ready is held low while
  such strings wait whenever the lengths taken would not fit the staging
  queue and the long store. The bench's short_columns run measures every
  line of a phase of zero-length runs (zero_length_latency): before the mend
  47 of 1,150 lines were over 13 + 3 cycles (worst 293), after it none
  (worst 15 to the m_code transfer). A random search at the ports found 13
  cycles at worst after the mend, against 50 before (runs/port-defects.rst,
  section 4). The interface specification, sections 2.4 to 2.6, and the
  encoder specification, sections 4.2, 7.2 and 7.3, state the design.
- Zero-length strings under an m_len stall: while zero-length strings
  wait, the length claims that hold s_len_ready low now also let the oldest
  lengths spill from the staging queue into the overflow store, so window
  issue stops only once the store is full. The bench's length_stalls run
  has a phase for it (zero_length_stalls, alone zero_length_stall). Before
  the mend the west ports stopped after 25, 18, 40 and 40 compressed
  lengths on columns of 0,41,7; 41,0,41,3; 33,0,0,0,5 and 100,0,0,0,5 bytes;
  after it 283, 274, 295 and 295, against at least 259. The interface
  specification, section 2.6, gives 259 or more in its table, and the
  encoder specification, section 7.3, the spill.
- Port-register skew of the layouts: the registers that drive s_str_tready
  and s_len_ready had no port tap and sat on ordinary leaves 42 to 51 ps
  ahead of the mean of the port registers. Every core_clk output port's
  registers now get taps, and the own clock check reads 12.4 to 30.8 ps
  on every level, sign-off 28.0 to 35.3 ps (limits 41.6 ps, grade 35.7 ps).
- Layout flow on the claim-spill netlist (run mends-4): a second setup
  repair on global routes when the route after the hold repair leaves slack
  below the floor (A0: -86.1 ps, then +15.9 ps); a gate's clock repeater at
  35% of the way rather than half-way (A0's worst clock pin 61.0 to 55.6
  ps); on the grade, a split of a tree buffer at its largest size that
  stays over the aim (70.6 ps), no port tap moved more than 12 ps past its
  aim, and a buffer in front of a tap that no tree net within reach serves
  (port skew 46.3 to 32.0 ps at sign-off); C1's change moves every load of
  its decode, of which synthesis now gives two; the ECO share bases are
  A0's 46,430, B0's 46,651 and B1's 47,158 instances.
- Release 1.7 signed off at the release bars on a clean checkout (run
  release-14).

Open:

- The grade's hold keeps 2.0 ps at FF (setup 29.4 ps at SS); the
  derivative's clock pins keep 1.8 ps (58.2 of 60 ps by the own check).
- Utilization in the frozen outline: the zero-length run counts take A0's
  netlist to 49.3% against the 48% from which the outline was fixed at the
  RTL freeze. The floorplan check allows two points above its target.
- The bound of 8 core_clk cycles from a column in error to LEN_ERROR is the
  bench's, seen to hold in seven cases; it is not proved for every pattern
  of lengths and beats.
- In run mends-4's draw on A0, mutants 28 and 104 survive besides 9 (93%
  of all mutants and 95% of control ones caught). Mutant 28, the scanned
  windows' ends limit at 17 instead of 16, is the earlier draws' 31, and
  mutant 104, a held length's term of the long-lengths flag forced, has the
  form of their 103. The earlier draws' mutant 31 took beats at the same edges as the design in every
  traffic mix tried, and no documented rule at the ports was found that
  tells it apart. Their mutant 103 forced the long-lengths term of the
  third held length. The bench's short_columns run now checks, in its
  short-behind-long phase, that no beat is taken before the closing length
  of the window before while a short length waits behind a long string
  (the encoder specification, section 4.2); that phase catches the same
  mutation in the first held length (12 of 446 beats early) but not in the
  third, where the two long lengths ahead of it keep every early beat
  within the documented allowance. Line-by-line latency sweeps of the
  third-slot form found no line over the port limit. Neither is proved
  equivalent. The earlier draws' mutant 11, an always-open clock gate,
  changes no port output in normal operation (run bench-1.3), but its
  effect at the first edge of a core reset is argued and simulated, not
  proved. Mutant 9, the carry into
  bits 31:24 of BYTES_OUT, needs 2^24 code bytes, which do not fit the
  bench's time.
- On C1, the derivative and D0 the first counter read served after a core
  reset returns 0, as a read that the port answers by itself does, and only
  the acknowledge's timing tells them apart; the bench does not check the
  five-edge bound that the interface specification now gives.
- C1's power in D0's idle window is not measured: C1's bench has no idle
  phase, and D0's bench checks D0's ID. D0's layout with its gates held open
  stands in for it. The lookup tables' registered enable is set by reset, so
  they are clocked through a reset.
- Six spare groups (30 to 35) have no flip-flop, on C0, C1, the derivative
  and D0.
- The flow and sign-off can read a detoured net's transition apart, so the
  routed repairs hold data nets 10% (D0's ECO 20%) under the limit. An
  earlier grade attempt's net read 38.5 ps in the flow and 96 ps at
  sign-off; that gap, in the delay calculation, was not explained.
- ESCAPES's lag behind the window is stated and proved equal to the patched
  RTL, but the bench does not measure it at the ports.
- The block's IR-drop share of 2% stands as a goal, since the sign-off
  command refuses a second `ir_drop_pct` limit.
- Paths through the SRAM macros rest on their typical-only timing view with
  a 10% derate, so their slack is an estimate; so do the macros' power
  figures.
- The planned size of about 48,000 cells is not reached (37,903 placed on
  A0, 44,067 on the grade, 43,550 on the derivative and 44,885 on D0, by
  sign-off's count, run mends-4), and nothing was added to reach it.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest. All tool-specific files are in [tools/](tools/).

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model tests, bench, coverage and mutants, B1's, C0's and C1's benches on their patched copies, the white-box bench, synthesis through placement, equivalence, early sign-off and the floorplan check, the grade's synthesis, placement, early sign-off and floorplan check, B1's, C0's and C1's early sign-off on their synthesized netlists, the derivative's placement, early sign-off, floorplan check and IR source check, the spare tie probe, D0's bench, synthesis, placement, early sign-off, floorplan check and macro gate check, and the macro gate probe |
| `make synth place cts route finish` | Builds the A0 layout stage by stage into `build/pnr/` |
| `make eco` | Runs the B0 ECO on the routed A0 database into `build/eco/` |
| `make b1_sources b1_synth b1` | Applies B1's patches in `build/b1/`, synthesizes the patched RTL, and runs B1's ECO on the routed B0 database into `build/b1/eco/` |
| `make b1_signoff` | Proves B1 equal to the patched RTL, signs B1 off and runs the own checks on its layout |
| `make c0_sources c0_synth c0` | Applies B1's and C0's patches in `build/c0/`, synthesizes C0's RTL, and runs C0's spare-cell ECO on the routed B1 database into `build/c0/eco/` |
| `make c1_sources c1_synth c1_patch_compare c1` | Applies C1's patches on C0's in `build/c1/`, synthesizes C1's RTL, sizes the change against C0's netlist, and runs C1's metal-only ECO on the routed C0 database into `build/c1/eco/` |
| `make c0_signoff`, `make c1_signoff` | As `b1_signoff`, for C0 and C1 |
| `make g5600_TARGET` | Runs TARGET (`synth`, `place`, `layout`, `early`, `own_checks`, ...) in the 5600 grade's build, `build/g5600/`, with the settings of `flow/grades.mk` |
| `make d360_TARGET` | Runs TARGET (`floorplan`, `place`, `layout`, `early`, `check_floorplan`, `derivative_signoff`, `own_checks`, ...) in the derivative's build, `build/d360/`, with the settings of `flow/d360.mk`, after A0's floorplan and C1's synthesis |
| `make d0_TARGET` | Runs TARGET (`place`, `layout`, `eco`, `early`, `check_floorplan`, `own_checks`, ...) in D0's build, `build/d0/`, with the settings of `flow/d0.mk`, after A0's floorplan and D0's synthesis; `make d0_sources d0_synth d0_bench` apply D0's patches on C1's in `build/d0/`, synthesize them and run D0's bench |
| `make d0_signoff` | Proves D0 equal to its patched synthesis and RTL, signs it off, runs the own checks and the idle power run with its check |
| `make d0_idle_power`, `make d0_idle_power_probe` | The idle power run of D0's layout and the check that no macro draws internal power there; the probe runs it on a copy whose macro gates are held open, and passes only if the check fails there |
| `make macro_gates_probe` | Passes only if the macro gate check fails on A0's floorplan |
| `make macro_clocks` | Reports each macro's clock arrival, lead and gate enable slack at SS (CHECK_DEF, CHECK_SPEF, CHECK_SDC) |
| `make spare_ties_probe` | Places the derivative without the spares' dont_touch in `build/d360-nodt/`, and passes only if the spare tie check fails there |
| `make power_sources_360_check` | Generates the derivative's IR sources again from its floorplan and compares them with `signoff/linosa_sce_360.power.toml` |
| `make handoff` | Writes the hand-off views of the six revisions, the grade and the derivative into `build/handoff/a0/`, `b0/`, `b1/`, `c0/`, `c1/`, `d0/`, `5600/` and `360/` |
| `make signoff` | Builds the six revisions, the grade and the derivative side by side (`SIGNOFF_JOBS`, four; three sign-off runs at a time), signs all eight levels off, proves B0 equal to A0 and B1, C0, C1, the derivative and D0 equal to their patched synthesis and RTL, runs the project's own checks and D0's idle power check on each layout, writes the hand-off views and checks the pin order files |
| `make own_checks` | Scan flush, four-state reset check, white-box bench, clock slew and port skew, SLVT and hold-buffer share, latency, latency trace; on C0 also the spare distance and chain lengths, on C1 the chain comparison with C0, on the derivative the floorplan and scan check with its own targets, the spare distance, the spare ties and the pin places against A0, on D0 the floorplan and scan check, the spare distance, the spare ties, the pin places and the macro gate distance |

`build/` should be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, reset-release counts and the outcome of every request that meets another.
- [doc/design_review.rst](doc/design_review.rst): the review table and the test or run that covers each finding.
- [doc/integration.rst](doc/integration.rst): the six revisions, the 5600 grade, C0's spare groups, C1's change for software, the derivative 360's slot, pins, IR sources and spare list, what D0 changes for power and what stays, the hand-off views and the pin order file.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something.
