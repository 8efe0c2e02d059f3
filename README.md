# linosa-sce

linosa-sce is one instance of a database accelerator's static symbol-table
string encoder. It takes a column of strings on a 64-bit AXI4-Stream with
their lengths on a separate stream, replaces each greedy longest match
against a host-loaded table of up to 255 symbols (1 to 8 bytes) by a one-byte
code, escapes the bytes that match nothing, and sends the codes on a 128-bit
AXI4-Stream with each string's compressed length on a second stream. It
encodes one 8-byte window per cycle at 1.2 GHz. The block is implemented flat
in ASAP7 as a 5:1 strip with 13 SRAM macros, and delivered in two revisions:
A0, and B0, which a scripted ECO on the routed A0 database brings to the B0
stepping's hold and transition limits. A speed grade, 5600, implements the
same frozen RTL again at 1.4 GHz for a DDR5-5600 controller, in A0's outline
and pin order at B0's limits.

![Routed layout](doc/images/layout.png)

The picture shows the routed A0 layout of run release-5, which release-6
and release-7 rebuilt to the same DEF: the eight lookup macros
in facing pairs across the west half, the chain and compactor logic in the
middle, and the four output-buffer macros in one row at the south-east.

## Targets and results

The table gives each target of the specification's requirements against the
measured results of both revisions and of the 5600 speed grade, which runs
core_clk at 714 ps in A0's outline and pin order at B0's limits. Figures
come from run release-7, a clean checkout of commit bb02de9 built and
signed off by one `make signoff`, unless the row names another run. Runs are
described in [runs/](runs/runs.rst).

| Target (specification) | Limit | A0 | B0 | 5600 grade | Run |
|---|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | A0, B0: 833 ps; grade: 714 ps; slack >= 0 | +45.0 ps (TT +176.3, FF +221.9) | +45.0 ps (TT +175.3, FF +221.5) | +13.8 ps (TT +80.6, FF +114.3) | release-7 |
| Setup in shift mode at SS (100 MHz) | slack >= 0 | +5.27 ns | +5.27 ns | +5.25 ns | release-7 |
| Hold at SS and FF | A0: 5 ps uncertainty; B0, grade: 10 ps | +30.3 ps SS, +7.9 ps FF (5 ps) | +26.6 ps SS, +6.3 ps FF (10 ps) | +43.9 ps SS, +12.8 ps FF (10 ps) | release-7 |
| Data-net transition at SS | A0 120 ps, B0 and grade 90 ps | 117.2 ps worst, 0 over 120 | 82.5 ps worst, 0 over 90 | 81.5 ps worst, 0 over 90 | release-7 |
| Clock-net transition at SS, every input pin of a clock net | 60 ps | 57.9 ps | 58.0 ps | 57.5 ps | release-7, own check |
| Port budgets (300 / 320 / 450 ps, 2.5 ns) | as stated | met in func and shift | met in func and shift | met in func and shift | release-7 |
| Port-register skew, core_clk | 5% of the period: 41.6 ps, grade 35.7 ps | 40.2 ps (own check), 32.1 ps (sign-off) | 39.9 ps (own), 31.9 ps (sign-off) | 23.0 ps (own), 27.8 ps (sign-off) | release-7 |
| Static IR drop per rail | 3% (locked), 2% block share (goal); grade with macro power scaled by 1.4/1.2 | 1.63% | 1.63% | 1.77% | release-7 |
| ECO size, instances added, resized, moved or removed | 5% of A0's 43,872 | n/a | 352, 0.80% (frozen check) | n/a | release-7 |
| Hold buffers | 8% of standard-cell area | 0.57% (398) | 0.63% (443) | 1.17% (845) | release-7, own check |
| SLVT share | 35% of cells | 0% | 0% | 10.29% (4,210 of 40,921) | release-7, own check |
| Frozen parts against A0 | B0: outline, pins, pin order, ports, clock tree, logic; grade: outline, pins, pin order, ports | n/a | 0 changes | 0 changes | release-7 |
| Equivalence to A0's netlist or the RTL | proved | to RTL | B0 to A0: EQUIVALENT | to RTL | release-7 |
| Latency, input beat to output-buffer write | 13 cycles | 12 cycles, 1 in reserve | same | same (in cycles) | release-7 bench, latency-trace |
| Throughput | one 8-byte window per cycle | 0.9997 windows per cycle | same | 0.9997 windows per cycle at 714 ps | release-7 bench |
| Outline | die area at most 40,420 um2, aspect 4.99 to 5.01 | 449.55 x 89.91 um, 40,419 um2, 5.00 | same (frozen) | same (frozen) | release-7 |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | same | same | release-7 |
| Size | locked ceiling 96,000 cells; planned size corrected to about 35,000 placed | 25,371 synthesized, 35,345 placed | 35,482 placed | 25,581 synthesized, 40,921 placed | release-7 |
| Power at the workload | not limited | 82.0 mW, of it 75.7 mW in the macro models | 82.0 mW | 95.0 mW, of it 88.0 mW in the macro models | release-7 |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | release-7 |
| Bench, coverage, mutants | 100% lines and branches; mutants 85% all, 70% control | 100%, 100%; 93% all, 95% control | same | same | release-7 |

