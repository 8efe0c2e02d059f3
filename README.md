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
stepping's hold and transition limits.

![Routed layout](doc/images/layout.png)

The picture shows the routed A0 layout of run release-5: the eight lookup macros
in facing pairs across the west half, the chain and compactor logic in the
middle, and the four output-buffer macros in one row at the south-east.

## Targets and results

The table gives each target of the specification's requirements against the
measured results of both revisions. Figures come from run release-5, a clean
checkout of commit 75dc3db built and signed off by one `make signoff`,
unless the row names another run. Runs are described in
[runs/](runs/runs.rst).

| Target (specification) | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | 833 ps, slack >= 0 | +45.0 ps (TT +176.3, FF +221.9) | +45.0 ps (TT +175.3, FF +221.5) | release-5 |
| Setup in shift mode at SS (100 MHz) | slack >= 0 | +5.27 ns | +5.27 ns | release-5 |
| Hold at SS and FF, A0: 5 ps uncertainty | slack >= 0 | +30.3 ps SS, +7.9 ps FF | met (B0 limits are tighter) | release-5 |
| Hold at SS and FF, B0: 10 ps uncertainty | slack >= 0 | +25.3 ps SS, +2.9 ps FF (report only) | +26.6 ps SS, +6.3 ps FF | release-5, b0-eco |
| Data-net transition at SS | A0 120 ps, B0 90 ps | 117.2 ps worst, 0 over 120 (58 over 90) | 82.5 ps worst, 0 over 90 | release-5, b0-eco |
| Clock-net transition at SS, every input pin of a clock net | 60 ps | 57.9 ps (own check) | 58.0 ps (own check) | release-5 |
| Clock-pin transition at the sinks | 60 ps | 52.3 ps at TT (sign-off) | 52.3 ps at TT (sign-off) | release-5 |
| Port budgets (300 / 320 / 450 ps, 2.5 ns) | as stated | met in func and shift | met in func and shift | release-5 |
| Port-register skew, core_clk | 41.6 ps | 40.2 ps (own check), 32.1 ps (sign-off) | 39.9 ps (own), 31.9 ps (sign-off) | release-5 |
| Static IR drop per rail | 3% (locked), 2% block share (goal) | 1.63% | 1.63% | release-5 |
| ECO size, instances added, resized, moved or removed | 5% of A0's 43,872 | n/a | 352, 0.80% (frozen check) | release-5, b0-eco |
| Hold buffers | 8% of standard-cell area | 0.57% (398) | 0.63% (443) | release-5, own check |
| SLVT share | 35% of cells | 0% | 0% | release-5, own check |
| Frozen B0 parts: outline, pins, pin order, ports, clock tree, logic | no change | n/a | 0 changes; macros checked by the ECO stage | release-5 |
| Equivalence, B0 netlist to A0 netlist | proved | n/a | EQUIVALENT | release-5 |
| Latency, input beat to output-buffer write | 13 cycles | 13 cycles | 13 cycles | release-5 bench, own check |
| Throughput | one 8-byte window per cycle | 0.9997 windows per cycle, no lost cycle | same | release-5 bench, tests-1 |
| Outline | die area at most 40,420 um2, aspect 4.99 to 5.01 | 449.55 x 89.91 um, 40,419 um2, 5.00 | same (frozen) | release-5 |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | same | release-5 |
| Size | locked ceiling 96,000 cells (twice the estimate of about 48,000); synthesized netlist at most 1.5 times it; planned size corrected to about 35,000 placed | 25,371 synthesized, 35,345 placed | 35,482 placed | release-5 |
| Power at the workload | not limited | 82.0 mW, of it 75.7 mW in the macro models | 82.0 mW | release-5 |
| Router markers, DRC, LVS | none | 0, 0, clean | 0, 0, clean | release-5 |
| Bench, coverage, mutants | 100% lines and branches; mutants 85% all, 70% control | 100%, 100%; 28 of 30, 19 of 20 | same | release-5 |

Release-5 took 59 minutes on 8 threads for both revisions, with a largest
process of 9.1 GB and at most 18.9 GB of the machine's memory in use (other
jobs included).

## Status

Release 1.0 is commit 7f88b1f. On the layouts of release-5, `signoff run
--release` ended in `SIGNOFF PASS linosa_sce: 29 passed` and `SIGNOFF PASS
linosa_sce_b0: 30 passed` (run release-1.0). Both revisions are signed off.

