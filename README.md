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

The picture shows the routed A0 layout of run release-5, which release-6
to release-12 rebuilt to the same DEF: the eight lookup macros
in facing pairs across the west half, the chain and compactor logic in the
middle, and the four output-buffer macros in one row at the south-east.
The picture below marks in red the cells that B1's ECO added (run b1-eco):
the counter in the register core between the west macros, the population
count at the select stage near x = 280 um, and the decode in the register
port at the north-west corner.

![B1 ECO cells](doc/images/b1_eco.png)

The next picture marks C0's 36 spare groups in blue and the ID and repair
cells that its ECO added in red (run c0-eco). The one after it shows the
register port of C1 (x = 45 to 100 um, y = 62 to 90 um): the two spares
and the four ID tie cells that the metal-only change uses in blue, and the
eight nets that it routed again in magenta (run c1-eco).

![C0 spare groups](doc/images/c0_eco.png)

![C1 change](doc/images/c1_eco.png)

The derivative's routed layout (run d360-1), at the scale of A0's picture
above: the lookup pairs as on A0, 21.6 um further west, the chain zone after
them, and the two output-buffer pairs stacked in one column with the length
store east of its north pair.

![Derivative 360 layout](doc/images/d360_layout.png)

D0's layout after its ECO (run d0-7), at the scale of A0's picture: A0's
macro places, with each macro's clock gate fixed within 2.5 um of the
macro's clock pin.

![D0 layout](doc/images/d0_layout.png)

## Targets and results

The table gives each target of the specification's requirements against the
measured results of the six revisions, the 5600 speed grade, which runs
core_clk at 714 ps in A0's outline and pin order at B0's limits, and the
derivative 360, which lays C1's netlist out in its own 359.64 x 89.91 um
outline at B0's limits. B1, C0, C1 and D0 are held to B0's limits. Figures
come from run release-12, a clean checkout of commit 6092df9 built and signed
off by one `make signoff`, unless the row names another run. The seven
released layouts of release-12 are byte for byte those of release 1.4, and
their figures did not move but for power and IR drop, which sign-off now
takes at the sustained rate: over the workload run's traffic window, from
the bench's traffic_start_ns to its traffic_end_ns (5,982.6 ns of the
40,112.7 ns run; 5,128.0 ns on the grade), where release 1.4 took them over
the whole run (run sustained-power). D0's layout of release-12 is byte for
byte that of run d0-7. Runs are described in [runs/](runs/runs.rst).

