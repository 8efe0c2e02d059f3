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
sixteen instances.

![Routed layout](doc/images/layout.png)

The picture shows the routed A0 layout of run release-5, which release-6
to release-11 rebuilt to the same DEF: the eight lookup macros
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

## Targets and results

The table gives each target of the specification's requirements against the
measured results of the five revisions, the 5600 speed grade, which runs
core_clk at 714 ps in A0's outline and pin order at B0's limits, and the
derivative 360, which lays C1's netlist out in its own 359.64 x 89.91 um
outline at B0's limits. B1, C0 and C1 are held to B0's limits. Figures come
from run release-11, a clean checkout of commit 3c48d23 built and signed off
by one `make signoff`, unless the row names another run. A0's, B0's, B1's,
C0's, C1's and the grade's layouts of release-11 are byte for byte those of
release-10, and their figures did not move. The derivative's layout of
release-11 is byte for byte that of run d360-1. Runs are described in
[runs/](runs/runs.rst).

| Target (specification) | Limit | A0 | B0 | 5600 grade | B1 | C0 | C1 | 360 | Run |
|---|---|---|---|---|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | 833 ps; grade: 714 ps; slack >= 0 | +45.0 ps (TT +176.3, FF +221.9) | +45.0 ps (TT +175.3, FF +221.5) | +13.8 ps (TT +80.6, FF +114.3) | +33.5 ps (TT +175.0, FF +221.3) | +33.5 ps (TT +176.3, FF +221.4) | +33.5 ps (TT +176.3, FF +221.4) | +40.1 ps (TT +161.1, FF +202.2) | release-11 |
| Setup in shift mode at SS (100 MHz) | slack >= 0 | +5.27 ns | +5.27 ns | +5.25 ns | +5.27 ns | +5.27 ns | +5.27 ns | +5.24 ns | release-11 |
| Hold at SS and FF | A0: 5 ps uncertainty; the others: 10 ps | +30.3 ps SS, +7.9 ps FF (5 ps) | +26.6 ps SS, +6.3 ps FF (10 ps) | +43.9 ps SS, +12.8 ps FF (10 ps) | +26.7 ps SS, +6.6 ps FF (10 ps) | +26.7 ps SS, +6.6 ps FF (10 ps) | +26.7 ps SS, +6.6 ps FF (10 ps) | +37.4 ps SS, +12.1 ps FF (10 ps) | release-11 |
| Data-net transition at SS | A0 120 ps, the others 90 ps | 117.2 ps worst, 0 over 120 | 82.5 ps worst, 0 over 90 | 81.5 ps worst, 0 over 90 | 81.0 ps worst, 0 over 90 | 81.0 ps worst, 0 over 90 | 81.0 ps worst, 0 over 90 | 80.1 ps worst, 0 over 90 | release-11 |
| Clock-net transition at SS, every input pin of a clock net | 60 ps | 57.9 ps | 58.0 ps | 57.5 ps | 58.0 ps | 58.0 ps | 58.0 ps | 56.4 ps | release-11, own check |
| Port budgets (300 / 320 / 450 ps, 2.5 ns) | as stated | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met in func and shift | release-11 |
| Port-register skew, core_clk | 5% of the period: 41.6 ps, grade 35.7 ps | 40.2 ps (own check), 32.1 ps (sign-off) | 39.9 ps (own), 31.9 ps (sign-off) | 23.0 ps (own), 27.8 ps (sign-off) | 39.6 ps (own), 31.9 ps (sign-off) | 39.6 ps (own), 32.0 ps (sign-off) | 39.6 ps (own), 32.0 ps (sign-off) | 33.3 ps (own), 29.6 ps (sign-off) | release-11 |
| Static IR drop per rail | 3% (locked), 2% block share (goal); grade with macro power scaled by 1.4/1.2 | 1.63% | 1.63% | 1.77% | 1.63% | 1.63% | 1.63% | 1.69% | release-11 |
| ECO size, instances added, resized, moved or removed | 5% of the start: A0's 43,872 for B0, B0's 44,009 for B1, B1's 44,552 for C0 without spares; C1: none | n/a | 352, 0.80% (frozen check) | n/a | 570, 1.30% (frozen check) | 59 and the 498 spares, 0.13% without the spares (frozen check) | 0 added, removed, resized and moved; 8 nets rerouted (frozen check) | n/a (laid out from the netlist) | release-11 |
| Spare groups (C0, C1, 360) | every standard cell within 40 um of a spare | n/a | n/a | n/a | n/a | 36 groups, 498 cells, 30 flip-flops, 6 groups without one; 33.5 um worst | 2 spares used, 496 free | 36 groups, 498 cells, 30 flip-flops, all free; 28.9 um worst | release-11, own check |
| Hold buffers | 8% of standard-cell area | 0.57% (398) | 0.63% (443) | 1.17% (845) | 0.65% (463) | 0.69% | 0.69% | 1.43% (1,058) | release-11, own check |
| SLVT share | 35% of cells | 0% | 0% | 10.29% (4,210 of 40,921) | 0% | 0% | 0% | 0% | release-11, own check |
| Frozen parts against A0 (B1: against B0; C0: against B1; C1: against C0) | B0: outline, pins, pin order, ports, clock tree, logic; grade: outline, pins, pin order, ports; B1: outline, pins, pin order, ports, clock tree but new sinks; C0: as B1, and placement; C1: outline, pins, pin order, ports, clock tree, base layers; 360: pin order, ports | n/a | 0 changes | 0 changes | 0 changes but 64 new clock-tree sinks | 0 changes but 30 new clock-tree sinks (the spare flip-flops) | 0 changes, base layers included | 0 changes (pin order and ports against A0) | release-11 |
| Equivalence to A0's netlist or the RTL | proved | to RTL | B0 to A0: EQUIVALENT | to RTL | to the patched synthesis and RTL: EQUIVALENT | to the patched synthesis and RTL: EQUIVALENT | to the patched synthesis and RTL: EQUIVALENT | to C1's patched synthesis and RTL: EQUIVALENT | release-11 |
| Latency, input beat to output-buffer write | 13 cycles | 12 cycles, 1 in reserve | same | same (in cycles) | same | same | same | same | release-11 bench, latency-trace |
| Throughput | one 8-byte window per cycle | 0.9997 windows per cycle | same | 0.9997 windows per cycle at 714 ps | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | 0.9997 windows per cycle | release-11 bench |
| Outline | die area at most 40,420 um2, aspect 4.99 to 5.01; 360: 32,336 um2, 3.99 to 4.01 | 449.55 x 89.91 um, 40,419 um2, 5.00 | same (frozen) | same (frozen) | same (frozen) | same (frozen) | same (frozen) | 359.64 x 89.91 um, 32,335 um2, 4.00 | release-11 |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | same | same | same | same | same | same | release-11 |
| Size | locked ceiling 96,000 cells; planned size corrected to about 35,000 placed | 25,371 synthesized, 35,345 placed | 35,482 placed | 25,581 synthesized, 40,921 placed | 25,601 synthesized (patched RTL), 36,025 placed | 25,793 synthesized and 36,084 placed, without the 498 spares | 25,795 synthesized and 36,084 placed, without the 498 spares | 25,795 synthesized (C1's netlist) and 41,035 placed, without the 498 spares | release-11 |
| Power at the workload | not limited | 82.0 mW, of it 75.7 mW in the macro models | 82.0 mW | 95.0 mW, of it 88.0 mW in the macro models | 82.2 mW | 82.2 mW | 82.2 mW | 82.0 mW, of it 75.6 mW in the macro models | release-11 |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | release-11 |
| Bench, coverage, mutants | 100% lines and branches; mutants 85% all, 70% control | 100%, 100%; 93% all, 100% control | same | same | 100%, 100%; 93% all, 100% control (patched bench) | 100%, 100%; 93% all, 100% control (patched bench) | 100%, 100%; 93% all, 100% control (patched bench) | 100%, 100%; 93% all, 100% control (C1's patched bench) | release-11 |

Release-11 took 2 h 7 min on 8 threads for all seven levels, with a
largest process of 10.7 GB. CI and the release sign-off runs of release 1.4
ran beside it, and the machine's memory in use was not logged over the run,
so its peak is not known. CI (`.ci/run`, empty HOME, clean clone) passed 23
steps in 14.6 minutes on commit 3c48d23, beside release-11, and in 13.9
minutes on commit 6e1e12b alone.

## Status

Release 1.4 is commit 3c48d23. Run release-11, one `make signoff` on a clean
checkout of commit 3c48d23, built and signed off all seven levels:
`SIGNOFF PASS linosa_sce: 29 passed`, `SIGNOFF PASS linosa_sce_b0: 30
passed`, `SIGNOFF PASS linosa_sce_b1: 30 passed`, `SIGNOFF PASS
linosa_sce_c0: 30 passed`, `SIGNOFF PASS linosa_sce_c1: 30 passed`,
`SIGNOFF PASS linosa_sce_5600: 30 passed` and `SIGNOFF PASS
linosa_sce_360: 30 passed`. B0 was proved equivalent to A0, and B1, C0, C1
and the derivative each to its patched synthesis and patched RTL. The
project's own checks passed on every layout (7 on A0 and the grade, 8 on
B0, 9 on B1 and C1, 11 on C0 and the derivative), and the seven hand-off
folders were written. A0's, B0's, B1's, C0's, C1's and the grade's layouts
came out byte for byte as in release 1.3. On these layouts `signoff run
--release` ended in `SIGNOFF PASS` on all seven configurations (29 checks
passed on A0, 30 on each other level) (run release-1.4). All seven levels
are signed off. Release 1.3 was commit
3d9f8e2, release 1.2 commit 58770e1, release 1.1 commit 8ddb436, and
release 1.0 commit 7f88b1f.

The RTL is frozen at commit 67c6894, with bench additions after it. B1's,
C0's and C1's RTL, reference model and bench are the released ones with the
patches of `eco/b1/`, then `eco/c0/` and `eco/c1/`, applied in `build/b1/`,
`build/c0/` and `build/c1/`; the derivative takes C1's. The released bench
of release 1.3 is `tb/` at that commit, unchanged in release 1.4. A0's
outline is frozen at 449.55 x 89.91 um (die area 40,419 um2); the
derivative's is 359.64 x 89.91 um (32,335 um2).

Closed:

- Derivative 360 (runs d360-floorplan, d360-1, d360-nodt): C1's netlist
  laid out again at B0's limits in a 359.64 x 89.91 um slot, 20% less area
  than A0's, at 60.47% utilization by the specification's definition.
  - The lookup pairs keep A0's geometry, 21.6 um west of A0's places; the
    two output-buffer pairs stand stacked in one column facing one 8 um
    channel, and the run kept that arrangement (no overflow in the buffer
    zone, 8.6 mV of IR drop over the column against an estimate of about
    8 mV).
  - Cell density by zone at placement: West 39.9%, Lookup 48.8%, Chain
    18.3%, Buffer 41.9% of their row area.
  - Setup +40.1 ps at SS, hold +12.1 ps at FF and +37.4 ps at SS, worst
    clock pin 56.4 ps by the own check, port-register skew 29.6 ps by
    sign-off and 33.3 ps by the own check, IR drop 1.69%, power 82.0 mW
    against C1's 82.2 mW, hold buffers 1.43% of cell area, SLVT 0%.
  - Every pin keeps A0's order, layer and side; west pins keep A0's places
    and east pins A0's y on the new edge (own check `pin_place`, and the
    hand-off pin order file equal to A0's but for the east x).
  - The 36 spare groups and eight ID tie pairs are placed by query before
    global placement, fixed and under dont_touch from ahead of the
    tie-fanout repair: every standard cell within 28.9 um of a spare, each
    ID pair side by side, each group on its one tie (own check
    `spare_ties`, which fails on a placement made without the dont_touch).
  - The static IR sources now belong to each outline: A0's list moved
    unchanged out of the common sign-off file, and the derivative's is
    generated from its own grid.
  - The flow's crosstalk reading of the routed layout is -85.0 ps of setup
    and -3.4 ps of FF hold, against +37.5 ps and +12.8 ps by the tables; it
    is a reading, not a limit (run d360-1).
- A0, B0, B1, C0, C1 and the grade as released in 1.3, rebuilt to the same
  DEFs in release-11, with the sign-off configurations now including the
  IR sources of A0's outline from a file of their own.
- The README's command table has two columns in every row.
- Latency (run latency-trace): 12 cycles at worst, one in reserve, on every
  level.
- Hand-off views of every level timed by the tables, in
  `build/handoff/a0/`, `b0/`, `b1/`, `c0/`, `c1/`, `5600/` and `360/`, with
  six identical pin order files and the derivative's equal to them but for
  the east pins' x, the chain lists of B1, C0, C1 and the derivative, and
  the derivative's spare list.

Open:

- Mutant 11, an always-open clock gate, changes no port output in normal
  operation (run bench-1.3 gives the proof), but its effect at the first
  edge of a core reset is argued and simulated, not proved, so it stays a
  survivor of sign-off's draw on every level. Mutant 9, the carry into bits
  31:24 of BYTES_OUT, needs 2^24 code bytes, and ESCAPES's own top-byte
  carry needs 2^24 escapes; neither fits the bench's 40 s. Mutant 97 is
  proved equivalent within sign-off on every level.
- On C1 and the derivative the first counter read served after a core
  reset returns 0, as a read that the port answers by itself does, and only
  the acknowledge's timing tells them apart. The interface specification
  gives no cycle count for the round trip to the core, so the bench does
  not check it.
- Six spare groups (30 to 35) have no flip-flop, on C0, C1 and the
  derivative. On C0 a spare flip-flop's leaf was checked with its one new
  sink, not with the load of a later use.
- The derivative's lookup zone stands 0.833 um west of the plan's 32 to
  243.8 um, so that the macros meet the supply straps as on A0 (run
  d360-floorplan). The spare groups were spread over sampled row points
  (every 2 um on every fourth row) before placement; the routed layout's
  28.9 um is measured on every cell.
- The global route of every layout from the netlist ends with a few tracks
  of overflow in its final congestion report (2 on A0 and the derivative, 4
  on the grade), which the runs table gave as 0 for A0 and the grade. The
  detailed routes ended with no marker.
- The IR estimate of the derivative's buffer column is a reasoned
  comparison with A0's grid loads, not an analysis of its own.
- The flow and sign-off can read a detoured net's transition apart. In
  g5600-4 the flow's extraction gave one net 3.8% less wire capacitance
  than sign-off's, and the grade's and the derivative's last routed repairs
  hold data nets 10% under the limit. An earlier grade attempt's net read
  38.5 ps in the flow and 96 ps at sign-off; that gap, in the delay
  calculation, was not explained.
- The grade's sign-off port-register skew is 27.8 ps of 35.7 ps, up from
  14.6 ps before its tree took the rules' estimate, since one output skid
  register kept its late place in the tree.
- B1's unrepaired graft reads setup -226.9 ps in the flow before the first
  repair round; setup is met after every repair round.
- ESCAPES's lag behind the window is stated and proved equal to the patched
  RTL, but the bench does not measure it at the ports.
- The block's IR-drop share of 2% stands as a goal, since the sign-off
  command refuses a second `ir_drop_pct` limit. It passes at 1.63% (A0, B0,
  B1, C0, C1), 1.77% (grade) and 1.69% (derivative).
- Paths through the SRAM macros rest on their typical-only timing view with
  a 10% derate, so their slack is an estimate.
- A0's core_clk port-register skew keeps 1.4 ps of margin (40.2 of 41.6 ps
  by the project's check), B1's, C0's and C1's 2.0 ps (39.6 ps), the
  derivative's 8.3 ps (33.3 ps).
- The planned size of about 48,000 cells is not reached (35,345 placed on A0,
  36,025 on B1, 36,084 on C0 and C1 and 41,035 on the derivative without
  the spares, 40,921 on the grade), and nothing was added to reach it.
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
| `bash .ci/run` | The test command: model tests, bench, coverage and mutants, B1's, C0's and C1's benches on their patched copies, the white-box bench, synthesis through placement, equivalence, early sign-off and the floorplan check, the grade's synthesis, placement, early sign-off and floorplan check, B1's, C0's and C1's early sign-off on their synthesized netlists, the derivative's placement, early sign-off, floorplan check and IR source check, and the spare tie probe |
| `make synth place cts route finish` | Builds the A0 layout stage by stage into `build/pnr/` |
| `make eco` | Runs the B0 ECO on the routed A0 database into `build/eco/` |
| `make b1_sources b1_synth b1` | Applies B1's patches in `build/b1/`, synthesizes the patched RTL, and runs B1's ECO on the routed B0 database into `build/b1/eco/` |
| `make b1_signoff` | Proves B1 equal to the patched RTL, signs B1 off and runs the own checks on its layout |
| `make c0_sources c0_synth c0` | Applies B1's and C0's patches in `build/c0/`, synthesizes C0's RTL, and runs C0's spare-cell ECO on the routed B1 database into `build/c0/eco/` |
| `make c1_sources c1_synth c1_patch_compare c1` | Applies C1's patches on C0's in `build/c1/`, synthesizes C1's RTL, sizes the change against C0's netlist, and runs C1's metal-only ECO on the routed C0 database into `build/c1/eco/` |
| `make c0_signoff`, `make c1_signoff` | As `b1_signoff`, for C0 and C1 |
| `make g5600_TARGET` | Runs TARGET (`synth`, `place`, `layout`, `early`, `own_checks`, ...) in the 5600 grade's build, `build/g5600/`, with the settings of `flow/grades.mk` |
| `make d360_TARGET` | Runs TARGET (`floorplan`, `place`, `layout`, `early`, `check_floorplan`, `derivative_signoff`, `own_checks`, ...) in the derivative's build, `build/d360/`, with the settings of `flow/d360.mk`, after A0's floorplan and C1's synthesis |
| `make spare_ties_probe` | Places the derivative without the spares' dont_touch in `build/d360-nodt/`, and passes only if the spare tie check fails there |
| `make power_sources_360_check` | Generates the derivative's IR sources again from its floorplan and compares them with `signoff/linosa_sce_360.power.toml` |
| `make handoff` | Writes the hand-off views of the five revisions, the grade and the derivative into `build/handoff/a0/`, `b0/`, `b1/`, `c0/`, `c1/`, `5600/` and `360/` |
| `make signoff` | Builds the five revisions, the grade and the derivative, signs all seven levels off, proves B0 equal to A0 and B1, C0, C1 and the derivative equal to their patched synthesis and RTL, runs the project's own checks on each layout and writes the hand-off views |
| `make own_checks` | Scan flush, four-state reset check, white-box bench, clock slew and port skew, SLVT and hold-buffer share, latency, latency trace; on C0 also the spare distance and chain lengths, on C1 the chain comparison with C0, on the derivative the floorplan and scan check with its own targets, the spare distance, the spare ties and the pin places against A0 |

`build/` should be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, reset-release counts and the outcome of every request that meets another.
- [doc/design_review.rst](doc/design_review.rst): the review table and the test or run that covers each finding.
- [doc/integration.rst](doc/integration.rst): the five revisions, the 5600 grade, C0's spare groups, C1's change for software, the derivative 360's slot, pins, IR sources and spare list, the hand-off views and the pin order file.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something.
