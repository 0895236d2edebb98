# bentong-mau: match-action processor cluster

`mau_cluster` is one of the 80 match-action processor clusters of a 12.8 Tb/s
switch. It takes 256-bit packet header vectors from the parser as two 128-bit
beats, runs each through a compiled match-action schedule on one of five
processors, and returns the updated vectors in order to the deparser, one
header every two cycles. Lookups reach four exact-match ways and their action
banks through a shared crossbar, and the tables, the schedule and a March C-
memory BIST are reached over AHB-Lite on the 250 MHz fabric clock. The block
is one flat ASAP7 layout with staggered-shift full scan, about 50,000 cells
and 13 SRAM macros. Release 1.4 is the current one: release 1.3's RTL and
1.2 GHz grade (the core clock at 0.833 ns in functional and BIST mode,
1.0 GHz from the tester in the scan modes, clock gates on the processors'
pipeline registers) on the same outline, pins and port budgets, as a drop
for chip integration. Its bench takes one course from one seed in every
simulator, it checks two more rules, and the AHB-Lite slave sits at its pins
again.

![Routed layout, cells and macros](doc/mau_cluster_layout.png)

**Release 1.4, signed off.** `make signoff` from a clean clone of commit
1b4598e, with an empty build folder, synthesized the sources, built the
layout to GDS and its views, and ran the whole sign-off command on
`signoff/mau_cluster.toml`, which ended `SIGNOFF PASS` with every goal met
(period, setup at SS at least +30 ps, cells' power at most 23.36 mW and at
most 18.38 mW), and the project's own checks, which all passed (run 88).
The release run, `signoff run signoff/mau_cluster.toml --release` at the
release commit 20a9c2b on run 88's build, ended `SIGNOFF PASS` with nothing
open and all 18 recorded figures equal to `runs/signoff.csv` (run 89).
The workload run now draws the same schedule, tables and headers in the
project's simulator and in sign-off's Verilator, on the RTL and on both
netlists (86 table commands, first header in at 10,351.191 ns). Six causes
were traced: five in how Verilator ran the bench (a seed without the
test's name, a negative literal, the order of a call's arguments, the arms
of `?:`, and a queue that kept one entry) and the platform's register
models, which took new data in both flops of a synchronizer at one edge.
Sign-off's power is taken over 10,450 to 12,250 ns of that course, where
the cells draw 17.93 mW (release 1.3: 18.03 mW, release 1.2: 27.49 mW,
each on its own layout over the same window). The AHB-Lite slave is held
beside its pins during placement, with every other cell held where the
first placement put it: `hclk`'s insertion delay is back to 91.8 / 99.2 ps
at SS, below release 1.2's, and `clk`'s is 218.7 / 283.3 ps at SS, within
10 ps of release 1.3's. That layout's first
sign-off failed on the slew of the `test_mode` tree, which every mode's
constraints hold constant, so the flow's timer gave it no slew; the repair
on the routed layout now runs with that port free. The drop leaves 0.87
points of the 3% to the chip. The record is `runs/integration_drop.rst`,
and the release note, with release 1.3 against release 1.4 on one window,
is `doc/release.rst`.

**Release 1.3.** Release 1.3 is signed off (runs 61 and 63) and stays
buildable from its release commit 73a33d3, whose rebuild gave run 61's DEF,
LEF and views again. `signoff run --only lock` passes at the release
commits of releases 1.1, 1.2 and 1.3 (runs 67 to 69), since the lock now
holds the specification's limits alone.

**Release 1.2 and 1.1.** Release 1.2 is signed off at 1.2 GHz (runs 45 and
46) and stays buildable from its release commit 777a50c. Release 1.1 kept
release 1.0's RTL and outline, added spare-cell islands to the base layers,
and added the BIST-end interrupt in metal alone (runs 27 to 31). It stays
buildable from its release commit 6e61a4b (`doc/release.rst`, section 4.8).

The bench checks the same-cycle rules of `CONFLICT`, `CONFLICT_COUNT`,
`DROP_COUNT` and `BIST_END` in exact core cycles, and `make bench-ratios`
at commit ce50811 passed all 135 runs at nine pairs of periods (clk 0.8,
0.833 and 1.0 ns against hclk 3.96, 4.0 and 4.04 ns). `make late-sync`
passed all 84 runs with each synchronizer of the RTL one edge late. Periods
between those pairs were not run.

## Targets and results

