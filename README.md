# bentong-mau: match-action processor cluster

`mau_cluster` is one of the 80 match-action processor clusters of a 12.8 Tb/s
switch. It takes 256-bit packet header vectors from the parser as two 128-bit
beats, runs each through a compiled match-action schedule on one of five
processors, and returns the updated vectors in order to the deparser, one
header every two cycles. Lookups reach four exact-match ways and their action
banks through a shared crossbar, and the tables, the schedule and a March C-
memory BIST are reached over AHB-Lite on the 250 MHz fabric clock. The block
is one flat ASAP7 layout at 1.0 GHz with staggered-shift full scan, about
50,000 cells and 13 SRAM macros.

![Routed layout, cells and macros](doc/mau_cluster_layout.png)

**Release 1.0, signed off.** `make signoff` from a clean checkout of commit
26d9ee1 rebuilt every stage to GDS, ran the whole sign-off command, which
ended `SIGNOFF PASS` (run 24), and ran the project's own checks, which all
passed. The release run, `signoff run signoff/mau_cluster.toml --release`
at the release commit 0d21525, also ended `SIGNOFF PASS` with nothing open
(run 25). The release note is `doc/release.rst`. The RTL and the outline
are frozen.

## Targets and results

Figures come from run 24 (commit 26d9ee1, `make signoff` from a clean
checkout), from sign-off's report or, where the source says so, from the
project's own checks on the same layout. The run table and the records are
in `runs/`, and the recorded figures in `runs/signoff.csv`. Figures that
pass through the SRAMs rest on their typical-only Liberty, derated by 10%,
and are estimates, as are all power and drop figures.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | 1.0 GHz | +0.137 ns func and bist, +0.136 ns shift and capture | sign-off run 24 | met |
| Hold at FF, 10 ps uncertainty, all modes | slack >= 0 | +0.012 ns in every mode (FF), +0.032 ns at SS | sign-off run 24 | met |
| Fabric clock | 250 MHz, asynchronous | timed in every mode; 16 crossings listed | sign-off run 24 | met |
| Scan shift | 250 MHz, four groups 1 ns apart | each group clock 4.000 ns in period, group k k ns after group 0; scan_en taken one group edge apart | own scan-sim, run 24 | met |
| Scan chains | 16, balanced within 5% | 695 to 724 flops (4.2%), groups 2,780 to 2,894 | own scan-sim, run 24; floorplan check in CI at dab2bb6 | met |
| Port budgets and drivers | specification's limits | sdc and constrained checks pass | sign-off run 24 | met |
| Outline | 1.4:1, die at most 36,847 um2 | die 227.07 x 162.27 um (1.399:1), 36,847 um2 | sign-off run 24 (goal) | met, fixed at RTL freeze |
| Utilization | 56% within 2 points | 54.5% cells and macros over core, 55.0% with taps (sign-off's 55.0%) | finish stage and sign-off, run 24 | met |
| Pin edges | header in west, out east, rest south | 131 west, 131 east, 133 south | LEF check of the views, run 24; floorplan check in CI at dab2bb6 | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7 | sign-off run 24 | met |
| Global route overflow | none before detailed routing | 0 gcell edges at both passes | global route stage, run 24 | met |
| SLVT share | at most 35% of cells | 1.47% (806 of 54,932) | own vt-share, run 24 | met |
| Hold buffers | under 8% of cell area, all modes | 3.16% (3,523 cells, 277.7 of 8,792.2 um2) | own hold-buffers, run 24 | met |
| Static drop, functional workload | 3% at 1.25x | 1.34% VSS, 1.19% VDD at 1.25x (70.1 mW); sign-off 1.36% at 1x (85.1 mW) | own func-ir and sign-off, run 24 | met |
| Static drop, shift | 3% at 1.25x | 0.43% VDD, 0.42% VSS (24.5 mW) | own shift-ir, run 24 | met |
| Throughput | 2.0 cycles a packet | 2.0 | sign-off run 24 (bench workload run) | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 15 of 15 items; 99.7% and 99.6%; 29 of 30 and 20 of 20 | sign-off run 24 | met |
| Gate-level bench (BIST included) | synthesized and final netlists, four starts | 22 of 22 | sign-off run 24 | met |
| Memory BIST | passes on the final netlist | 13 of 13 macros; a planted stuck bit fails action bank 2 alone | own bist-sim, sign-off faults, run 24 | met |
| Equivalence | final netlist equal to synthesis and RTL | equiv and rtl checks pass (functional mode, scan held off); placed netlist proved equal to the RTL | sign-off run 24, equivalence check in CI at dab2bb6 | met |
| DRC | no class beyond a stock block's | 0 beyond the stock markers | sign-off run 24 | met |
| LVS | clean | pass | sign-off run 24 | met |
| Structure | no latch, loop or unlisted unread input | 7 of 7 (burst, protection and HTRANS[0] listed with reasons) | sign-off run 24 | met |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | built; committed LEF and Liberty equal the rebuilt ones | sign-off run 24 (rebuilt) | met |
| Size | about 50,000 cells | 46,550 synthesized, 54,932 placed | sign-off run 24 | five processors, see the plan |

The record `runs/signoff_clean_checkout.rst` gives the report lines of runs
23 and 24. The maps `doc/ir_map_func.png` and `doc/ir_map_shift.png` show the
static drop of both workloads at 1.25 times their power on the final layout.
The pictures in `doc/` are generated and committed: the layout by `make
doc/mau_cluster_layout.png` and the maps by `make own-checks-final`.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | the specification: ports, framing, processing, tables, registers, resets, test |
| `doc/plan.rst` | units, pipeline, memories, clocks, clock tree and scan chains, floorplan, channels and power budget, from the final figures |
| `doc/release.rst` | release 1.0: commits, sign-off and release runs, views and known limitations |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | views, placement on the bump grid, clocks, test and drop share for the chip |
| `tb/README.rst` | testbench runs and what they check |
| `runs/index.rst` | the table of layout runs and the record of each run that decided something |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools that `tools/README.rst` lists, with the
ASAP7 platform under `$FLOW_HOME`. The build folder `build/` may be a link to
a larger disk.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, synthesis through global placement with the floorplan and
scan check, every mode's constraints read through the flow's query check,
the trial global route and the drop estimate, the equivalence check of the
placed netlist against the RTL, and the early sign-off of every mode on the
placed layout. It ends with a count of passed and failed steps.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make layout` | floorplan, scan swap, grid, placement and chain stitching |
| `make final` | clock tree, routing, the ECO stage, fill, GDS and the hand-off views |
| `make views-commit` | copies the built LEF and Liberty into `views/`, after a final run |
| `make signoff` | everything to GDS, the whole sign-off command with `--record`, and the own checks |
| `make own-checks-final` | scan shift, reset X check, memory BIST, SLVT share, hold buffers and the drop of both workloads on the routed layout |
| `make check-faults` | each own check on a faulty input, where it must fail |
| `make tools-check` | the commands that the build calls and the ASAP7 platform are present |

## Open items

Every target in the table is met, and no `signoff/pending` or
`tb/pending` file is needed, since nothing fails. What stays open is below.

- One mutant (the reset value of a BIST comparator's flag) survives, and no
  port behaviour can show it (`tb/README.rst`, section 5).
- Figures through the SRAMs, and all power and drop figures, rest on the
  macros' typical-only views and are estimates.
- The global route's tightest area is 122% of what detailed routing can
  fill, in the crossbar channel; it routes clean today.
