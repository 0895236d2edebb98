# bentong-mau: match-action processor cluster

`mau_cluster` is one of the 80 match-action processor clusters of a 12.8 Tb/s
switch. It takes 256-bit packet header vectors from the parser as two 128-bit
beats, runs each through a compiled match-action schedule on one of five
processors, and returns the updated vectors in order to the deparser, one
header every two cycles. Lookups reach four exact-match ways and their action
banks through a shared crossbar, and the tables, the schedule and a March C-
memory BIST are reached over AHB-Lite on the 250 MHz fabric clock. The block
is one flat ASAP7 layout with staggered-shift full scan, about 50,000 cells
and 13 SRAM macros, at a 1.2 GHz grade (the core clock at 0.833 ns in
functional and BIST mode, 1.0 GHz from the tester in the scan modes).
Release 1.5 is the current one: release 1.4's netlist, bench and targets
built from one tree on two levels, the base `mau_cluster` on release 1.4's
outline and the compact derivative `mau_cluster_compact` on a 1.4:1
outline at 65% utilization with a die of 31,794 um2, 13.7% smaller. The
cell is named `mau_cluster` on both, and both levels are signed off.

| Base, 227.07 x 162.27 um | Compact, 211.03 x 150.66 um |
|---|---|
| ![Base layout, cells and macros](doc/mau_cluster_layout.png) | ![Compact layout, cells and macros](doc/mau_cluster_compact_layout.png) |

**Release 1.5: both levels signed off.** `make signoff` from a clean
clone of commit 4a7296f, with an empty build folder, synthesized the
sources once, built both layouts to GDS and their views, and ran the whole
sign-off command and the own checks on each. `mau_cluster` ended `SIGNOFF
PASS` with 30 checks passed and every goal met, and its own checks passed
(run 111); its DEF and views are run 103's byte for byte. `mau_cluster_compact`
ended `SIGNOFF PASS` with 30 checks passed and every goal met, and its own
checks passed (run 112). Its first sign-off runs had missed: on the deck's
M7 width rule and its cells' power at commit ad220ca (run 104), and on its
VDD drop (1.91% at 1x against 1.84%) and cells' power (18.37 mW against
18.29 mW) at commit 7fc1c8e (run 105). The VDD miss was a clock buffer at
the end of rows that stop at a memory's halo, 8 um from the nearest core
M5 strap at the compact's 10.8 um pitch; at the base's 5.4 um the drop is
1.28% VDD and 1.55% VSS. On routed wires the global route stage's
recovery had left 58 ps of setup slack where it kept 40, and the
routed-layout repair stage now moves cells with slack past 34 ps to a
slower threshold voltage in place, which changes no wire: the compact's
cells draw 18.09 mW. The release runs, `signoff run signoff/LEVEL.toml
--release` for each level at the release commit 788df92 on that build,
ended `SIGNOFF PASS` with 31 checks passed on each, nothing open and every
recorded figure equal to `runs/signoff.csv` (runs 113 and 114).
At that commit `make check-faults` made all 20 of its faulty inputs fail as they must (5 min 24 s), and CI, from a clean clone with an empty `HOME`, passed its 7 steps, both levels' trial flows among them, in 7 min 28 s. Release 1.4's flow left
four things open on the base, and each was traced there first: the setup
margin fell because a placement change moved the collector's cone and the
repairs, which aimed at 5 to 10 ps, sized its gates to RVT (the routed
repair now aims at the 30 ps goal); every electrical repair now frees
`test_mode`; the overflow that this had moved to match bank 1's corner
came from a gcell half covered by the bank, and the match banks and
instruction memories now stand on the router's gcell grid; and the latest
clock branch is sized up where it arrives more than 25 ps after the mean.
The base's layout therefore changed, and it meets every release 1.4 target
again with its LEF byte-equal to release 1.4's. Release 1.4's worst drop
sat on the clock buffer of bank pair 2's match memory at the north edge, a
BUFx16f where release 1.3 had a BUFx8; on run 111 it is a BUFx8 again and
the base's drop is 1.61% against 1.71%. The record is
`runs/compact_derivative.rst`, and the release note, with both levels
against release 1.4, is `doc/release.rst`.

**Release 1.4.** Release 1.4 is signed off (runs 88 and 89) and stays
buildable from its release commit 20a9c2b, whose rebuild in this release's
work gave run 88's DEF and the committed views again, byte for byte. Its bench takes one course from
one seed in every simulator, it checks two more rules, and the AHB-Lite
slave sits at its pins again.

