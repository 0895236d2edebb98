# bentong-mau: match-action processor cluster

`mau_cluster` is one of the 80 match-action processor clusters of a 12.8 Tb/s
switch. It takes 256-bit packet header vectors from the parser as two 128-bit
beats, runs each through a compiled match-action schedule on one of five
processors, and returns the updated vectors in order to the deparser, one
header every two cycles. Lookups reach four exact-match ways and their action
banks through a shared crossbar, and the tables, the schedule and a March C-
memory BIST are reached over AHB-Lite on the 250 MHz fabric clock. The block
is one flat ASAP7 layout with staggered-shift full scan, about 50,000 cells
and 13 SRAM macros. Release 1.2 is a 1.2 GHz speed grade: the core clock runs
at 0.833 ns in functional and BIST mode, and the tester drives it at 1.0 GHz
in the scan modes. Outline, pins and every other target are those of release
1.1, which was signed off at 1.0 GHz.

![Routed layout, cells and macros](doc/mau_cluster_layout.png)

**Release 1.2, signed off.** `make signoff` from a clean checkout of commit
4f66f92 synthesized the present sources, built the layout to GDS and its
views, and ran the whole sign-off command on `signoff/mau_cluster.toml`,
which ended `SIGNOFF PASS` with the period goal met, and the project's own
checks, which all passed (run 45). The release run, `signoff run
signoff/mau_cluster.toml --release` at the release commit 777a50c on run
45's build, ended `SIGNOFF PASS` with nothing open and every recorded
figure equal to `runs/signoff.csv` (run 46). The three registers of the BIST-end
interrupt, which release 1.1 built in metal from spare flip-flops, are now
ordinary scanned registers of the register block, on scan chain 6. No RTL
was changed for the faster clock. The layout work is in
`runs/speed_grade_layout.rst`, and the release note, with a table of
release 1.1 against release 1.2, is `doc/release.rst`.

**Release 1.1.** Release 1.1 kept release 1.0's RTL and outline, added
spare-cell islands to the base layers, and added the BIST-end interrupt in
metal alone (runs 27 to 31). It stays buildable from its release commit
6e61a4b (`doc/release.rst`, section 2.8). Its sign-off's lock check now
fails there, because the lock holds the present bench and model, which this
release did not change.

The bench and model are those of commit 6458d2f. `make bench-ratios` at
commit 337d184 passed every run at nine pairs of periods (clk 0.8, 0.833
and 1.0 ns against hclk 3.96, 4.0 and 4.04 ns), and the bench checks the
same-cycle rules of `CONFLICT`, `CONFLICT_COUNT` and `BIST_END` in exact
core cycles (`runs/bench_clock_ratios.rst`). Periods between those pairs
were not run.

## Targets and results