| Target (specification) | Limit | A0 | B0 | 5600 grade | B1 | C0 | C1 | 360 | D0 | Run |
|---|---|---|---|---|---|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | 833 ps; grade: 714 ps; slack >= 0 | +45.0 ps (TT +176.3, FF +221.9) | +45.0 ps (TT +175.3, FF +221.5) | +13.8 ps (TT +80.6, FF +114.3) | +33.5 ps (TT +175.0, FF +221.3) | +33.5 ps (TT +176.3, FF +221.4) | +33.5 ps (TT +176.3, FF +221.4) | +40.1 ps (TT +161.1, FF +202.2) | +52.7 ps (TT +155.6, FF +207.7) | release-12 |
| Setup in shift mode at SS (100 MHz) | slack >= 0 | +5.27 ns | +5.27 ns | +5.25 ns | +5.27 ns | +5.27 ns | +5.27 ns | +5.24 ns | +5.12 ns | release-12 |
| Hold at SS and FF | A0: 5 ps uncertainty; the others: 10 ps | +30.3 ps SS, +7.9 ps FF (5 ps) | +26.6 ps SS, +6.3 ps FF (10 ps) | +43.9 ps SS, +12.8 ps FF (10 ps) | +26.7 ps SS, +6.6 ps FF (10 ps) | +26.7 ps SS, +6.6 ps FF (10 ps) | +26.7 ps SS, +6.6 ps FF (10 ps) | +37.4 ps SS, +12.1 ps FF (10 ps) | +33.5 ps SS, +10.5 ps FF (10 ps) | release-12 |
| Data-net transition at SS | A0 120 ps, the others 90 ps | 117.2 ps worst, 0 over 120 | 82.5 ps worst, 0 over 90 | 81.5 ps worst, 0 over 90 | 81.0 ps worst, 0 over 90 | 81.0 ps worst, 0 over 90 | 81.0 ps worst, 0 over 90 | 80.1 ps worst, 0 over 90 | 83.1 ps worst, 0 over 90 | release-12 |
| Clock-net transition at SS, every input pin of a clock net | 60 ps | 57.9 ps | 58.0 ps | 57.5 ps | 58.0 ps | 58.0 ps | 58.0 ps | 56.4 ps | 59.9 ps | release-12, own check |
| Port budgets (300 / 320 / 450 ps, 2.5 ns) | as stated | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | release-12 |
| Port-register skew, core_clk | 5% of the period: 41.6 ps, grade 35.7 ps | 40.2 ps (own check), 32.1 ps (sign-off) | 39.9 ps (own), 31.9 ps (sign-off) | 23.0 ps (own), 27.8 ps (sign-off) | 39.6 ps (own), 31.9 ps (sign-off) | 39.6 ps (own), 32.0 ps (sign-off) | 39.6 ps (own), 32.0 ps (sign-off) | 33.3 ps (own), 29.6 ps (sign-off) | 33.0 ps (own), 33.2 ps (sign-off) | release-12 |
| Static IR drop per rail, at the sustained rate (traffic window) | 3% (locked), 2% block share (goal); grade with macro power scaled by 1.4/1.2 | 1.71% | 1.71% | 1.79% | 1.71% | 1.71% | 1.71% | 1.71% | 1.76% | release-12 |
| ECO size, instances added, resized, moved or removed | 5% of the start: A0's 43,872 for B0, B0's 44,009 for B1, B1's 44,552 for C0 without spares; C1: none | n/a | 352, 0.80% (frozen check) | n/a | 570, 1.30% (frozen check) | 59 and the 498 spares, 0.13% without the spares (frozen check) | 0 added, removed, resized and moved; 8 nets rerouted (frozen check) | n/a (laid out from the netlist) | 1 added and 1 resized, 0.00% (its ECO on its own routed layout) | release-12 |
| Spare groups (C0, C1, 360) | every standard cell within 40 um of a spare | n/a | n/a | n/a | n/a | 36 groups, 498 cells, 30 flip-flops, 6 groups without one; 33.5 um worst | 2 spares used, 496 free | 36 groups, 498 cells, 30 flip-flops, all free; 28.9 um worst | 36 groups, 498 cells, 30 flip-flops, all free; 33.4 um worst | release-12, own check |
| Hold buffers | 8% of standard-cell area | 0.57% (398) | 0.63% (443) | 1.17% (845) | 0.65% (463) | 0.69% | 0.69% | 1.43% (1,058) | 1.27% | release-12, own check |
| SLVT share | 35% of cells | 0% | 0% | 10.29% (4,210 of 40,921) | 0% | 0% | 0% | 0% | 0% | release-12, own check |
| Frozen parts against A0 (B1: against B0; C0: against B1; C1: against C0) | B0: outline, pins, pin order, ports, clock tree, logic; grade: outline, pins, pin order, ports; B1: outline, pins, pin order, ports, clock tree but new sinks; C0: as B1, and placement; C1: outline, pins, pin order, ports, clock tree, base layers; 360 and D0: pin order, ports | n/a | 0 changes | 0 changes | 0 changes but 64 new clock-tree sinks | 0 changes but 30 new clock-tree sinks (the spare flip-flops) | 0 changes, base layers included | 0 changes (pin order and ports against A0) | 0 changes (pin order and ports against A0) | release-12 |
| Equivalence to A0's netlist or the RTL | proved | to RTL | B0 to A0: EQUIVALENT | to RTL | to the patched synthesis and RTL: EQUIVALENT | to the patched synthesis and RTL: EQUIVALENT | to the patched synthesis and RTL: EQUIVALENT | to C1's patched synthesis and RTL: EQUIVALENT | to D0's patched synthesis and RTL: EQUIVALENT | release-12 |
| Latency, input beat to output-buffer write | 13 cycles | 12 cycles, 1 in reserve | same | same (in cycles) | same | same | same | same | same | release-12 bench, latency-trace |
| Throughput | one 8-byte window per cycle | 0.9997 windows per cycle | same | 0.9997 windows per cycle at 714 ps | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | release-12 bench |
| Outline | die area at most 40,420 um2, aspect 4.99 to 5.01; 360: 32,336 um2, 3.99 to 4.01 | 449.55 x 89.91 um, 40,419 um2, 5.00 | same (frozen) | same (frozen) | same (frozen) | same (frozen) | same (frozen) | 359.64 x 89.91 um, 32,335 um2, 4.00 | A0's, by query | release-12 |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | same | same | same | same | same | same | same | release-12 |
| Size | locked ceiling 96,000 cells; planned size corrected to about 35,000 placed | 25,371 synthesized, 35,345 placed | 35,482 placed | 25,581 synthesized, 40,921 placed | 25,601 synthesized (patched RTL), 36,025 placed | 25,793 synthesized and 36,084 placed, without the 498 spares | 25,795 synthesized and 36,084 placed, without the 498 spares | 25,795 synthesized (C1's netlist) and 41,035 placed, without the 498 spares | 25,841 synthesized (patched RTL) and 41,509 placed, without the 498 spares | release-12 |
| Power at the sustained rate (the workload run's traffic window) | not limited | 95.4 mW, of it 76.9 mW in the macro models | 95.4 mW | 111.4 mW, of it 89.5 mW in the macro models | 95.6 mW | 95.6 mW | 95.6 mW | 95.7 mW, of it 76.7 mW in the macro models | 89.5 mW, of it 69.9 mW in the macro models | release-12 |
| Power at idle (D0's idle phase, tables loaded, no traffic) | not limited; D0: no macro clocked | n/a | n/a | n/a | n/a | n/a | n/a | n/a | 37.5 mW, every macro's internal power 0 (own check); 79.7 mW with the macro gates held open, as C1's macros are clocked | release-12, d0-7 |
| Macro clock gates (D0) | each within 10 um of its macro's clock pin; enables met at SS | n/a | n/a | n/a | n/a | n/a | n/a | n/a | 2.5 um farthest (own check); enables +117.5 ps worst | release-12, d0-7 |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | release-12 |
| Bench, coverage, mutants | 100% lines and branches; mutants 85% all, 70% control | 100%, 100%; 93% all, 100% control | same | same | 100%, 100%; 93% all, 100% control (patched bench) | 100%, 100%; 93% all, 100% control (patched bench) | 100%, 100%; 93% all, 100% control (patched bench) | 100%, 100%; 93% all, 100% control (C1's patched bench) | 100%, 100%; 93% all, 100% control (D0's patched bench) | release-12 |

Release-12 took 1 h 55 min for all eight levels on this 15-core, 48 GB
machine, with a largest process of 10.6 GB and at most 23.3 GB of memory
in use by a sample each minute. `make signoff` runs the levels side by side:
four make jobs build the layouts and run the proofs, own checks and hand-off
views, and at most two sign-off runs go at once, four jobs each, since a
sign-off run takes up to about 11 GB in its own process and 2.4 GB for each
timing job beside it; four levels signing off at once with eight jobs each
ran the machine out of memory. The stages that route keep the eight threads
of the released layouts whatever the job count, and the other stages give
the same layouts at any count. CI (`.ci/run`, empty HOME, clean clone)
passed 29 steps in 16.0 minutes on commit 6092df9, beside release-12.

## Status

Release 1.5 is commit 6092df9. Run release-12, one `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of that commit, built all eight
levels and signed each off with `signoff run --release` in the sustained
window: `SIGNOFF PASS linosa_sce: 29 passed`, `SIGNOFF PASS linosa_sce_b0: 30 passed`, `SIGNOFF PASS linosa_sce_b1: 30 passed`, `SIGNOFF PASS linosa_sce_c0: 30 passed`, `SIGNOFF PASS linosa_sce_c1: 30 passed`, `SIGNOFF PASS linosa_sce_5600: 30 passed`, `SIGNOFF PASS linosa_sce_360: 30 passed` and `SIGNOFF PASS linosa_sce_d0: 30 passed`. B0 was proved equivalent to A0, and B1, C0, C1, the
derivative and D0 each to its patched synthesis and patched RTL, with
scan_en at 0. The project's own checks passed on every layout (7 on A0 and the grade, 8 on B0, 9 on B1 and C1, 11 on C0 and the derivative, 12 on D0, and D0's idle power check), the
eight hand-off folders were written and the pin order check passed. The
seven released layouts came out byte for byte as in release 1.4 (A0
69d21bea, B0 89b2a086, B1 9353ed08, C0 bfcfa984, C1 6231d538, 5600
6a4caaf9, 360 4b4e84e2), and D0's as in run d0-7 (7393d3f4). All eight levels are signed off. The release runs of release 1.5 are those of this rebuild (run release-1.5).
Release 1.4 was commit 3c48d23, release 1.3 commit 3d9f8e2, release 1.2
commit 58770e1, release 1.1 commit 8ddb436, and release 1.0 commit 7f88b1f.

The RTL is frozen at commit 67c6894, with bench additions after it. B1's,
C0's, C1's and D0's RTL, reference model and bench are the released ones
with the patches of `eco/b1/`, then `eco/c0/`, `eco/c1/` and `eco/d0/`,
applied in `build/b1/`, `build/c0/`, `build/c1/` and `build/d0/`; the
derivative takes C1's. The released bench of release 1.3 is `tb/` at that
commit, unchanged since. A0's outline is frozen at 449.55 x 89.91 um (die
area 40,419 um2), which D0 keeps; the derivative's is 359.64 x 89.91 um
(32,335 um2).

Closed:

- Power at the sustained rate (run sustained-power): every level's power
  and IR drop are now taken over the workload run's traffic window. On
  release 1.4's layouts power rises from 82.0 to 95.4 mW on A0 and B0, to
  95.6 mW on B1, C0 and C1, 95.7 mW on the derivative and 111.4 mW on the
  grade, and the worse rail's drop from 1.63% to 1.71% (1.77% to 1.79% on
  the grade, 1.69% to 1.71% on the derivative), within the 3% limit and the
  2% goal on every level. The macros draw 76.9 of A0's 95.4 mW, 42.0 mW of
  it their clock, in every cycle; in the window the lookup macros' ce is
  high 99.97% of the time, the buffer macros' about 70% and the length
  store's never.
- Revision D0 (runs d0-1 to d0-7): C1's function with each of the 13 macros
  clocked through an ICGx8DC of its own, enabled by the macro's access
  (a registered superset on the lookup tables, the exact ce on the buffers
  and the length store) and open in scan shift; ID 0x5CE00103.
  - Laid out again in A0's outline, pins and macro places at B0's limits,
    with the spares and ID pairs placed by query under dont_touch and each
    gate fixed within 2.5 um of its macro's clock pin; B0's scripted ECO
    mended the last transition misses on the routed layout (1 cell added,
    1 resized).
  - Setup +52.7 ps at SS, hold +33.5 ps at SS and +10.5 ps at FF, clock
    pins 59.9 ps at worst by the own check, port-register skew 33.0 ps by
    the own check and 33.2 ps by sign-off, IR drop 1.76%, hold buffers
    1.27% of cell area, SLVT 0%.
  - Power 89.5 mW at the sustained rate against C1's 95.6 mW (6.1 mW lower,
    against about 7 mW expected); 37.5 mW at idle, where no macro draws
    internal power (own check `macro_idle_power`), against 79.7 mW for the
    same layout with its macro gates held open, which clocks the macros as
    C1 does (the check fails there, as it must).
  - Each macro's clock arrival against A0's and the gate enables' setup
    (+117.5 ps at worst) are in run d0-7; the crosstalk reading gives
    -69.8 ps of setup and -7.1 ps of FF hold, against +43.0 ps and +12.7 ps
    by the tables, as a reading and not a limit.
  - The bench's idle phase and its probes: each macro clock pulses only when
    its gate's enable holds, on every access, and never at idle.
- `make signoff` signs the eight levels off side by side, and writes the
  eight hand-off folders, D0's with its chain and spare lists and a pin
  order file identical to A0's.
- A0, B0, B1, C0, C1, the grade and the derivative as released in 1.4,
  rebuilt to the same DEFs in release-12.
- Latency (run latency-trace): 12 cycles at worst, one in reserve, on every
  level.

Open:

- Mutant 11, an always-open clock gate, changes no port output in normal
  operation (run bench-1.3 gives the proof), but its effect at the first
  edge of a core reset is argued and simulated, not proved, so it stays a
  survivor of sign-off's draw on every level. Mutant 9, the carry into bits
  31:24 of BYTES_OUT, needs 2^24 code bytes, and ESCAPES's own top-byte
  carry needs 2^24 escapes; neither fits the bench's 40 s. Mutant 97 is
  proved equivalent within sign-off on every level.
- On C1, the derivative and D0 the first counter read served after a core
  reset returns 0, as a read that the port answers by itself does, and only
  the acknowledge's timing tells them apart. The interface specification
  gives no cycle count for the round trip to the core, so the bench does
  not check it.
- D0's clock pins keep 0.1 ps of margin by the own check (59.9 of 60 ps),
  and its gates drive the macro pins at up to 53.5 ps. Three macro clocks
  stand well short of the 60 ps lead that A0 gives (the length store
  17.1 ps, a buffer macro 33.6 ps, lookup table 4 36.8 ps), since their taps
  found no earlier tree net within 80 um; timing is met with them.
- D0's IR drop is 1.76% at 89.5 mW, above C1's 1.71% at 95.6 mW; the
  place of the drop was not analysed.
- C1's power in D0's idle window is not measured: C1's bench has no idle
  phase, and D0's bench checks D0's ID. D0's layout with its gates held open
  stands in for it. The lookup tables' registered enable is set by reset, so
  they are clocked through a reset.
- D0's global route ends with 8 tracks of overflow in its last report, and
  A0's and the derivative's with 2 and the grade's with 4, which the runs
  table gave as 0 for A0 and the grade. The detailed routes end with no
  marker.
- Six spare groups (30 to 35) have no flip-flop, on C0, C1, the derivative
  and D0. On C0 a spare flip-flop's leaf was checked with its one new sink,
  not with the load of a later use.
- The derivative's lookup zone stands 0.833 um west of the plan's 32 to
  243.8 um, so that the macros meet the supply straps as on A0 (run
  d360-floorplan). The spare groups were spread over sampled row points
  (every 2 um on every fourth row) before placement; the routed layouts'
  28.9 um (derivative) and 33.4 um (D0) are measured on every cell.
- The IR estimate of the derivative's buffer column is a reasoned
  comparison with A0's grid loads, not an analysis of its own.
- The flow and sign-off can read a detoured net's transition apart. In
  g5600-4 the flow's extraction gave one net 3.8% less wire capacitance
  than sign-off's, and the grade's, the derivative's and D0's last routed
  repairs hold data nets 10% under the limit. An earlier grade attempt's
  net read 38.5 ps in the flow and 96 ps at sign-off; that gap, in the delay
  calculation, was not explained.
- The grade's sign-off port-register skew is 27.8 ps of 35.7 ps, up from
  14.6 ps before its tree took the rules' estimate, since one output skid
  register kept its late place in the tree.
- B1's unrepaired graft reads setup -226.9 ps in the flow before the first
  repair round; setup is met after every repair round.
- ESCAPES's lag behind the window is stated and proved equal to the patched
  RTL, but the bench does not measure it at the ports.
- The block's IR-drop share of 2% stands as a goal, since the sign-off
  command refuses a second `ir_drop_pct` limit. At the sustained rate it
  passes at 1.71% (A0, B0, B1, C0, C1 and the derivative), 1.79% (grade)
  and 1.76% (D0).
- Paths through the SRAM macros rest on their typical-only timing view with
  a 10% derate, so their slack is an estimate; so do the macros' power
  figures.
- A0's core_clk port-register skew keeps 1.4 ps of margin (40.2 of 41.6 ps
  by the project's check), B1's, C0's and C1's 2.0 ps (39.6 ps), the
  derivative's 8.3 ps (33.3 ps) and D0's 8.6 ps (33.0 ps).
- The planned size of about 48,000 cells is not reached (35,345 placed on
  A0, 36,025 on B1, 36,084 on C0 and C1, 41,035 on the derivative and
  41,509 on D0 without the spares, 40,921 on the grade), and nothing was
  added to reach it.
- A0's route stage reads its routed wires with crosstalk, so its stage
  reports read setup at -94.1 ps; the flow's crosstalk reading was not
  taken for B1, C0 or C1.
- The bench's latency bound (15 cycles to the m_code transfer) holds the
  write to 12 cycles, so the reserve cycle cannot be taken without a change
  to the bench.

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