Release-7 took 1 h 43 min on 8 threads for all three levels, with a largest
process of 10.7 GB and at most 21.9 GB of the machine's memory in use. CI
(`.ci/run`, empty HOME, clean clone) passed in 17.2 minutes on commit
5010668.

## Status

Release 1.1 is commit 8ddb436. Run release-7, one `make signoff` on a clean
checkout of commit bb02de9, built and signed off all three levels:
`SIGNOFF PASS linosa_sce: 28 passed`, `SIGNOFF PASS linosa_sce_b0: 29 passed`
and `SIGNOFF PASS linosa_sce_5600: 29 passed`. B0 was proved equivalent to
A0, and the project's own checks passed on every layout (7 on A0 and the
grade, 8 on B0). A0's and B0's layouts came out byte for byte as in release
1.0. On these layouts `signoff run --release` ended in `SIGNOFF PASS
linosa_sce: 29 passed`, `SIGNOFF PASS linosa_sce_b0: 30 passed` and `SIGNOFF
PASS linosa_sce_5600: 30 passed`
(run release-1.1). All three levels are signed off. A first release 1.1,
commit a49757b on the layouts of run release-6, also passed the release
sign-off; its grade's clock tree was built on placement estimates, and it is
replaced by this one. Release 1.0 was commit 7f88b1f.

The RTL is frozen at commit 67c6894, with bench additions after it, and the
outline is frozen at 449.55 x 89.91 um (die area 40,419 um2).

Closed:

- A0, B0 and the 5600 grade signed off from one clean rebuild (release-7),
  with the hand-off views of all three in `build/handoff/a0/`, `b0/` and
  `5600/` and three identical pin order files.
- The 5600 grade (runs g5600-start, g5600-closure): the frozen RTL at 714 ps
  in A0's outline and pins, at B0's limits, with a port clock plan of its
  own that holds the port-register skew to 23.0 ps by the project's check
  and 27.8 ps by sign-off against 35.7 ps.
- The grade's clock tree is built on estimates from the kit's extraction
  rules (runs g5600-clock-estimate, g5600-4), which read the clock nets
  within 1 ps of the extraction on average, where placement estimates read
  arrival 31 ps late. The tree meets 60 ps as built: the route stage's first
  extraction found no clock net over its 56 ps aim, its sizing changed
  nothing, and the project's check reads 57.5 ps at worst.
- Latency (run latency-trace): the last byte of a window is written 12
  cycles after the later input beat at worst, so one cycle of the 13-cycle
  limit is in reserve. The drain to the m_code transfer is 3 cycles, and the
  latency check now gives 12 where it gave 13.
- Crosstalk (run crosstalk): the flow's crosstalk reading of A0 is -94.1 ps
  of setup where sign-off, which times by the tables, finds +45.0 ps. The
  route stage's only repair after routing reads the same under either aim.
  A0 keeps its aim; the grade takes the tables aim.
