# linosa-sce

linosa-sce is one instance of a database accelerator's static symbol-table
string encoder. It takes a column of strings on a 64-bit AXI4-Stream with
their lengths on a separate stream, replaces each greedy longest match
against a host-loaded table of up to 255 symbols (1 to 8 bytes) by a one-byte
code, escapes the bytes that match nothing, and sends the codes on a 128-bit
AXI4-Stream with each string's compressed length on a second stream. It
encodes one 8-byte window per cycle at 1.2 GHz. The block is implemented flat
in ASAP7 as a 5:1 strip with 13 SRAM macros, and delivered in three
revisions: A0; B0, which a scripted ECO on the routed A0 database brings to
the B0 stepping's hold and transition limits; and B1, which adds a read-only
escape counter (ESCAPES) to B0 by a functional ECO on B0's routed database.
A speed grade, 5600, implements the frozen RTL again at 1.4 GHz for a
DDR5-5600 controller, in A0's outline and pin order at B0's limits.

![Routed layout](doc/images/layout.png)

The picture shows the routed A0 layout of run release-5, which release-6
to release-8 rebuilt to the same DEF: the eight lookup macros
in facing pairs across the west half, the chain and compactor logic in the
middle, and the four output-buffer macros in one row at the south-east.
The picture below marks in red the cells that B1's ECO added (run b1-eco):
the counter in the register core between the west macros, the population
count at the select stage near x = 280 um, and the decode in the register
port at the north-west corner.

![B1 ECO cells](doc/images/b1_eco.png)

## Targets and results

The table gives each target of the specification's requirements against the
measured results of the three revisions and of the 5600 speed grade, which
runs core_clk at 714 ps in A0's outline and pin order at B0's limits. B1 is
held to B0's limits. Figures come from run release-8, a clean checkout of
commit 85fee9c built and signed off by one `make signoff`, unless the row
names another run. A0's, B0's and the grade's layouts of release-8 are
byte for byte those of release-7, and their figures did not move. Runs are
described in [runs/](runs/runs.rst).

| Target (specification) | Limit | A0 | B0 | 5600 grade | B1 | Run |
|---|---|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | A0, B0: 833 ps; grade: 714 ps; slack >= 0 | +45.0 ps (TT +176.3, FF +221.9) | +45.0 ps (TT +175.3, FF +221.5) | +13.8 ps (TT +80.6, FF +114.3) | +33.5 ps (TT +175.0, FF +221.3) | release-8 |
| Setup in shift mode at SS (100 MHz) | slack >= 0 | +5.27 ns | +5.27 ns | +5.25 ns | +5.27 ns | release-8 |
| Hold at SS and FF | A0: 5 ps uncertainty; B0, grade: 10 ps | +30.3 ps SS, +7.9 ps FF (5 ps) | +26.6 ps SS, +6.3 ps FF (10 ps) | +43.9 ps SS, +12.8 ps FF (10 ps) | +26.7 ps SS, +6.6 ps FF (10 ps) | release-8 |
| Data-net transition at SS | A0 120 ps, B0 and grade 90 ps | 117.2 ps worst, 0 over 120 | 82.5 ps worst, 0 over 90 | 81.5 ps worst, 0 over 90 | 81.0 ps worst, 0 over 90 | release-8 |
| Clock-net transition at SS, every input pin of a clock net | 60 ps | 57.9 ps | 58.0 ps | 57.5 ps | 58.0 ps | release-8, own check |
| Port budgets (300 / 320 / 450 ps, 2.5 ns) | as stated | met in func and shift | met in func and shift | met in func and shift | met in func and shift | release-8 |
| Port-register skew, core_clk | 5% of the period: 41.6 ps, grade 35.7 ps | 40.2 ps (own check), 32.1 ps (sign-off) | 39.9 ps (own), 31.9 ps (sign-off) | 23.0 ps (own), 27.8 ps (sign-off) | 39.6 ps (own), 31.9 ps (sign-off) | release-8 |
| Static IR drop per rail | 3% (locked), 2% block share (goal); grade with macro power scaled by 1.4/1.2 | 1.63% | 1.63% | 1.77% | 1.63% | release-8 |
| ECO size, instances added, resized, moved or removed | 5% of the start: A0's 43,872 for B0, B0's 44,009 for B1 | n/a | 352, 0.80% (frozen check) | n/a | 570, 1.30% (frozen check) | release-8 |
| Hold buffers | 8% of standard-cell area | 0.57% (398) | 0.63% (443) | 1.17% (845) | 0.65% (463) | release-8, own check |
| SLVT share | 35% of cells | 0% | 0% | 10.29% (4,210 of 40,921) | 0% | release-8, own check |
| Frozen parts against A0 (B1: against B0) | B0: outline, pins, pin order, ports, clock tree, logic; grade: outline, pins, pin order, ports; B1: outline, pins, pin order, ports, clock tree but new sinks | n/a | 0 changes | 0 changes | 0 changes but 64 new clock-tree sinks | release-8 |
| Equivalence to A0's netlist or the RTL | proved | to RTL | B0 to A0: EQUIVALENT | to RTL | to the patched synthesis and RTL: EQUIVALENT | release-8 |
| Latency, input beat to output-buffer write | 13 cycles | 12 cycles, 1 in reserve | same | same (in cycles) | same | release-8 bench, latency-trace |
| Throughput | one 8-byte window per cycle | 0.9997 windows per cycle | same | 0.9997 windows per cycle at 714 ps | 0.9997 windows per cycle | release-8 bench |
| Outline | die area at most 40,420 um2, aspect 4.99 to 5.01 | 449.55 x 89.91 um, 40,419 um2, 5.00 | same (frozen) | same (frozen) | same (frozen) | release-8 |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | same | same | same | release-8 |
| Size | locked ceiling 96,000 cells; planned size corrected to about 35,000 placed | 25,371 synthesized, 35,345 placed | 35,482 placed | 25,581 synthesized, 40,921 placed | 25,601 synthesized (patched RTL), 36,025 placed | release-8 |
| Power at the workload | not limited | 82.0 mW, of it 75.7 mW in the macro models | 82.0 mW | 95.0 mW, of it 88.0 mW in the macro models | 82.2 mW | release-8 |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | release-8 |
| Bench, coverage, mutants | 100% lines and branches; mutants 85% all, 70% control | 100%, 100%; 93% all, 95% control | same | same | 100%, 100%; 93% all, 100% control (patched bench) | release-8 |

