# bentong-mau: match-action processor cluster

`mau_cluster` is one of the 80 match-action processor clusters of a 12.8 Tb/s
switch. It takes 256-bit packet header vectors from the parser as two 128-bit
beats, runs each through a compiled match-action schedule on one of five
processors, and returns the updated vectors in order to the deparser, one
header every two cycles. Lookups reach four exact-match ways and their action
banks through a shared crossbar, and the tables, the schedule and a March C-
memory BIST are reached over AHB-Lite on the 250 MHz fabric clock. The block
is one flat ASAP7 layout with staggered-shift full scan, about 50,000 cells
and 13 SRAM macros. Release 1.3 is the current one: release 1.2's 1.2 GHz
speed grade (the core clock at 0.833 ns in functional and BIST mode, 1.0 GHz
from the tester in the scan modes) on the same outline, pins and port
budgets, with the processors' pipeline registers and the command-only
registers behind clock gates, for a third less power in the cells over
steady traffic.

![Routed layout, cells and macros](doc/mau_cluster_layout.png)

**Release 1.3, signed off.** `make signoff` from a clean clone of commit
06445ad, with an empty build folder, synthesized the sources, built the
layout to GDS and its views, and ran the whole sign-off command on
`signoff/mau_cluster.toml`, which ended `SIGNOFF PASS` with every goal met
(period, setup at SS at least +30 ps, cells' power at most 23.39 mW), and
the project's own checks, which all passed (run 61). The release run,
`signoff run signoff/mau_cluster.toml --release` at the release commit
73a33d3 on run 61's build, ended `SIGNOFF PASS` with nothing open and all 17
recorded figures equal to `runs/signoff.csv` (run 63).
Sign-off's power is now taken over steady traffic alone, 19,450 to
21,250 ns of its workload run: there the cells draw 18.16 mW against
release 1.2's 27.52 mW (-34.0%), and the block 103.31 mW against 112.69 mW.
Fifty clock gates carry the saving: 35 on the processors' seven pipeline
stages, which hold a lookup in a fifth of the cycles, and 15 on registers
that change only on a command. The tree's skew bound no longer pads it by a
level, and the `clk` insertion delay fell by 50 to 59 ps at SS, to which
the chip must balance its trees again; `hclk`'s rose by 43 ps. Every signal
pin stands where release 1.2 has it, and the LEF is release 1.2's byte for
byte. The record is `runs/power_recovery.rst`, and the release note, with
release 1.2 over steady traffic against release 1.3, is `doc/release.rst`.
Release 1.2's notes gave its power (102.2 mW) and drop share (0.88 points)
averaged over the whole workload run, BIST and loading included; over
steady traffic it draws 112.69 mW and leaves 0.72 points.

**Release 1.2.** Release 1.2 is signed off at 1.2 GHz (runs 45 and 46) and
stays buildable from its release commit 777a50c, where its lock check
still passes (`signoff run --only lock` there, run 62), since the lock did
not change.

**Release 1.1.** Release 1.1 kept release 1.0's RTL and outline, added
spare-cell islands to the base layers, and added the BIST-end interrupt in
metal alone (runs 27 to 31). It stays buildable from its release commit
6e61a4b (`doc/release.rst`, section 3.8). Its sign-off's lock check now
fails there, because the lock holds the present bench and model, which
neither later release changed.

The bench and model are those of commit 6458d2f. `make bench-ratios` at
commit 337d184 passed every run at nine pairs of periods (clk 0.8, 0.833
and 1.0 ns against hclk 3.96, 4.0 and 4.04 ns), and the bench checks the
same-cycle rules of `CONFLICT`, `CONFLICT_COUNT` and `BIST_END` in exact
core cycles (`runs/bench_clock_ratios.rst`). Periods between those pairs
were not run.

## Targets and results

Figures come from run 61 (commit 06445ad, `make signoff` from a clean
checkout), from sign-off's report or, where the source says so, from the
project's own checks on the same layout. The run table and the records are
in `runs/`, and the recorded figures in `runs/signoff.csv`. Figures that
pass through the SRAMs rest on their typical-only Liberty, derated by 10%,
and are estimates, as are all power and drop figures.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | 0.833 ns (1.2 GHz) in func and bist; 1.0 GHz from the tester in shift and capture | +0.074 ns func and bist (`hdr_out_ready` into the collector), +0.194 ns shift and capture; `period_ns` 0.833 against the goal of 0.8334 | sign-off run 61 | met |
| Setup margin kept | at least +30 ps at SS in every mode (goal) | +74.0 ps (release 1.2: +63.4 ps, run 45 at commit 4f66f92) | sign-off run 61 (goal) | met |
| Hold at FF, 10 ps uncertainty, all modes | slack >= 0 | +0.011 ns func and bist, +0.010 ns shift and capture (FF); +0.030 ns at SS | sign-off run 61 | met |
| Cells' power over steady traffic | at least 15% below release 1.2's 27.52 mW: at most 23.39 mW (goal) | 18.16 mW (-34.0%); block 103.31 mW, macros 85.15 mW | sign-off run 61; baseline run 59 (release 1.2's layout rebuilt at commit 258652e, power window of commit a64c65b) | met |
| Fabric clock | 250 MHz, asynchronous | timed in every mode; crossings check 15 of 15 | sign-off run 61 | met |
| Scan shift | 250 MHz, four groups 1 ns apart | each group clock 4.000 ns in period, group k k ns after group 0; scan_en taken one group edge apart | own scan-sim, run 61 | met |
| Scan chains | 16, balanced within 5% | 11,422 scan flops, 695 to 725 on a chain (4.3%); 124 spare flops on no chain | own scan-sim, run 61 | met |
| Port budgets and drivers | specification's limits, in ns | sdc and constrained checks pass | sign-off run 61 | met |
| Outline | 1.4:1, die at most 36,847 um2 | die 227.07 x 162.27 um (1.399:1), 36,847 um2 | sign-off run 61 (goal) | met, fixed at RTL freeze |
| Utilization | 56% within 2 points | 55.9% (sign-off) | sign-off run 61 | met |
| Pin edges | header in west, out east, rest south | 131 west, 131 east, 133 south; every signal pin at release 1.2's position, LEF equal to release 1.2's | LEF check of the views, run 61 | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7 | sign-off run 61 | met |
| Global route overflow | none before detailed routing | 0 gcell edges after the route that follows repair (1 after the first, which only feeds repair) | global route stage, run 61 | met |
| Spare cells | about 1 to 2% of cell area, each kind within reach | 62 islands, 1,364 cells, 166.3 um2 (1.97%); every logic cell within 25.3 um of an island | spare stage, run 61 | met |
| SLVT share | at most 35% of cells | 2.32% (1,349 of 58,030) | own vt-share, run 61 | met |
| Hold buffers | under 8% of cell area, all modes | 3.35% (3,844 cells, 305.4 of 9,107.4 um2) | own hold-buffers, run 61 | met |
| Static drop, functional workload | 3% at 1.25x | sign-off 1.62% VSS at 1x (103.31 mW, steady traffic), 2.03% scaled to 1.25x, 0.97 points left to the chip; own check 1.53% VSS, 1.42% VDD at 1.25x | sign-off and own func-ir, run 61 | met |
| Static drop, shift | 3% at 1.25x | 0.47% VDD, 0.45% VSS | own shift-ir, run 61 | met |
| Power window | steady traffic alone | 2,158 cycles, 1,079 headers, every bank read in every cycle, in sign-off's run | own power-window, run 61 | met |
| Throughput | 2.0 cycles a packet (600 Mpackets/s at 1.2 GHz) | 2.0 | sign-off run 61 (bench workload run) | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items (12 runs); 99.7% and 99.0%; 30 of 30 and 20 of 20 | sign-off run 61 | met |
| Bench at other clock ratios | every run at clk 0.80 to 1.0 ns and hclk 3.9 to 4.1 ns | 135 of 135 runs at nine pairs of periods | `make bench-ratios`, commit 337d184 (before the gates) | met at the pairs run; not run on the gated RTL |
| Gate-level bench (BIST included) | synthesized and final netlists, four starts | 24 of 24 | sign-off run 61 | met |
| Memory BIST | passes on the final netlist | 13 of 13 macros | own bist-sim, run 61 | met |
| Equivalence | final netlist equal to synthesis and RTL | equiv and rtl checks pass (functional mode, scan held off) | sign-off run 61 | met |
| DRC | no class beyond a stock block's | 0 beyond the stock markers | sign-off run 61 | met |
| LVS | clean | pass | sign-off run 61 | met |
| Structure | no latch, loop or unlisted unread input | 7 of 7 | sign-off run 61 | met |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | committed LEF and Liberty equal the rebuilt ones | sign-off run 61 (rebuilt) | met |
| Size | about 50,000 cells | 47,815 synthesized (sign-off's count), 58,030 placed, spares included | sign-off run 61 | five processors, see the plan |

The record `runs/power_recovery.rst` gives the report lines of run 61. The
maps `doc/ir_map_func.png` and `doc/ir_map_shift.png` show the static drop
of both workloads at 1.25 times their power on run 61's layout; their label
reads "with local changes" because the run had just written its figures to
`runs/signoff.csv`.
The pictures in `doc/` are generated and committed: the layout by `make
doc/mau_cluster_layout.png` and the maps by `make own-checks-final`.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | the specification: ports, framing, processing, tables, registers, resets, test |
| `doc/plan.rst` | units, pipeline, memories, clocks by mode, crossings, synchronizers and port budgets, clock tree and scan chains, floorplan, channels, spare cells, power budget and metal-only changes, from the final figures |
| `doc/release.rst` | releases 1.3, 1.2, 1.1 and 1.0: commits, sign-off and release runs, views, known limitations and how each is rebuilt |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | views, placement on the bump grid, clocks, test and drop share for the chip |
| `tb/README.rst` | testbench runs and what they check |
| `eco/README.rst` | how a change in metal is added: patches, spare cell map and targets |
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
checks with `signoff/mau_cluster.toml`, reads the metal ECO's
configuration, and plants eight faults that the bench or an RTL assertion
must catch (`make bench-faults`). While `eco/` holds a patch it also runs the design, bench,
coverage and mutant checks on the patched copy of the sources. Beside those
it runs synthesis through global placement with the floorplan and scan
check, every mode's constraints read through the flow's query check, the
trial global route and the drop estimate, the equivalence check of the
placed netlist against the RTL, and the early sign-off of every mode on the
placed layout. It ends with a count of passed and failed steps.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make layout` | floorplan, scan swap, grid, placement and chain stitching |
| `make final` | spare cells, clock tree, routing, the post-route repair stage, fill, GDS and the views of the base layout |
| `make views-commit` | copies the base layout's LEF and Liberty into `views/`, after a final run |
| `make signoff` | the base layout to GDS, the whole sign-off command on `signoff/mau_cluster.toml` with `--record`, and the own checks on it; then `make signoff-eco` while `eco/` holds a patch |
| `make eco-sources` | the copy of the sources in `build/eco` with the patches of `eco/` applied |
| `make synth-eco` | the netlist of that copy, the metal ECO's equivalence reference |
| `make eco-final` | the base layout, then the metal ECO stage on its spare cells with the map in `flow/settings/metal_eco.tcl`, with its GDS and views in `build/eco/layout`; with no change it is the base layout |
| `make signoff-eco` | the ECO layout to GDS, the whole sign-off command on `signoff/mau_cluster_eco.toml` with `--record`, and the own checks on it |
| `make eco-views-commit` | copies the ECO layout's LEF and Liberty into `views/`, for a release that carries a change |
| `make own-checks-final` | scan shift, reset X check, memory BIST, SLVT share, hold buffers, the drop of both workloads and the power window on the routed base layout (`make eco-own-checks` on the ECO layout) |
| `make power-window` | the workload run as sign-off makes it for its power, in Verilator, which must hold steady traffic throughout the power window of the sign-off configuration |
| `make check-faults` | each own check on a faulty input, where it must fail |
| `make bench-faults` | eight faults planted in a copy of the RTL, each of which one bench run must fail on |
| `make late-sync` | every bench run once for each synchronizer of the RTL, with that synchronizer's first flop one destination edge late, on the RTL alone, outside sign-off and CI |
| `make path-groups` | the worst paths of each group and the endpoint slack histogram of a stage (`PATHS_DB`) |
| `make sram-offsets` | each SRAM clock pin against the registers' mean clock arrival at SS on the routed layout |
| `make bench-ratios` | every bench run, and the random run at three more seeds, at nine pairs of clock periods |
| `make tools-check` | the commands that the build calls and the ASAP7 platform are present |

## Open items

Every target in the table is met by release 1.3, and `signoff/pending` is
empty. What stays open is below.

- The bench takes the fourth edge of the crossing window for every
  transfer and compares transfers only with each other. A synchronizer
  that resolves one edge late is run on the RTL alone (`make late-sync`),
  and netlists are not run with it. There the pipeline run fails with the
  acknowledge synchronizer late, on the bench's table plan, which the same
  run also misses at seed 6 with no late edge (`tb/README.rst`, section 7).
- The bench passes several random draws as the arguments of one call,
  whose order of evaluation the language leaves open. The project's
  simulator and sign-off's Verilator take them in opposite orders, so the
  same seed loads other schedules, tables and programs in each (86 against
  206 table commands), and the workload reaches steady traffic at 10,375 ns
  in one and 19,350 ns in the other. The power window is read from
  sign-off's run and checked there (`make power-window`, in Verilator);
  the own functional drop check takes the same span of steady traffic in
  its own run, 10,450 to 12,250 ns, not the same ns as sign-off's window.
- The power window check runs the RTL with two-state models of the five
  cells that the RTL instantiates, which takes sign-off's course exactly.
  The final netlist, or the RTL, with the platform's cell models took
  another course in Verilator (180 table commands, 17 us), which was not
  traced.
- Two steps of the power plan were not made, each budgeted under 1% of the
  cells' power: fewer hold cells on scan paths (3,129 cells, 0.14 mW over
  steady traffic) and a post-route Vt swap to RVT (at most 0.05 mW).
- The views' `clk` insertion delay fell by 50 to 59 ps at SS and 30 to
  33 ps at FF, and `hclk`'s rose by 43 ps at SS and 22 to 25 ps at FF,
  against release 1.2; the chip must balance its trees to release 1.3's
  views (`doc/integration.rst`, section 1.3). The later `hclk` arrival
  comes from the AHB slave's placement, now at a mean of (54, 62) um
  against (84, 10) um next to its south-edge pins in release 1.2, which
  lengthens the fabric tree's wires; why the placer moved it was not
  traced.
- `make bench-ratios` was last run at commit 337d184, before the clock
  gates; the gated RTL was run at the sign-off configuration's pairs only.
- Figures through the SRAMs, and all power and drop figures, rest on the
  macros' typical-only views and are estimates. Sign-off prices the macros
  at 85.1 mW of its 103.31 mW, the own functional check at the
  specification's read energy, 40.2 mW at 1.2 GHz.
- The setup margin of the grade is set by the header ports: `hdr_out_ready`
  into the collector (+74 ps), where the neighbours' budgets take more
  than half of the 0.833 ns period. The hold margin at FF is 10 to 11 ps,
  on a collector entry's scan input in func and bist and on `ahb_hresetn`
  into the AHB slave in shift and capture.
- The global route ends with no overflow only after the whole route that
  follows the repair on global routes; the first route leaves one gcell
  edge one track over (at x 82 um, y 85 um in run 61).
- In release 1.1 the three registers of the metal ECO are spare flip-flops
  on no scan chain, so at most 138 stuck-at fault sites (0.03%) lose scan
  coverage there. No ATPG was run in any release.