- Hand-off views: every revision's timing views are now written by the
  tables, as sign-off times the layout. A0's views of release-6 had been
  written under its route stage's crosstalk aim and read up to 269 ps more
  clock-to-output, 183 ps more setup and 62 ps other hold than views by the
  tables (doc/integration.rst, section Views). Each corner's view carries its
  own corner's delays.
- The B0 stage counts the router's markers in one place and writes the same
  DEF as before. The B0 share's base of 43,872 is held to A0's DEF by an own
  check.

Open:

- The flow and sign-off can read a detoured net's transition apart. In
  g5600-4 the flow's extraction gave one net 3.8% less wire capacitance
  than sign-off's, and its load pin read 86.9 ps against 91.3 ps, over the
  90 ps limit. The grade's last routed repair now holds data nets 10% under
  the limit, and the released grade passes at 81.5 ps. An earlier attempt's
  net read 38.5 ps in the flow and 96 ps at sign-off on almost the same
  parasitics; that gap, in the delay calculation, was not explained, and a
  10% guard would not cover it.
- The grade's sign-off port-register skew rose from 14.6 ps (release-6) to
  27.8 ps of 35.7 ps with the new estimate: the mean arrival fell by 10 ps
  while one output skid register kept its late place in the tree, and the
  route stage moves only port taps that come out early.
- Three mutants of the sign-off's draw survive on the levels whose draw
  has them (93% of all, 95% of control): mutant 9, the carry into bits 31:24
  of the BYTES_OUT counter, which needs 2^24 code bytes; mutant 11, an
  always-open clock gate that only the white-box bench of the own checks
  catches; and mutant 97 (control), which run tests-1 proved equivalent but
  whose proof did not finish within sign-off.
- The block's IR-drop share of 2% stands as a goal, since the sign-off
  command refuses a second `ir_drop_pct` limit. It passes at 1.63% (A0, B0)
  and 1.77% (grade).
- Paths through the SRAM macros rest on their typical-only timing view with a
  10% derate, so their slack is an estimate.
- A0's core_clk port-register skew keeps 1.4 ps of margin (40.2 of 41.6 ps
  by the project's check).
- The planned size of about 48,000 cells is not reached (35,345 placed on A0,
  40,921 on the grade), and nothing was added to reach it.
- The CORE_IN_RESET count for a reset release late in the cfg_clk cycle is
  derived and not simulated.
- A0's route stage reads its routed wires with crosstalk, so its stage
  reports read setup at -94.1 ps. A0's layout stays as released; its
  hand-off views no longer take that aim.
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
| `bash .ci/run` | The test command: model tests, bench, coverage and mutants, the white-box bench, synthesis through placement, equivalence, early sign-off and the floorplan check, and the grade's synthesis, placement, early sign-off and floorplan check |
| `make synth place cts route finish` | Builds the A0 layout stage by stage into `build/pnr/` |
| `make eco` | Runs the B0 ECO on the routed A0 database into `build/eco/` |
| `make g5600_TARGET` | Runs TARGET (`synth`, `place`, `layout`, `early`, `own_checks`, ...) in the 5600 grade's build, `build/g5600/`, with the settings of `flow/grades.mk` |
| `make handoff` | Writes the hand-off views of both revisions and the grade into `build/handoff/a0/`, `b0/` and `5600/` |
| `make signoff` | Builds both revisions and the grade, signs all three levels off, proves B0 equal to A0, runs the project's own checks on each layout and writes the hand-off views |
| `make own_checks` | Scan flush, four-state reset check, white-box bench, clock slew and port skew, SLVT and hold-buffer share, latency, latency trace |

`build/` should be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, reset-release counts and the outcome of every request that meets another.
- [doc/design_review.rst](doc/design_review.rst): the review table and the test or run that covers each finding.
- [doc/integration.rst](doc/integration.rst): the two revisions, the 5600 grade, the hand-off views and the pin order file.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something.