Release-8 took 1 h 5 min on 8 threads for all four levels, with a largest
process of 11.0 GB and at most 20.8 GB of the machine's memory in use (with
a CI run beside it for part of the time). CI (`.ci/run`, empty HOME, clean
clone) passed in 8.7 minutes on commit c057f92 (14 steps).

## Status

Release 1.2 is commit 58770e1. Run release-8, one `make signoff` on a clean
checkout of commit 85fee9c, built and signed off all four levels:
`SIGNOFF PASS linosa_sce: 29 passed`, `SIGNOFF PASS linosa_sce_b0: 30 passed`,
`SIGNOFF PASS linosa_sce_b1: 30 passed` and `SIGNOFF PASS linosa_sce_5600:
30 passed`. B0 was proved equivalent to A0, and B1 to the patched
synthesis and the patched RTL. The project's own checks passed on every
layout (7 on A0 and the grade, 8 on B0, 9 on B1), and the four hand-off
folders were written. A0's, B0's and the grade's layouts came out byte for
byte as in release 1.1, and B1's as in run b1-eco. On these layouts
`signoff run --release` ended in `SIGNOFF PASS linosa_sce: 29 passed`,
`SIGNOFF PASS linosa_sce_b0: 30 passed`, `SIGNOFF PASS linosa_sce_b1: 30
passed` and `SIGNOFF PASS linosa_sce_5600: 30 passed` (run release-1.2). All four levels
are signed off. Release 1.1 was commit 8ddb436, and release 1.0 commit
7f88b1f.

The RTL is frozen at commit 67c6894, with bench additions after it. B1's
RTL, reference model and bench are the released ones with the patches of
`eco/b1/` applied in `build/b1/`. The outline is frozen at 449.55 x 89.91 um
(die area 40,419 um2).

Closed:

- Revision B1 (runs b1-patch, b1-bench, b1-eco): the ESCAPES counter at
  0x0040 and ID 0x5CE00101, made as an all-layer ECO on B0's routed
  database. The patch set applies to a copy of the released RTL, model and
  bench; the bench changes two released lines (the ID constant and the
  mapped-address list) and adds tests, with 100% line and branch coverage.
  The patch was sized first (40 changed registers and enables, 756
  instances for a full regraft, a plan of 387) and touched 570 instances,
  1.30% of B0's 44,009. The ECO keeps B0's outline, pins, macros and clock
  cells; the 64 new flip-flops hang on clock leaves with margin and joined
  the nearest chains in west-to-east order. Setup +33.5 ps at SS, hold
  +6.6 ps at FF, 81.0 ps worst data net, 58.0 ps worst clock pin and 31.9 ps
  port-register skew by sign-off.
- A0, B0 and the 5600 grade as released in 1.1, rebuilt to the same DEFs.
- The grade's clock tree on estimates from the kit's extraction rules, and
  its routed guard (runs g5600-clock-estimate, g5600-closure).