**Release 1.3.** Release 1.3 is signed off (runs 61 and 63) and stays
buildable from its release commit 73a33d3, whose rebuild gave run 61's DEF,
LEF and views again. `signoff run --only lock` passes at the release
commits of releases 1.1, 1.2 and 1.3 (runs 67 to 69), since the lock now
holds the specification's limits alone.

**Release 1.2 and 1.1.** Release 1.2 is signed off at 1.2 GHz (runs 45 and
46) and stays buildable from its release commit 777a50c. Release 1.1 kept
release 1.0's RTL and outline, added spare-cell islands to the base layers,
and added the BIST-end interrupt in metal alone (runs 27 to 31). It stays
buildable from its release commit 6e61a4b (`doc/release.rst`, section 5.8).

The bench checks the same-cycle rules of `CONFLICT`, `CONFLICT_COUNT`,
`DROP_COUNT` and `BIST_END` in exact core cycles, and `make bench-ratios`
at commit ce50811 passed all 135 runs at nine pairs of periods (clk 0.8,
0.833 and 1.0 ns against hclk 3.96, 4.0 and 4.04 ns). `make late-sync`
passed all 84 runs with each synchronizer of the RTL one edge late. Periods
between those pairs were not run.

## Targets and results

Figures come from runs 111 and 112 (commit 4a7296f, `make signoff` from a
clean checkout, both levels), from sign-off's report or, where the source
says so, from the project's own checks on the same layout. Run 111's base
layout is run 103's byte for byte, and gives its figures. The run table
and the records are in `runs/`, and the recorded figures of both levels in
`runs/signoff.csv`. Figures that pass through the SRAMs rest on their
typical-only Liberty, derated by 10%, and are estimates, as are all power
and drop figures.