Figures come from run 45 (commit 4f66f92, `make signoff` from a clean
checkout), from sign-off's report or, where the source says so, from the
project's own checks on the same layout. The run table and the records are
in `runs/`, and the recorded figures in `runs/signoff.csv`. Figures that
pass through the SRAMs rest on their typical-only Liberty, derated by 10%,
and are estimates, as are all power and drop figures.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | 0.833 ns (1.2 GHz) in func and bist; 1.0 GHz from the tester in shift and capture | +0.063 ns func and bist (`hdr_out_ready` into the collector), +0.224 ns shift and capture; `period_ns` 0.833 against the goal of 0.8334 | sign-off run 45 | met |
| Hold at FF, 10 ps uncertainty, all modes | slack >= 0 | +0.010 ns in every mode (FF); +0.041 ns at SS | sign-off run 45 | met |
| Fabric clock | 250 MHz, asynchronous | timed in every mode; crossings check 15 of 15 | sign-off run 45 | met |
| Scan shift | 250 MHz, four groups 1 ns apart | each group clock 4.000 ns in period, group k k ns after group 0; scan_en taken one group edge apart | own scan-sim, run 45 | met |
| Scan chains | 16, balanced within 5% | 695 to 725 flops (4.3%), groups 2,780 to 2,897; 130 spare flops on no chain; the BIST-end interrupt's 3 registers on chain 6 | own scan-sim, run 45 | met |
| Port budgets and drivers | specification's limits, in ns | sdc and constrained checks pass | sign-off run 45 | met |
| Outline | 1.4:1, die at most 36,847 um2 | die 227.07 x 162.27 um (1.399:1), 36,847 um2 | sign-off run 45 (goal) | met, fixed at RTL freeze |
| Utilization | 56% within 2 points | 55.6% cells and macros over core, 56.2% with taps (sign-off's 56.2%) | finish stage and sign-off, run 45 | met |
| Pin edges | header in west, out east, rest south | 131 west, 131 east, 133 south | LEF check of the views, run 45 | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7 | sign-off run 45 | met |
| Global route overflow | none before detailed routing | 0 gcell edges at both passes | global route stage, run 45 | met |
| Spare cells | about 1 to 2% of cell area, each kind within reach | 65 islands, 1,430 cells, 174.4 um2 (1.90%); every logic cell within 27.8 um of an island | spare stage, run 45 | met |
| SLVT share | at most 35% of cells | 2.92% (1,725 of 59,072) | own vt-share, run 45 | met |
| Hold buffers | under 8% of cell area, all modes | 3.87% (4,291 cells, 356.0 of 9,193.8 um2) | own hold-buffers, run 45 | met |
| Static drop, functional workload | 3% at 1.25x | 1.86% VSS, 1.85% VDD at 1.25x (85.3 mW, workload at 0.833 ns); sign-off 1.70% at 1x (102.2 mW) | own func-ir and sign-off, run 45 | met |
| Static drop, shift | 3% at 1.25x | 0.43% VDD, 0.38% VSS | own shift-ir, run 45 | met |
| Throughput | 2.0 cycles a packet (600 Mpackets/s at 1.2 GHz) | 2.0 | sign-off run 45 (bench workload run) | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items (12 runs); 99.7% and 99.7%; 30 of 30 and 20 of 20 | sign-off run 45 | met |
| Bench at other clock ratios | every run at clk 0.80 to 1.0 ns and hclk 3.9 to 4.1 ns | 135 of 135 runs at nine pairs of periods | `make bench-ratios`, commit 337d184 | met at the pairs run; periods between them not run |
| Gate-level bench (BIST included) | synthesized and final netlists, four starts | 24 of 24 | sign-off run 45 | met |
| Memory BIST | passes on the final netlist | 13 of 13 macros; a planted stuck bit fails action bank 2 alone | own bist-sim, sign-off faults, run 45 | met |
| Equivalence | final netlist equal to synthesis and RTL | equiv and rtl checks pass (functional mode, scan held off); the placed netlist is proved equal to the RTL in CI | sign-off run 45; ci-equiv of CI at 777a50c and e7e237b | met |
| DRC | no class beyond a stock block's | 0 beyond the stock markers | sign-off run 45 | met |
| LVS | clean | pass | sign-off run 45 | met |
| Structure | no latch, loop or unlisted unread input | 7 of 7 (burst, protection and HTRANS[0] listed with reasons) | sign-off run 45 | met |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | committed LEF and Liberty equal the rebuilt ones | sign-off run 45 (rebuilt) | met |
| Size | about 50,000 cells | 47,802 synthesized, 59,072 placed, spares included | sign-off run 45 | five processors, see the plan |

The record `runs/speed_grade_layout.rst` gives the report lines of runs 44
and 45. The maps `doc/ir_map_func.png` and `doc/ir_map_shift.png` show the
static drop of both workloads at 1.25 times their power on run 45's layout.
The pictures in `doc/` are generated and committed: the layout by `make
doc/mau_cluster_layout.png` and the maps by `make own-checks-final`.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | the specification: ports, framing, processing, tables, registers, resets, test |
| `doc/plan.rst` | units, pipeline, memories, clocks by mode, crossings, synchronizers and port budgets, clock tree and scan chains, floorplan, channels, spare cells, power budget and metal-only changes, from the final figures |
| `doc/release.rst` | releases 1.2, 1.1 and 1.0: commits, sign-off and release runs, views, known limitations and how each is rebuilt |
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
configuration, and plants six faults that the bench or an RTL assertion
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
| `make own-checks-final` | scan shift, reset X check, memory BIST, SLVT share, hold buffers and the drop of both workloads on the routed base layout (`make eco-own-checks` on the ECO layout) |
| `make check-faults` | each own check on a faulty input, where it must fail |
| `make bench-faults` | six faults planted in a copy of the RTL, each of which one bench run must fail on |
| `make path-groups` | the worst paths of each group and the endpoint slack histogram of a stage (`PATHS_DB`) |
| `make sram-offsets` | each SRAM clock pin against the registers' mean clock arrival at SS on the routed layout |
| `make bench-ratios` | every bench run, and the random run at three more seeds, at nine pairs of clock periods |
| `make tools-check` | the commands that the build calls and the ASAP7 platform are present |

## Open items

Every target in the table is met by release 1.2, and `signoff/pending` is
empty. What stays open is below.

- The bench and model are those of commit 6458d2f and did not change in
  this release. The bench takes the fourth edge of the crossing window for
  every transfer and compares transfers only with each other. No run
  models a synchronizer that resolves one `clk` edge late, and the
  same-cycle rule of `DROP_COUNT` is checked by no run (`tb/README.rst`,
  section 4).
- Figures through the SRAMs, and all power and drop figures, rest on the
  macros' typical-only views and are estimates. Sign-off prices the macros
  at 84.0 mW of its 102.2 mW, the own functional check at the
  specification's read energy, 40.2 mW at 1.2 GHz.
- The setup margin of the grade is set by the header ports: `hdr_out_ready`
  into the collector (+63 ps) and `hdr_in_valid` into the distributor
  (+65 ps), where the neighbours' 450 and 400 ps take more than half of the
  0.833 ns period. The hold margin at FF is 10 ps in every mode, on scan
  paths between neighbouring flops.
- The global route ends with no overflow only after a second whole route
  following the repair on global routes; the middle band's horizontal
  edges, most of all in the columns of the M5 straps, have little to spare
  (`runs/speed_grade_layout.rst`, section 2).
- In release 1.1 the three registers of the metal ECO are spare flip-flops
  on no scan chain, so at most 138 stuck-at fault sites (0.03%) lose scan
  coverage there. No ATPG was run in either release.
