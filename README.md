# linosa-sce

linosa-sce is one instance of a database accelerator's static symbol-table
string encoder. It takes a column of strings on a 64-bit AXI4-Stream with
their lengths on a separate stream, replaces each greedy longest match
against a host-loaded table of up to 255 symbols (1 to 8 bytes) by a one-byte
code, escapes the bytes that match nothing, and sends the codes on a 128-bit
AXI4-Stream with each string's compressed length on a second stream. It
encodes one 8-byte window per cycle at 1.2 GHz. The block is implemented flat
in ASAP7 as a 5:1 strip with 13 SRAM macros.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout of run release-3: the eight lookup macros in
facing pairs across the west half, the chain and compactor logic in the
middle, and the four output-buffer macros in one row at the south-east.

## Targets and results

The table gives each target of the specification's requirements against the
measured result and the run that measured it. Figures come from commit
1f2fc12 (run release-3, a clean checkout through `make signoff`) unless the
row names another run. Runs are described in [runs/](runs/runs.rst).

| Target (specification) | Limit | Result | Run |
|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C), 5% OCV, 25 ps uncertainty | 833 ps, slack >= 0 | +45.0 ps (TT +178, FF +223) | release-3 |
| Hold at SS and FF, A0 uncertainty 5 ps | slack >= 0 | +30.3 ps SS, +7.9 ps FF | release-3 |
| Hold at SS and FF, B0 uncertainty 10 ps | slack >= 0 | +25.3 ps SS, +2.9 ps FF (before any ECO) | b0-start |
| Data-net transition at SS, A0 | 120 ps | met (sign-off electrical passes) | release-3 |
| Data-net transition at SS, B0 | 90 ps | 58 nets over, worst 117.2 ps (ECO not written) | b0-start |
| Clock-net transition at SS | 60 ps | 55.7 ps | release-3, own check |
| Port budgets (300 / 320 / 450 ps, 2.5 ns) | as stated | met in func and shift | release-3 |
| Port-register skew | 41.6 ps | 39.4 ps (own check), 31.7 ps (sign-off) | release-3 |
| Static IR drop per rail | 3% in all, 2% for the block | 1.63% | release-3 |
| SLVT share | 35% of cells | 0% | release-3, own check |
| Hold buffers after the ECO | 8% of cell area | 0.57% on A0 (ECO not written) | release-3, own check |
| Latency, input beat to output-buffer write | 13 cycles | 13 cycles | release-3 bench, own check |
| Throughput | one 8-byte window per cycle | 0.9997 windows per cycle | release-3 bench |
| Outline | 5:1 from 48% utilization | 449.55 x 89.91 um, 48.1% at floorplan | release-3 |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | release-3 |
| Size | about 48,000 cells as placed (estimate) | 25,371 synthesized, 35,345 placed | release-3 |
| Power at the workload | not limited | 82.0 mW, of it 75.7 mW in the macro models | release-3 |
| Router markers, DRC, LVS | none | 0, 0, clean | release-3 |

## Status

The RTL is frozen at commit 67c6894 (with the bench additions after it), and
the outline is frozen at 449.55 x 89.91 um (die area 40,419 um2), derived from
that netlist at 48% utilization by the specification's definition.

Closed:

- A0 sign-off. Run release-4, `make signoff` on a clean checkout of commit
  bb99c03, ended in `SIGNOFF PASS linosa_sce: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults`, and the project's own checks all
  passed. Its layout and figures equal those of release-3 (commit 1f2fc12),
  which the table quotes; release-3 failed only on a pending row that no
  check needed any more.
- The project's own checks: scan flush through all eight chains, the
  four-state reset check, clock slew at SS, port-register skew, SLVT and
  hold-buffer share, latency, and the floorplan check in CI.
- Bench: twelve runs, 100% of lines and branches, mutants 27 of 30 and
  20 of 20.

Open:

- The B0 ECO is not written. Its starting figures are in run b0-start: 58
  data nets over 90 ps at SS and no hold failure at 10 ps uncertainty. The B0
  database, its sign-off configuration and its hand-off views do not exist.
- The planned size of about 48,000 cells is not reached: OFFSETS is at its
  upper bound of 8, and the design places about 35,000 cells. Nothing was
  added to reach the estimate. The locked size of 96,000 cells is twice the
  specification's estimate and is listed in `signoff/pending`.
- Three mutants survive: an always-open clock gate whose extra loads nothing
  uses, the replica index of a table read (all replicas always hold the same
  row), and the reset synchronizer's first stage (no release-to-ready cycle
  count is specified).
- Paths through the SRAM macros rest on their typical-only timing view with a
  10% derate, so their slack is an estimate.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest. All tool-specific files are in [tools/](tools/).

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model tests, bench, coverage and mutants, synthesis through placement, equivalence, early sign-off and the floorplan check |
| `make synth place cts route finish` | Builds the layout stage by stage into `build/` |
| `make handoff` | Builds the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) into `build/handoff/` |
| `make signoff` | Rebuilds everything, runs the sign-off command and the project's own checks |
| `make own_checks` | Scan flush, four-state reset check, clock slew and port skew, SLVT and hold-buffer share, latency |

`build/` should be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of every request that meets another.
- [doc/design_review.rst](doc/design_review.rst): the review table and the test or run that covers each finding.
- [doc/integration.rst](doc/integration.rst): notes for the chip integration.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something.