Figures come from run 88 (commit 1b4598e, `make signoff` from a clean
checkout), from sign-off's report or, where the source says so, from the
project's own checks on the same layout. The run table and the records are
in `runs/`, and the recorded figures in `runs/signoff.csv`. Figures that
pass through the SRAMs rest on their typical-only Liberty, derated by 10%,
and are estimates, as are all power and drop figures.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | 0.833 ns (1.2 GHz) in func and bist; 1.0 GHz from the tester in shift and capture | +0.040 ns func and bist (`hdr_out_ready` into the collector's output register), +0.143 ns shift and capture; `period_ns` 0.833 against the goal of 0.8334 | sign-off run 88 | met |
| Setup margin kept | at least +30 ps at SS in every mode (goal) | +40.2 ps (release 1.3: +74.0 ps, run 61) | sign-off run 88 (goal) | met |
| Hold at FF, 10 ps uncertainty, all modes | slack >= 0 | +0.011 ns in every mode (FF); +0.038 ns at SS | sign-off run 88 | met |
| `hclk` insertion delay | within 10 ps of release 1.2 or lower: at most 112.2 / 119.2 ps at SS, 71.2 / 75.3 ps at FF | 91.8 / 99.2 ps at SS, 53.4 / 58.4 ps at FF | timing views of run 88, `scripts/tree_insertion.py` | met |
| `clk` insertion delay | within 10 ps of release 1.3: 224.8 / 285.3 ps at SS, 132.1 / 171.8 ps at FF | 218.7 / 283.3 ps at SS (-6.1 / -2.0), 131.5 / 180.3 ps at FF (-0.6 / +8.5) | timing views of run 88 | met |
| Late synchronizers | register, interrupt and handshake protocol hold with each synchronizer one edge late | 84 of 84 runs, 7 synchronizers | `make late-sync`, commit 30ee873 | met on the RTL; netlists not run |
| Cells' power over steady traffic | at most 85% of release 1.2's 27.49 mW, 23.36 mW, and at most 2% above release 1.3's 18.03 mW, 18.38 mW (goals) | 17.93 mW; block 103.31 mW, macros 85.38 mW | sign-off run 88; baselines runs 65 and 66 (releases 1.2 and 1.3 rebuilt at their release commits, power window of commit ccc6a0d) | met |
| Fabric clock | 250 MHz, asynchronous | timed in every mode; crossings check 15 of 15 | sign-off run 88 | met |
| Scan shift | 250 MHz, four groups 1 ns apart | each group clock 4.000 ns in period, group k k ns after group 0; scan_en taken one group edge apart | own scan-sim, run 88 | met |
| Scan chains | 16, balanced within 5% | 695 to 725 flops on a chain (4.3%) | own scan-sim, run 88 | met |
| Port budgets and drivers | specification's limits, in ns | sdc and constrained checks pass | sign-off run 88 | met |
| Outline | 1.4:1, die at most 36,847 um2 | die 227.07 x 162.27 um (1.399:1), 36,847 um2 | sign-off run 88 (goal) | met, fixed at RTL freeze |
| Utilization | 56% within 2 points | 55.9% (sign-off) | sign-off run 88 | met |
| Pin edges | header in west, out east, rest south | 131 west, 131 east, 133 south; every signal pin at release 1.2's position, LEF equal to release 1.3's | LEF check of the views, run 88 | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7 | sign-off run 88 | met |
| Global route overflow | none before detailed routing | 0 gcell edges after the route that follows repair (4 after the first, which only feeds repair) | global route stage, run 88 | met |
| Spare cells | about 1 to 2% of cell area, each kind within reach | 62 islands, 1,364 cells, 166.3 um2 (1.97%); every logic cell within 25.4 um of an island | spare stage, run 88 | met |
| SLVT share | at most 35% of cells | 1.08% (625 of 58,017) | own vt-share, run 88 | met |
| Hold buffers | under 8% of cell area, all modes | 3.26% (3,778 cells, 296.7 of 9,107.0 um2) | own hold-buffers, run 88 | met |
| Static drop, functional workload | 3% at 1.25x | sign-off 1.71% VSS at 1x (103.31 mW, steady traffic), 2.13% scaled to 1.25x, 0.87 points left to the chip; own check 1.84% VSS, 1.65% VDD at 1.25x | sign-off and own func-ir, run 88 | met |
| Static drop, shift | 3% at 1.25x | 0.39% VDD, 0.40% VSS | own shift-ir, run 88 | met |
| Power window | steady traffic alone, one course | 2,159 cycles, 1,079 headers, every bank read in every cycle, on the RTL and the final netlist, which take one course | own power-window, run 88 | met |
| Throughput | 2.0 cycles a packet (600 Mpackets/s at 1.2 GHz) | 2.0 | sign-off run 88 (bench workload run) | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items (12 runs); 99.7% and 99.0%; 30 of 30 and 20 of 20 | sign-off run 88 | met |
| Bench at other clock ratios | every run at clk 0.80 to 1.0 ns and hclk 3.9 to 4.1 ns | 135 of 135 runs at nine pairs of periods | `make bench-ratios`, commit ce50811 | met at the pairs run |
| Gate-level bench (BIST included) | synthesized and final netlists, four starts | 24 of 24 | sign-off run 88 | met |
| Memory BIST | passes on the final netlist | 13 of 13 macros | own bist-sim, run 88 | met |
| Equivalence | final netlist equal to synthesis and RTL | equiv and rtl checks pass (functional mode, scan held off) | sign-off run 88 | met |
| DRC | no class beyond a stock block's | 0 beyond the stock markers | sign-off run 88 | met |
| LVS | clean | pass | sign-off run 88 | met |
| Structure | no latch, loop or unlisted unread input | 7 of 7 | sign-off run 88 | met |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | committed LEF and Liberty equal the rebuilt ones | sign-off run 88 (rebuilt) | met |
| Size | about 50,000 cells | 47,815 synthesized (sign-off's count), 58,017 placed, spares included | sign-off run 88 | five processors, see the plan |

The record `runs/integration_drop.rst` gives the report lines of run 88.
The maps `doc/ir_map_func.png` and `doc/ir_map_shift.png` show the static
drop of both workloads at 1.25 times their power on run 88's layout; their
label reads "with local changes" because the run had just written its
figures to `runs/signoff.csv`.
The pictures in `doc/` are generated and committed: the layout by `make
doc/mau_cluster_layout.png` and the maps by `make own-checks-final`.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | the specification: ports, framing, processing, tables, registers, resets, test |
| `doc/plan.rst` | units, pipeline, memories, clocks by mode, crossings, synchronizers and port budgets, clock tree and scan chains, floorplan, channels, spare cells, power budget and metal-only changes, from the final figures |
| `doc/release.rst` | releases 1.4, 1.3, 1.2, 1.1 and 1.0: commits, sign-off and release runs, views, known limitations and how each is rebuilt |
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
| `make power-window` | the workload run as sign-off makes it for its power, in Verilator, on the RTL and the final netlist (`WINDOW_NETLIST`), which must take one course and hold steady traffic throughout the power window of the sign-off configuration |
| `make check-faults` | each own check on a faulty input, where it must fail |
| `make bench-faults` | eight faults planted in a copy of the RTL, each of which one bench run must fail on |
| `make late-sync` | every bench run once for each synchronizer of the RTL, with that synchronizer's first flop one destination edge late, on the RTL alone, outside sign-off and CI |
| `make path-groups` | the worst paths of each group and the endpoint slack histogram of a stage (`PATHS_DB`) |
| `make sram-offsets` | each SRAM clock pin against the registers' mean clock arrival at SS on the routed layout |
| `make bench-ratios` | every bench run, and the random run at three more seeds, at nine pairs of clock periods |
| `make tools-check` | the commands that the build calls and the ASAP7 platform are present |

## Open items

Every target in the table is met by release 1.4, and `signoff/pending` is
empty. What stays open is below.

- The flow's timer gives no slew to nets behind `test_mode`, which every
  mode's constraints hold constant. The repair on the routed layout and
  its count run with that port free; the placement-time repairs do not,
  since lifting it there moved cells into an overflow at match bank 1's
  south-east corner (run 86).
- The setup margin at SS is +40.2 ps against the goal of +30 ps (release
  1.3: +74.0 ps), on the `hdr_out_ready` port's budget into the
  collector's output register.
- The functional drop rose from 1.62% to 1.71% at 1x against release 1.3,
  and the chip's share from 0.97 to 0.87 points; the cause was not traced.
  Why the gated netlist placed the register block, schedule table and
  table engine in the north west, which drew the slave there in release
  1.3, was not traced either.
- With the platform's register models Verilator gives both flops of a
  synchronizer new data at one edge, so netlist runs in Verilator take the
  project's register models (`tests/power/window_netlist_cells.sv`).
- The late-synchronizer runs force nets of the RTL and are not run on
  netlists; sign-off's gate-level runs have every synchronizer resolve at
  once. The bench compares transfers only with each other, and the count
  from a launching edge to the core edge is not checked against a port.
- The pipeline run fails on its table plan at `+seed=7`, outside the run
  list: the schedule it draws selects key words whose bytes cancel in the
  lookup index (`tb/README.rst`, section 4).
- The bench's first core reset lasts 10 clk cycles, shorter than the four
  hclk cycles that the interface asks of a reset.
- Two steps of release 1.3's power plan were not made, each budgeted under
  1% of the cells' power: fewer hold cells on scan paths and a post-route
  Vt swap to RVT.
- Figures through the SRAMs, and all power and drop figures, rest on the
  macros' typical-only views and are estimates. Sign-off prices the macros
  at 85.4 mW of its 103.31 mW, the own functional check at the
  specification's read energy, 40.2 mW at 1.2 GHz.
- The hold margin at FF is 11 ps in every mode, on a collector entry's
  scan input.
- The global route ends with no overflow only after the whole route that
  follows the repair on global routes; the first route leaves four gcell
  edges over in run 88.
- In release 1.1 the three registers of the metal ECO are spare flip-flops
  on no scan chain, so at most 138 stuck-at fault sites (0.03%) lose scan
  coverage there. No ATPG was run in any release.