- Latency (run latency-trace): 12 cycles at worst, one in reserve, on every
  revision.
- Hand-off views of every revision timed by the tables, as sign-off times
  the layout, in `build/handoff/a0/`, `b0/`, `b1/` and `5600/`, with four
  identical pin order files and B1's scan chain list.

Open:

- The flow and sign-off can read a detoured net's transition apart. In
  g5600-4 the flow's extraction gave one net 3.8% less wire capacitance
  than sign-off's, and the grade's last routed repair now holds data nets
  10% under the limit. An earlier grade attempt's net read 38.5 ps in the
  flow and 96 ps at sign-off; that gap, in the delay calculation, was not
  explained. It did not show on B1 (81.0 ps by sign-off, 79.8 ps in the
  flow on the same pin).
- The grade's sign-off port-register skew is 27.8 ps of 35.7 ps, up from
  14.6 ps before its tree took the rules' estimate, since one output skid
  register kept its late place in the tree.
- Two mutants of the sign-off's draw survive on every level (mutant 9, the
  carry into bits 31:24 of BYTES_OUT, which needs 2^24 code bytes; mutant
  11, an always-open clock gate that only the white-box bench catches), and
  on A0, B0 and the grade mutant 97 (control), proved equivalent by run
  tests-1 but not within sign-off. ESCAPES's own top-byte carry needs 2^24
  escapes and is not run either.
- B1's unrepaired graft reads setup -226.9 ps in the flow before the first
  repair round; setup is met after every repair round.
- ESCAPES's lag behind the window is stated and proved equal to the patched
  RTL, but the bench does not measure it at the ports.
- The block's IR-drop share of 2% stands as a goal, since the sign-off
  command refuses a second `ir_drop_pct` limit. It passes at 1.63% (A0, B0,
  B1) and 1.77% (grade).
- Paths through the SRAM macros rest on their typical-only timing view with
  a 10% derate, so their slack is an estimate.
- A0's core_clk port-register skew keeps 1.4 ps of margin (40.2 of 41.6 ps
  by the project's check), B1's 2.0 ps (39.6 ps).
- The planned size of about 48,000 cells is not reached (35,345 placed on A0,
  36,025 on B1, 40,921 on the grade), and nothing was added to reach it.
- The CORE_IN_RESET count for a reset release late in the cfg_clk cycle is
  derived and not simulated.
- A0's route stage reads its routed wires with crosstalk, so its stage
  reports read setup at -94.1 ps; the flow's crosstalk reading was not
  taken for B1.
- The bench's latency bound (15 cycles to the m_code transfer) holds the
  write to 12 cycles, so the reserve cycle cannot be taken without a change
  to the bench.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest. All tool-specific files are in [tools/](tools/).

| Command | What it does |
|---|---|---|
| `bash .ci/run` | The test command: model tests, bench, coverage and mutants, B1's bench on the patched copy, the white-box bench, synthesis through placement, equivalence, early sign-off and the floorplan check, the grade's synthesis, placement, early sign-off and floorplan check, and B1's early sign-off on its synthesized netlist |
| `make synth place cts route finish` | Builds the A0 layout stage by stage into `build/pnr/` |
| `make eco` | Runs the B0 ECO on the routed A0 database into `build/eco/` |
| `make b1_sources b1_synth b1` | Applies B1's patches in `build/b1/`, synthesizes the patched RTL, and runs B1's ECO on the routed B0 database into `build/b1/eco/` |
| `make b1_signoff` | Proves B1 equal to the patched RTL, signs B1 off and runs the own checks on its layout |
| `make g5600_TARGET` | Runs TARGET (`synth`, `place`, `layout`, `early`, `own_checks`, ...) in the 5600 grade's build, `build/g5600/`, with the settings of `flow/grades.mk` |
| `make handoff` | Writes the hand-off views of the three revisions and the grade into `build/handoff/a0/`, `b0/`, `b1/` and `5600/` |
| `make signoff` | Builds the three revisions and the grade, signs all four levels off, proves B0 equal to A0 and B1 equal to the patched RTL, runs the project's own checks on each layout and writes the hand-off views |
| `make own_checks` | Scan flush, four-state reset check, white-box bench, clock slew and port skew, SLVT and hold-buffer share, latency, latency trace |

`build/` should be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, reset-release counts and the outcome of every request that meets another.
- [doc/design_review.rst](doc/design_review.rst): the review table and the test or run that covers each finding.
- [doc/integration.rst](doc/integration.rst): the three revisions, the 5600 grade, the hand-off views and the pin order file.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something.