The RTL is frozen at commit 67c6894, with bench additions after it, and the
outline is frozen at 449.55 x 89.91 um (die area 40,419 um2). The locked
limits hold the outline as goals on die area and aspect.

Closed:

- A0 and B0 sign-off. Run release-5, one `make signoff` on a clean checkout
  of commit 75dc3db, built A0, signed it off, ran the B0 ECO, proved B0 equal
  to A0, signed B0 off, ran the project's own checks on both layouts and
  wrote both sets of hand-off views. It ended in `SIGNOFF PASS linosa_sce:
  28 passed` and `SIGNOFF PASS linosa_sce_b0: 29 passed`, with the own checks
  6 of 6 on each layout. Its figures are in `runs/signoff.csv`.
- The B0 ECO (`flow/eco.tcl`, run b0-eco): a scripted stage on the routed A0
  database with the B0 constraints (`constraints/b0.sdc` after each mode's A0
  file). Its sign-off configuration freezes outline, pins, pin order, ports,
  clock tree and logic against the A0 DEF, and bounds the instance share by a
  goal. The stage stops on any macro that moved or turned, and the scan flush
  runs on the B0 netlist with A0's chain list.
- Hand-off views of both revisions in `build/handoff/a0/` and
  `build/handoff/b0/` (GDS, netlist, SPEF and Liberty for each corner, LEF,
  SDC for each mode, pin order file). The two pin order files are identical.
- Clock-net transition at the tree's own buffer inputs (finding P3 of the
  design review, run clock-nets). The route stage sizes the drivers of clock
  nets over 56 ps on extracted wires, and every clock-net input pin now meets
  60 ps (57.9 ps on A0, 58.0 ps on B0).
- The outline goals of the locked limits (die area, aspect) pass on both
  levels.
- Bench additions (run tests-1): exact reset-release counts, a streaming
  assertion across string and column boundaries, and a white-box build with
  probes of every clock gate and of the table replicas, which the project's
  own checks and CI run.

Open:

- Three mutants of the sign-off's draw survive, each with its reason (run
  tests-1). Mutant 9 is the carry into bits 31:24 of the BYTES_OUT counter,
  which needs 2^24 code bytes, far beyond the bench's time. Mutant 11 is an
  always-open clock gate whose extra loads nothing reads. The white-box bench
  catches it, but the sign-off's bench may not reach inside the design.
  Mutant 97 (control) was proved equivalent in run tests-1, but its proof
  did not finish in release-5, so it counts there as a survivor. The
  replica-index mutant is not in the frozen RTL's draw, and the white-box
  bench catches it on a copy of the RTL.
- The block's IR-drop share of 2% cannot be written as a limit: the sign-off
  command refuses `[limits] ir_drop_pct = 2` because the locked limits already
  set it (to 3%). It stands as a goal in `signoff/linosa_sce.common.toml`,
  which passes at 1.63%.
- Paths through the SRAM macros rest on their typical-only timing view with a
  10% derate, so their slack is an estimate.
- The core_clk port-register skew keeps 1.4 ps of margin (40.2 of 41.6 ps by
  the project's check). The clock-net repair moved it by 0.8 ps.
- The planned size of about 48,000 cells is not reached. OFFSETS is at its
  upper bound of 8, the design places about 35,000 cells, and nothing was
  added to reach the estimate.
- The CORE_IN_RESET count for a reset release late in the cfg_clk cycle (3
  edges) is derived and not simulated.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest. All tool-specific files are in [tools/](tools/).

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model tests, bench, coverage and mutants, the white-box bench, synthesis through placement, equivalence, early sign-off and the floorplan check |
| `make synth place cts route finish` | Builds the A0 layout stage by stage into `build/pnr/` |
| `make eco` | Runs the B0 ECO on the routed A0 database into `build/eco/` |
| `make handoff` | Writes the hand-off views of both revisions into `build/handoff/a0/` and `build/handoff/b0/` |
| `make signoff` | Builds both revisions, signs A0 and B0 off, proves B0 equal to A0, runs the project's own checks on both and writes the hand-off views |
| `make own_checks` | Scan flush, four-state reset check, white-box bench, clock slew and port skew, SLVT and hold-buffer share, latency |

`build/` should be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, reset-release counts and the outcome of every request that meets another.
- [doc/design_review.rst](doc/design_review.rst): the review table and the test or run that covers each finding.
- [doc/integration.rst](doc/integration.rst): the two revisions, the hand-off views and the pin order file.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something.