### Base level, `mau_cluster` (run 111)

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | 0.833 ns (1.2 GHz) in func and bist; 1.0 GHz from the tester in shift and capture | +0.041 ns func and bist (`hdr_out_ready` into the collector's `hdr_out_data[23]`), +0.214 ns shift and capture; `period_ns` 0.833 against the goal of 0.8334 | sign-off run 111 | met |
| Setup margin kept | at least +30 ps at SS in every mode (goal) | +41.5 ps (release 1.4: +40.2 ps, run 88; release 1.3: +74.0 ps, run 61) | sign-off run 111 (goal) | met |
| Hold at FF, 10 ps uncertainty, all modes | slack >= 0 | +0.012 ns in every mode (FF); +0.028 ns at SS | sign-off run 111 | met |
| `hclk` insertion delay | within 10 ps of release 1.2 or lower: at most 112.2 / 119.2 ps at SS, 71.2 / 75.3 ps at FF | 89.9 / 100.1 ps at SS, 52.7 / 58.8 ps at FF | timing views of run 111, `scripts/tree_insertion.py` | met |
| `clk` insertion delay | within 10 ps of release 1.3: 224.8 / 285.3 ps at SS, 132.1 / 171.8 ps at FF | 229.1 / 288.2 ps at SS (+4.3 / +2.9), 139.2 / 175.4 ps at FF (+7.1 / +3.6); against release 1.4 +10.4 / +4.8 ps at SS, +7.6 / -4.9 ps at FF | timing views of run 111 | met |
| Late synchronizers | register, interrupt and handshake protocol hold with each synchronizer one edge late | 84 of 84 runs, 7 synchronizers | `make late-sync`, commit 30ee873 | met on the RTL; netlists not run |
| Cells' power over steady traffic | at most 85% of release 1.2's 27.49 mW, 23.36 mW, and at most 2% above release 1.3's 18.03 mW, 18.38 mW (goals) | 18.02 mW; block 103.45 mW, macros 85.43 mW | sign-off run 111; baselines runs 65 and 66 | met |
| Fabric clock | 250 MHz, asynchronous | timed in every mode; crossings check 15 of 15 | sign-off run 111 | met |
| Scan shift | 250 MHz, four groups 1 ns apart | each group clock 4.000 ns in period, group k k ns after group 0; scan_en taken one group edge apart | own scan-sim, run 111 | met |
| Scan chains | 16, balanced within 5% | 695 to 725 flops on a chain (4.3%) | own scan-sim, run 111 | met |
| Port budgets and drivers | specification's limits, in ns | sdc and constrained checks pass | sign-off run 111 | met |
| Outline | 1.4:1, die at most 36,847 um2 | die 227.07 x 162.27 um (1.399:1), 36,847 um2 | sign-off run 111 (goal) | met, fixed at RTL freeze |
| Utilization | 56% within 2 points | 55.9% (sign-off) | sign-off run 111 | met |
| Pin edges | header in west, out east, rest south | 131 west, 131 east, 133 south; every signal pin at release 1.2's position, LEF byte-equal to release 1.4's | LEF check of the views, run 111 | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7 | sign-off run 111 | met |
| Global route overflow | none before detailed routing | 0 gcell edges after the route that follows repair (2 after the first, which only feeds repair) | global route stage, run 111 | met |
| Spare cells | 1 to 2% of cell area, every logic cell within the spare stage's reach of 30 um | 64 islands, 1,408 cells, 171.7 um2 (1.89% of 9,096.9 um2); every logic cell within 26.6 um of an island | spare stage, run 111 | met |
| SLVT share | at most 35% of cells | 1.71% (987 of 57,810) | own vt-share, run 111 | met |
| Hold buffers | under 8% of cell area, all modes | 2.83% (3,322 cells, 257.1 of 9,096.9 um2) | own hold-buffers, run 111 | met |
| Static drop, functional workload | 3% at 1.25x | sign-off 1.61% VSS, 1.57% VDD at 1x (103.45 mW, steady traffic), 2.01% scaled to 1.25x, 0.99 points left to the chip; own check 1.61% VDD, 1.41% VSS at 1.25x | sign-off and own func-ir, run 111 | met |
| Static drop, shift | 3% at 1.25x | 0.58% VDD, 0.57% VSS | own shift-ir, run 111 | met |
| Power window | steady traffic alone, one course | one course on the RTL and the final netlist, steady traffic throughout 10,450 to 12,250 ns | own power-window, run 111 | met |
| Throughput | 2.0 cycles a packet (600 Mpackets/s at 1.2 GHz) | 2.0 | sign-off run 111 (bench workload run) | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items (12 runs); 99.7% and 99.0%; every mutant of both draws caught | sign-off run 111 | met |
| Bench at other clock ratios | every run at clk 0.80 to 1.0 ns and hclk 3.9 to 4.1 ns | 135 of 135 runs at nine pairs of periods | `make bench-ratios`, commit ce50811 | met at the pairs run |
| Gate-level bench (BIST included) | synthesized and final netlists, four starts | 24 of 24 | sign-off run 111 | met |
| Memory BIST | passes on the final netlist | 13 of 13 macros | own bist-sim, run 111 | met |
| Equivalence | final netlist equal to synthesis and RTL | equiv and rtl checks pass (functional mode, scan held off) | sign-off run 111 | met |
| DRC | no class beyond a stock block's | 0 beyond the stock markers | sign-off run 111 | met |
| LVS | clean | pass | sign-off run 111 | met |
| Structure | no latch, loop or unlisted unread input | 7 of 7 | sign-off run 111 | met |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | committed LEF and Liberty equal the rebuilt ones | sign-off run 111 (rebuilt) | met |
| Size | about 50,000 cells | 47,815 synthesized (sign-off's count), 57,810 placed, spares included | sign-off run 111 | five processors, see the plan |

### Compact level, `mau_cluster_compact` (run 112)

The compact level keeps every target of the base, with its own outline and
drop limits (`signoff/mau_cluster_compact.limits.toml`) and its own goals.
Run 112's sign-off ended `SIGNOFF PASS`; the own checks ran on the same
layout after it.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns in func and bist (goal 0.8334); 1.0 GHz from the tester in shift and capture | +0.040 ns func and bist (`g_processor[1].u_processor.operand_opcode[8]` to `alu_result[42]`), +0.162 ns shift and capture (core reset synchronizer to `hdr_out_valid`) | sign-off run 112 | met |
| Setup margin kept | at least +30 ps at SS in every mode (goal) | +39.6 ps | sign-off run 112 (goal) | met |
| Hold, all modes | slack >= 0 at FF and SS | +0.009 ns at FF in every mode (`u_collector.g_entry[2].header[248]` to `g_entry[11].header[87]`), +0.038 ns at SS | sign-off run 112 | met |
| Cells' power over the same window | at most 2% over release 1.4's 17.93 mW (run 88), 18.29 mW (goal) | 18.09 mW (clock 3.62, sequential 7.11, combinational 7.36 mW); block 103.45 mW, macros 85.36 mW | sign-off run 112 | met |
| Die | at most 31,820 um2 (specification) | 211.03 x 150.66 um (1.401:1), 31,794 um2 | sign-off run 112 (goal) | met |
| Utilization | 65% within 2 points, by the project's own measure | 65.1% (sign-off); 65.2% estimated at placement | sign-off run 112; floorplan check | met |
| Static drop | at most 1.84% at 1x (specification); both rails at most 2.3% at 1.25x in the own checks; the chip's share published | sign-off 1.55% VSS, 1.28% VDD at 1x, 1.94% VSS scaled to 1.25x, 1.06 points left to the chip; own func-ir 1.82% VSS, 1.45% VDD; own shift-ir 0.56% VSS, 0.46% VDD at 1.25x | sign-off, own func-ir and shift-ir, run 112 | met |
| Insertion delay, latest register | `clk` at most 293.3 / 190.3 ps at SS / FF, `hclk` at most 109.2 / 68.4 ps; changes over 10 ps and skew published | `clk` 198.5 / 271.3 ps at SS, 126.0 / 168.1 ps at FF; `hclk` 91.9 / 99.8 ps at SS, 53.3 / 58.4 ps at FF; against release 1.4 `clk` moves by -20.3 / -12.0 ps at SS and -12.2 ps (latest) at FF; skew 35 ps | timing views of run 112, `scripts/tree_insertion.py`; sign-off | met |
| Spare cells | 1 to 2% of cell area, every logic cell within 30 um | 65 islands, 1,430 cells, 174.4 um2 (1.91% of 9,123.3 um2); every logic cell within 27.3 um | spare stage, run 112 | met |
| Hold buffers / SLVT | under 8% of cell area / at most 35% of cells | 3.08% (3,594 cells, 281.2 of 9,123.3 um2) / 0.78% (458 of 58,348) | own hold-buffers and vt-share, run 112 | met |
| Scan | 16 chains within 5%, four groups 1 ns apart, own scan-sim on the final netlist | 695 to 725 flops on a chain (4.3%); each group clock 4.000 ns in period, group k k ns after group 0 | own scan-sim, run 112 | met |
| Routing | global route overflow 0; signals on M1 to M7, M8 and M9 power only | 0 gcell edges after the third annealing pass (6 after the first, 1 after the second, 3 after the route that only feeds repair); no signal above M7 | global route stage and sign-off, run 112 | met |
| Function | bench, gate-level bench on both netlists, coverage, mutants, BIST on the final netlist with the planted stuck bit, power window on the final netlist, reset X check | 16 of 16 bench items, 24 of 24 gate-level, 99.7% lines and 99.0% branches, every mutant of both draws caught, the stuck bit named alone (faults check); BIST 13 of 13 on the final netlist, scan-sim, reset X check and power window pass | sign-off and own checks, run 112 | met |
| Checks | DRC, LVS, equivalence, structure, crossings, port budgets, electrical, throughput 2.0 cycles a packet | all pass; 2.0 cycles a packet | sign-off run 112 | met |
| Pins | release 1.2's edges and order, spread over the shorter edges | 131 west, 131 east, 133 south, in release 1.2's order, adjacent pins one track (0.048 um) or more apart | LEF of the compact views, run 112 (unchanged since run 105) | met |

The record `runs/compact_derivative.rst` gives the report lines of runs
103 to 112. The maps `doc/ir_map_func.png` and `doc/ir_map_shift.png`
show the base's static drop of both workloads at 1.25 times their power on
run 111's layout, and `doc/mau_cluster_compact_ir_map_func.png` and
`doc/mau_cluster_compact_ir_map_shift.png` the compact's on run 112's. The
pictures in `doc/` are generated and committed: the layouts by `make
layout-picture` and the maps by `make own-checks-final`, each with the
level's `LEVEL`.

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
checks with `signoff/mau_cluster.toml`, reads the metal ECO's and the
compact level's configurations, and plants eight faults that the bench or
an RTL assertion must catch (`make bench-faults`). While `eco/` holds a
patch it also runs the design, bench, coverage and mutant checks on the
patched copy of the sources. Beside those, for each level in turn, it runs
synthesis through global placement with the floorplan and scan check,
every mode's constraints read through the flow's query check, the trial
global route and the drop estimate, the equivalence check of the placed
netlist against the RTL, and the early sign-off of every mode on the
placed layout. It ends with a count of passed and failed steps (seven).

Every layout target builds the base level, `mau_cluster`, in
`build/layout`, or with `LEVEL=mau_cluster_compact` the compact level in
`build/compact/layout`; the own checks of a level write to its `checks`
folder beside it.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make layout` | floorplan, scan swap, grid, placement and chain stitching |
| `make final` | spare cells, clock tree, routing, the post-route repair stage, fill, GDS and the views of the level's layout |
| `make views-commit` | copies the level's LEF and Liberty into `views/` (base) or `views/mau_cluster_compact/`, after a final run |
| `make signoff` | for each level, its layout to GDS, the whole sign-off command on `signoff/LEVEL.toml` with `--record`, and the own checks on it (`make signoff-level` for one level); then `make signoff-eco` while `eco/` holds a patch |
| `make eco-sources` | the copy of the sources in `build/eco` with the patches of `eco/` applied |
| `make synth-eco` | the netlist of that copy, the metal ECO's equivalence reference |
| `make eco-final` | the base layout, then the metal ECO stage on its spare cells with the map in `flow/settings/metal_eco.tcl`, with its GDS and views in `build/eco/layout`; with no change it is the base layout |
| `make signoff-eco` | the ECO layout to GDS, the whole sign-off command on `signoff/mau_cluster_eco.toml` with `--record`, and the own checks on it |
| `make eco-views-commit` | copies the ECO layout's LEF and Liberty into `views/`, for a release that carries a change |
| `make own-checks-final` | scan shift, reset X check, memory BIST, SLVT share, hold buffers, the drop of both workloads and the power window on the level's routed layout (`make eco-own-checks` on the ECO layout) |
| `make power-window` | the workload run as sign-off makes it for its power, in Verilator, on the RTL and the final netlist (`WINDOW_NETLIST`), which must take one course and hold steady traffic throughout the power window of the sign-off configuration |
| `make check-faults` | each own check on a faulty input, where it must fail |
| `make bench-faults` | eight faults planted in a copy of the RTL, each of which one bench run must fail on |
| `make late-sync` | every bench run once for each synchronizer of the RTL, with that synchronizer's first flop one destination edge late, on the RTL alone, outside sign-off and CI |
| `make path-groups` | the worst paths of each group and the endpoint slack histogram of a stage (`PATHS_DB`) |
| `make sram-offsets` | each SRAM clock pin against the registers' mean clock arrival at SS on the routed layout |
| `make bench-ratios` | every bench run, and the random run at three more seeds, at nine pairs of clock periods |
| `make tools-check` | the commands that the build calls and the ASAP7 platform are present |
| `make ir` | the drop estimate on the level's floorplan with its grid; `IR_POWER` takes a sign-off run's per-instance power file and `IR_DB` a placed database |
| `make layout-picture` | the level's routed layout as `doc/LEVEL_layout.png` |

## Open items

Both levels meet every target in their tables. What stays open is below.

- The compact routes with no overflow only after the third annealing pass
  at four times the usual moves (6, 1 and 0 gcell edges over after the
  first, second and third, run 112); a fourth is allowed. Its routing room
  is thin in the middle channel.
- The routed-layout power recovery swapped no cell at margins of 33 and
  35 ps on run 109's layout, with no message, and 1,848 and 1,843 cells at
  32 and 34 ps; why was not traced. The stage prints how many cells it
  swapped, which is the figure to read after a change.
- The compact's hold margin at FF is 9.3 ps, on a scan path inside the
  collector; the base's is 11.9 ps.
- Why the register block, schedule table and table engine, the crossbar's
  registers and all four bank pairs' compare registers sit in the north
  west at global placement, on both outlines, was not traced further. No
  data-flow region was tried, since a region keeps every other cell out of
  its box.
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
- Two steps of release 1.3's power plan were not made on the base, each
  budgeted under 1% of the cells' power: fewer hold cells on scan paths
  and a post-route Vt swap to RVT. The compact makes the Vt swap, in place
  on the routed layout (1,871 cells, run 112).
- Figures through the SRAMs, and all power and drop figures, rest on the
  macros' typical-only views and are estimates. Sign-off prices the macros
  at about 85.4 mW of its 103.5 mW, the own functional check at the
  specification's read energy, 40.2 mW at 1.2 GHz.
- In release 1.1 the three registers of the metal ECO are spare flip-flops
  on no scan chain, so at most 138 stuck-at fault sites (0.03%) lose scan
  coverage there. No ATPG was run in any release.
