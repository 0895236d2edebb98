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
Release 1.6 is the current one: release 1.5's two levels, the base
`mau_cluster` on release 1.4's outline and the compact derivative
`mau_cluster_compact` on a 1.4:1 outline at 65% utilization with a die of
31,794 um2, built from a netlist whose core reset is mended. The cell is
named `mau_cluster` on both. Both levels are signed off.

| Base, 227.07 x 162.27 um | Compact, 211.03 x 150.66 um |
|---|---|
| ![Base layout, cells and macros](doc/mau_cluster_layout.png) | ![Compact layout, cells and macros](doc/mau_cluster_compact_layout.png) |

**Release 1.6: the core reset mended; both levels signed off.** In test mode a
core reset cleared only scan group 0, because the synchronized reset also
stopped the phase counter, and outside test mode its asynchronous assertion
could reach the AHB slave's acknowledge toggle and error flag at different
edges and end a waiting core transfer with OKAY. The core reset now passes
a two-flop synchronizer for its assertion as for its release, only the
gates of `hdr_in_ready` and `hdr_out_valid` take `rst_n` itself, and the
phase counter runs on through a core reset in test mode. The bench resets
the core in test mode and checks every group, and `make reset-skew` runs a
model of a reset that reaches the slave's two flags at different edges;
both fail on release 1.5's RTL. Synthesis now sees the exception on the
reset gates of the two header ports (as a maximum delay, `tools/`), the
core reset's test-mode select is an instantiated AND-OR pair and the port
gates take `header_rst_n` apart from it, so that `rst_n` reaches no core
register in functional mode; the base's rail via stacks sit on the M3 and
M4 tracks; the compact's hold repair may add the platform's HB1 and HB2
hold buffers, its tree stage swaps the leaf buffers of `clk`'s registers to
RVT in place, and its routed-layout repair repairs hold in capture mode in
a second pass. `make signoff-level` from a clean clone of commit
d0aebdc, with an empty build folder, built the base: it ended `SIGNOFF
PASS` with every goal met, setup by 0.04 ps over its 30 ps goal, and its
own checks passed (run 156). Its `clk` tree is 36.4 / 37.9 ps earlier at SS
than release 1.5's, which the chip must rebalance to (integration notes,
section 1.3); from a clean clone of commit 52f7c99 it gave the same layout
and figures (run 165). `make signoff-level` of the compact from a clean
clone of commit 1895778 ended `SIGNOFF PASS` with every goal met, its cells
at 18.143 mW against the goal of 18.29 mW, and its own checks passed (run
170). At commit 47c5907 `make check-faults`
made all 21 of its faulty inputs fail as they must, and CI, from a clean
clone of commit 85593c8 with an empty `HOME`, passed its 7 steps (636 s). The
record is `runs/core_reset.rst`, and the release note `doc/release.rst`.

**Release 1.5.** Release 1.5 signed off both levels (runs 111 to 114) and
stays buildable from its release commit 788df92, whose rebuild in this
release's work gave its committed views again, byte for byte (run 125).
Its record is `runs/compact_derivative.rst`.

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
buildable from its release commit 6e61a4b (`doc/release.rst`, section 6.8).

The bench checks the same-cycle rules of `CONFLICT`, `CONFLICT_COUNT`,
`DROP_COUNT` and `BIST_END` in exact core cycles. At commit d0aebdc `make
bench-ratios` passed all 135 runs at nine pairs of periods (clk 0.8, 0.833
and 1.0 ns against hclk 3.96, 4.0 and 4.04 ns), `make late-sync` all 84
runs with each synchronizer of the RTL one edge late, and `make
reset-skew` its 2 runs. Periods between those pairs were not run.

## Targets and results

Base figures come from run 156 (commit d0aebdc, `make signoff-level` from a
clean checkout; run 165 at commit 52f7c99 gave the same layout and
figures), compact figures from the runs that its table names, each
from sign-off's report or, where the source says so, from the project's own
checks on the same layout. The run table
and the records are in `runs/`, and the recorded figures of both levels in
`runs/signoff.csv`. Figures that pass through the SRAMs rest on their
typical-only Liberty, derated by 10%, and are estimates, as are all power
and drop figures.

### Base level, `mau_cluster` (run 156)

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | 0.833 ns (1.2 GHz) in func and bist; 1.0 GHz from the tester in shift and capture | +0.030 ns func and bist (`hdr_out_ready` to `u_collector.hdr_out_data[32]`), +0.187 ns shift and capture (the same path); `period_ns` 0.833 against the goal of 0.8334 | sign-off run 156 | met |
| Setup margin kept | at least +30 ps at SS in every mode (goal) | +30.0 ps, on the `hdr_out_ready` port budget into the collector (release 1.6's first base: +37.3 ps, run 121; release 1.5: +41.5 ps, run 111) | sign-off run 156 (goal) | met, by 0.04 ps |
| Hold at FF, 10 ps uncertainty, all modes | slack >= 0 | +0.008 ns in every mode at FF (`u_ahb_slave.u_irq_sync` first to second stage); +0.021 ns at SS | sign-off run 156 | met |
| `hclk` insertion delay | within 10 ps of release 1.2 or lower: at most 112.2 / 119.2 ps at SS, 71.2 / 75.3 ps at FF | 93.2 / 101.1 ps at SS, 54.3 / 59.1 ps at FF | timing views of run 156, `scripts/tree_insertion.py` | met |
| `clk` insertion delay | within 10 ps of release 1.3: 224.8 / 285.3 ps at SS, 132.1 / 171.8 ps at FF | 192.8 / 250.3 ps at SS (-32.0 / -35.0), 120.7 / 154.0 ps at FF (-11.4 / -17.8); against release 1.5 -36.4 / -37.9 ps at SS, -18.4 / -21.4 ps at FF, published for the chip to rebalance to (integration notes, section 1.3) | timing views of run 156 | not met: on run 121 the tree builder made a tree one to two levels shallower than release 1.5's (run record `core_reset`, section 3); run 156's depth was not counted |
| Late synchronizers | register, interrupt and handshake protocol hold with each synchronizer one edge late | 84 of 84 runs, 7 synchronizers | `make late-sync`, commit d0aebdc | met on the RTL; netlists not run |
| Core reset | clears every scan group in test mode; a waiting core transfer ends with ERROR however the asserted reset arrives | the scan run's test-mode reset and the reset-skew runs pass (2 of 2); both fail on release 1.5's RTL | bench, sign-off run 156; `make reset-skew`, commit d0aebdc | met on the RTL; the skew model is not run on netlists |
| Cells' power over steady traffic | at most 85% of release 1.2's 27.49 mW, 23.36 mW, and at most 2% above release 1.3's 18.03 mW, 18.38 mW (goals) | 17.89 mW; block 103.23 mW, macros 85.34 mW | sign-off run 156; baselines runs 65 and 66 | met |
| Fabric clock | 250 MHz, asynchronous | timed in every mode; crossings check 15 of 15 | sign-off run 156 | met |
| Scan shift | 250 MHz, four groups 1 ns apart | each group clock 4.000 ns in period, group k k ns after group 0; scan_en taken one group edge apart | own scan-sim, run 156 | met |
| Scan chains | 16, balanced within 5% | 695 to 725 flops on a chain (4.3%) | own scan-sim, run 156 | met |
| Port budgets and drivers | specification's limits, in ns | sdc and constrained checks pass | sign-off run 156 | met |
| Outline | 1.4:1, die at most 36,847 um2 | die 227.07 x 162.27 um (1.399:1), 36,847 um2 | sign-off run 156 (goal) | met, fixed at RTL freeze |
| Utilization | 56% within 2 points | 55.8% (sign-off) | sign-off run 156 | met |
| Pin edges | header in west, out east, rest south | 131 west, 131 east, 133 south; every signal pin at release 1.2's position, LEF byte-equal to release 1.5's | LEF check of the views, run 156 | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7 | sign-off run 156 | met |
| Global route overflow | none before detailed routing | 0 gcell edges after the first annealing pass (2 after the first route, which only feeds repair, and 1 after the route that follows repair) | global route stage, run 156 | met |
| Spare cells | 1 to 2% of cell area, every logic cell within the spare stage's reach of 30 um | 61 islands, 1,342 cells, 163.6 um2 (1.94% of the 8,419.6 um2 of logic cells before them, 1.80% of 9,063.8 um2 at the end); every logic cell within 26.2 um of an island | spare stage, run 156 | met |
| SLVT share | at most 35% of cells | 0.43% (243 of 56,823) | own vt-share, run 156 | met |
| Hold buffers | under 8% of cell area, all modes | 2.87% (3,310 cells, 260.5 of 9,063.8 um2) | own hold-buffers, run 156 | met |
| Static drop, functional workload | 3% at 1.25x | sign-off 1.85% VSS, 1.59% VDD at 1x (103.23 mW, steady traffic), 2.31% scaled to 1.25x, 0.69 points left to the chip; own check 2.15% VSS, 1.94% VDD at 1.25x | sign-off and own func-ir, run 156 | met |
| Static drop, shift | 3% at 1.25x | 0.57% VSS, 0.54% VDD | own shift-ir, run 156 | met |
| Power window | steady traffic alone, one course | one course on the RTL and the final netlist, steady traffic throughout 10,450 to 12,250 ns | own power-window, run 156 | met |
| Throughput | 2.0 cycles a packet (600 Mpackets/s at 1.2 GHz) | 2.0 | sign-off run 156 (bench workload run) | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items (12 runs); 99.7% and 98.9%; every mutant of both draws caught (30 of 30 and 20 of 20) | sign-off run 156 | met |
| Bench at other clock ratios | every run at clk 0.80 to 1.0 ns and hclk 3.9 to 4.1 ns | 135 of 135 runs at nine pairs of periods | `make bench-ratios`, commit d0aebdc | met at the pairs run |
| Gate-level bench (BIST included) | synthesized and final netlists, four starts | 24 of 24 | sign-off run 156 | met |
| Memory BIST | passes on the final netlist | 13 of 13 macros | own bist-sim, run 156 | met |
| Equivalence | final netlist equal to synthesis and RTL | equiv and rtl checks pass (functional mode, scan held off) | sign-off run 156 | met |
| DRC | no class beyond a stock block's | 0 beyond the stock markers | sign-off run 156 | met |
| LVS | clean | pass | sign-off run 156 | met |
| Structure | no latch, loop or unlisted unread input | 7 of 7 | sign-off run 156 | met |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | committed LEF and Liberty equal the rebuilt ones | sign-off run 156 (rebuilt) | met |
| Size | about 50,000 cells | 47,443 synthesized, buffers and ties aside (sign-off's count), 56,823 placed, spares included | sign-off run 156 | five processors, see the plan |

### Compact level, `mau_cluster_compact` (run 170)

The compact level keeps every target of the base, with its own outline and
drop limits (`signoff/mau_cluster_compact.limits.toml`) and its own goals.
Run 170 (`make signoff-level` from a clean checkout of commit 1895778)
ended `SIGNOFF PASS` with every goal met, and its own checks ran on the
same layout and passed.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 0.833 ns in func and bist (goal 0.8334); 1.0 GHz from the tester in shift and capture | +0.034 ns func and bist (`g_processor[0].u_processor.operand_opcode[2]` to `alu_result[7]`), +0.201 ns shift and capture (`hdr_out_ready` to `u_collector.hdr_out_data[59]`) | sign-off run 170 | met |
| Setup margin kept | at least +30 ps at SS in every mode (goal) | +34.3 ps | sign-off run 170 (goal) | met |
| Hold, all modes | slack >= 0 at FF and SS | +0.009 ns at FF (`hdr_in_data[43]` to `u_distributor.beat0_data[43]` in func and bist, a processor's scan path in shift and capture), +0.035 ns at SS | sign-off run 170 | met |
| Cells' power over the same window | at most 2% over release 1.4's 17.93 mW (run 88), 18.29 mW (goal) | 18.14 mW (18.143; clock 3.68, sequential 7.27, combinational 7.19 mW); block 103.45 mW, macros 85.31 mW; release 1.5 18.09 mW | sign-off run 170 (goal) | met |
| Die | at most 31,820 um2 (specification) | 211.03 x 150.66 um (1.401:1), 31,794 um2 | sign-off run 170 (goal) | met |
| Utilization | 65% within 2 points, by the project's own measure | 64.9% (sign-off) | sign-off run 170 | met |
| Static drop | at most 1.84% at 1x (specification) | sign-off 1.68% VSS, 1.45% VDD at 1x, 2.10% VSS scaled to 1.25x, 0.90 points left to the chip; own check 2.01% VSS, 1.62% VDD at 1.25x, shift 0.54% VSS, 0.49% VDD | sign-off and own func-ir and shift-ir, run 170 | met |
| Insertion delay, latest register | `clk` at most 293.3 / 190.3 ps at SS / FF, `hclk` at most 109.2 / 68.4 ps; changes over 10 ps and skew published | `clk` 216.5 / 274.3 ps at SS, 126.7 / 164.5 ps at FF; `hclk` 93.5 / 102.8 ps at SS, 54.1 / 59.6 ps at FF; against release 1.4 `clk`'s latest register moves -15.8 ps at FF, published with the skew of 41 ps (integration notes, section 7) | timing views of run 170, `scripts/tree_insertion.py` | met |
| Spare cells | 1 to 2% of cell area, every logic cell within 30 um | 66 islands, 1,452 cells, 177.1 um2 (1.95% of 9,075.6 um2); every logic cell within 26.1 um | spare stage, run 170 | met |
| Hold buffers | under 8% of cell area | 2.75% (4,203 cells, 249.6 of 9,075.6 um2) | own hold-buffers, run 170 | met |
| SLVT share | at most 35% of cells | 0.28% (163 of 57,980) | own vt-share, run 170 | met |
| Routing | global route overflow 0; signals on M1 to M7, M8 and M9 power only | 0 gcell edges after the route that follows repair (1 after the first, which only feeds repair); no signal above M7 | global route stage and sign-off, run 170 | met |
| Function | bench, gate-level bench on both netlists, coverage, mutants | 16 of 16 bench items, 24 of 24 gate-level, coverage and mutants pass | sign-off run 170 | met |
| Own checks on the final netlist | scan shift, reset X check, BIST, power window | scan-sim, reset-xcheck, bist-sim (13 macros) and power-window pass on the final netlist | own checks, run 170 | met |
| Checks | DRC, LVS, equivalence, structure, crossings, port budgets, electrical, throughput 2.0 cycles a packet | all pass; 2.0 cycles a packet | sign-off run 170 | met |
| Pins | release 1.2's edges and order, spread over the shorter edges | LEF of the compact views equal to release 1.5's | LEF of the compact views, run 170 | met |

The record `runs/core_reset.rst` gives the runs of the mend, and
`runs/compact_derivative.rst` those of release 1.5. The maps
`doc/ir_map_func.png` and `doc/ir_map_shift.png` show the base's static
drop of both workloads at 1.25 times their power on run 156's layout, and
`doc/mau_cluster_compact_ir_map_func.png` and
`doc/mau_cluster_compact_ir_map_shift.png` the compact's on run 170's.
The pictures in `doc/` are generated and committed: the layouts by `make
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
compact level's configurations, and plants nine faults that the bench or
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
| `make bench-faults` | nine faults planted in a copy of the RTL, each of which one bench run must fail on |
| `make late-sync` | every bench run once for each synchronizer of the RTL, with that synchronizer's first flop one destination edge late, on the RTL alone, outside sign-off and CI |
| `make reset-skew` | the core_reset and scan runs with the AHB slave's error flag taking a core reset that falls between clk edges one edge after its acknowledge toggle, on the RTL alone, outside sign-off and CI |
| `make path-groups` | the worst paths of each group and the endpoint slack histogram of a stage (`PATHS_DB`) |
| `make sram-offsets` | each SRAM clock pin against the registers' mean clock arrival at SS on the routed layout |
| `make bench-ratios` | every bench run, and the random run at three more seeds, at nine pairs of clock periods |
| `make tools-check` | the commands that the build calls and the ASAP7 platform are present |
| `make ir` | the drop estimate on the level's floorplan with its grid; `IR_POWER` takes a sign-off run's per-instance power file and `IR_DB` a placed database |
| `make layout-picture` | the level's routed layout as `doc/LEVEL_layout.png` |

## Open items

The base meets every target in its table but its `clk` insertion delay,
and the compact every one. What stays open is below; the insertion delay
stands in `signoff/pending` with its figures.

- The compact's cells draw 18.143 mW against the goal of 18.29 mW (run
  170) only with the leaf buffers of `clk`'s registers on RVT; with them on
  LVT they drew 18.305 mW (run 162). Which of synthesis's two builds stands
  follows the draw of cells: the high-effort build gave 18.48 mW (run 137),
  the medium-effort builds of the later RTL 18.20 to 18.34 mW, before the
  leaf swap. Not tried: scan chains ordered by clock gate. About 2,000 of
  the hold cells sit on the collector's scan paths between flip-flops of
  different entries, whose clock gates arrive apart.
- The compact repairs test-mode hold on the routed layout in a second pass;
  the base does so only before routing, on estimated wires.
- The base's setup margin is +30.0 ps against the goal of 30 ps, on the
  `hdr_out_ready` port budget into the collector.
- The base's `clk` insertion delay is 32.0 / 35.0 ps under release 1.3's at
  SS, against a target of 10 ps, and 36.4 / 37.9 ps under release 1.5's.
  The chip must rebalance its `clk` tree to release 1.6's views.
- The compact routes with no overflow with M2 keeping back 0.15 and M3
  0.10 of their tracks in the global route stage and its placement, the
  far corners' keep-outs raised and its spares held while the tree is
  built; each small change of placement has left one to six gcell edges
  one track over somewhere (runs 115 to 119 and 141 to 155). Its routing
  room is thin, and the base's needs its annealing passes too.
- The routed-layout power recovery can swap no cell at all: where its last
  pass ends just under its own margin the router takes every swap back
  (run 138, `tools/README.rst`); on run 170's layout it kept 1,096. The
  stage prints how many cells it swapped, which is the figure to read
  after a change.
- The reset-skew model names variables of the RTL and covers the AHB
  slave's two flags alone; netlists are not run with it.
- The base's hold margin at FF is 7.9 ps, on the AHB slave's interrupt
  synchronizer; the compact's is 8.9 ps, on a header input into the
  distributor.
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
  and a post-route Vt swap to RVT. The compact's flow makes the Vt swap in
  place on the routed layout, which swapped 1,871 cells on release 1.5's
  (run 112) and none since (run 138).
- Figures through the SRAMs, and all power and drop figures, rest on the
  macros' typical-only views and are estimates. Sign-off prices the macros
  at about 85.4 mW of its 103.5 mW, the own functional check at the
  specification's read energy, 40.2 mW at 1.2 GHz.
- In release 1.1 the three registers of the metal ECO are spare flip-flops
  on no scan chain, so at most 138 stuck-at fault sites (0.03%) lose scan
  coverage there. No ATPG was run in any release.
