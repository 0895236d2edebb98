# bentong-mau: match-action processor cluster

`mau_cluster` is one of the 80 match-action processor clusters of a 12.8 Tb/s
switch. It takes 256-bit packet header vectors from the parser as two 128-bit
beats, runs each through a compiled match-action schedule on one of five
processors, and returns the updated vectors in order to the deparser, one
header every two cycles. Lookups reach four exact-match ways and their action
banks through a shared crossbar, and the tables, the schedule and a March C-
memory BIST are reached over AHB-Lite on the 250 MHz fabric clock. The block
is one flat ASAP7 layout with staggered-shift full scan, about 50,000 cells
and 13 SRAM macros. Release 1.1 is signed off with a 1.0 GHz core clock. The
block is now being re-implemented as a 1.2 GHz speed grade, release 1.2, on
the same outline and pins, with the core clock at 0.833 ns in functional and
BIST mode and at 1.0 GHz from the tester in the scan modes. Nothing of
release 1.2 is signed off.

![Routed layout, cells and macros](doc/mau_cluster_layout.png)

**Release 1.1, signed off.** Release 1.1 keeps the frozen RTL and outline of
release 1.0, adds islands of spare cells to the base layers, and adds an
interrupt at the end of a BIST run (`STATUS.BIST_END`, `CTRL.BIST_IRQ_EN`)
in metal alone, on those spares. The base layout with spares was signed off
by itself: `make signoff` from a clean checkout of commit 4e9bada ended
`SIGNOFF PASS` and its own checks passed (run 27). `make signoff` from a
clean checkout of commit 48f5b4e rebuilt that base exactly, applied the
change, then kept as a patch in `eco/`, to a copy of the sources, ran the
metal ECO stage, signed off the ECO layout with
`signoff/mau_cluster_eco.toml`, which ended `SIGNOFF PASS`, and ran the
project's own checks, which all passed (run 29). The release run, `signoff
run signoff/mau_cluster_eco.toml --release` at the release commit 6e61a4b,
ended `SIGNOFF PASS` with nothing open (run 30), as did `signoff run
signoff/mau_cluster.toml --release` on the same build's base layout (run
31).
The release note is `doc/release.rst`, which also gives what release 1.2
changes, keeps release 1.0 and says how release 1.1 is rebuilt from its
release commit.

**Present sources, not signed off.** The sources now hold the BIST-end
interrupt in the RTL, model and bench, and `eco/` holds no change. Their
constraints, design description and sign-off configuration are those of the
1.2 GHz grade (commit aa52d75). Release 1.2 will be a new layout of these
sources, in which the interrupt's three registers are ordinary scanned
registers. No layout of them is signed off yet, so every figure below is
release 1.1's. A trial of the base flow on them, with release 1.1's 1.0 ns
constraints, stops at global route (run 32), and that miss stands in
`signoff/pending`. No layout has been run with the grade's constraints.
Their function checks pass: `signoff run signoff/mau_cluster.toml --only
design,bench,coverage,mutants` at commit 337d184 gives 16 of 16 bench
items, 99.68% of lines and 99.65% of branches, and 30 of 30 and 20 of 20
mutants, and gives the same on a copy whose `design.json` sets the core
clock to 0.833 ns. `make bench-ratios` at the
same commit passes every run at each of nine pairs of periods (clk 0.8,
0.833 and 1.0 ns against hclk 3.96, 4.0 and 4.04 ns), and the bench checks
the same-cycle rules of `CONFLICT`, `CONFLICT_COUNT` and `BIST_END` in exact
core cycles (`runs/bench_clock_ratios.rst`). Periods between those pairs
were not run.

## Targets and results

The table gives release 1.1's targets and figures, with the core clock at
1.0 GHz. Release 1.2 keeps every other target and has no figures yet.
Figures come from run 29 (commit 48f5b4e, `make signoff` from a clean
checkout), from sign-off's report on the ECO layout or, where the source
says so, from the project's own checks on the same layout. The run table and
the records are in `runs/`, and the recorded figures in `runs/signoff.csv`.
Figures that pass through the SRAMs rest on their typical-only Liberty,
derated by 10%, and are estimates, as are all power and drop figures.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | 1.0 GHz (release 1.1) | +0.144 ns func and bist, +0.174 ns shift and capture | sign-off run 29 | met |
| Core clock of release 1.2, same conditions | 1.2 GHz (0.833 ns) in func and bist, 1.0 GHz in shift and capture | not yet run | | open |
| Hold at FF, 10 ps uncertainty, all modes | slack >= 0 | +0.012 ns func and bist, +0.006 ns shift and capture (FF); +0.033 ns at SS | sign-off run 29 | met |
| Fabric clock | 250 MHz, asynchronous | timed in every mode; 16 crossings listed | sign-off run 29 | met |
| Scan shift | 250 MHz, four groups 1 ns apart | each group clock 4.000 ns in period, group k k ns after group 0; scan_en taken one group edge apart | own scan-sim, run 29 | met |
| Scan chains | 16, balanced within 5% | 695 to 724 flops (4.2%), groups 2,780 to 2,894; 116 spare flops on no chain, 3 of them used by the metal ECO | own scan-sim, run 29 | met |
| Port budgets and drivers | specification's limits | sdc and constrained checks pass | sign-off run 29 | met |
| Outline | 1.4:1, die at most 36,847 um2 | die 227.07 x 162.27 um (1.399:1), 36,847 um2 | sign-off run 29 (goal) | met, fixed at RTL freeze |
| Utilization | 56% within 2 points | 54.8% cells and macros over core, 55.3% with taps (sign-off's 55.3%) | finish stage and sign-off, run 29 | met |
| Pin edges | header in west, out east, rest south | 131 west, 131 east, 133 south | LEF check of the views, run 29 | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7 | sign-off run 29 | met |
| Global route overflow | none before detailed routing | 0 gcell edges at both passes, and in the metal ECO's incremental route | global route stage and metal ECO stage, run 29 | met |
| Spare cells | about 1 to 2% of cell area, each kind within reach | 58 islands, 1,276 cells, 155.6 um2 (1.75%); every logic cell within 28.9 um of an island | spare stage, run 27 (commit 4e9bada) | met |
| Metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0; base layers, pins and outline unchanged; 46 nets routed again | sign-off run 29 (frozen, goals) | met |
| SLVT share | at most 35% of cells | 1.84% (1,025 of 55,728) | own vt-share, run 29 | met |
| Hold buffers | under 8% of cell area, all modes | 2.73% (3,132 cells, 243.0 of 8,908.6 um2) | own hold-buffers, run 29 | met |
| Static drop, functional workload | 3% at 1.25x | 1.31% VSS, 1.16% VDD at 1.25x (70.0 mW); sign-off 1.37% at 1x (85.0 mW) | own func-ir and sign-off, run 29 | met |
| Static drop, shift | 3% at 1.25x | 0.45% VDD, 0.52% VSS (24.7 mW) | own shift-ir, run 29 | met |
| Throughput | 2.0 cycles a packet (600 Mpackets/s at 1.2 GHz) | 2.0 | sign-off run 29 (bench workload run) | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items (12 runs); 99.7% and 99.7%; 30 of 30 and 20 of 20 | sign-off run 29 | met |
| Bench at other clock ratios (present sources) | every run at clk 0.80 to 1.0 ns and hclk 3.9 to 4.1 ns | 135 of 135 runs at nine pairs of periods; function checks pass at clk 1.0 and 0.833 ns with 30 of 30 and 20 of 20 mutants | `make bench-ratios` and `signoff run --only design,bench,coverage,mutants`, commit 337d184 | met at the pairs run; periods between them not run |
| Gate-level bench (BIST included) | synthesized and final netlists, four starts | 24 of 24 | sign-off run 29 | met |
| Memory BIST | passes on the final netlist | 13 of 13 macros; a planted stuck bit fails action bank 2 alone | own bist-sim, sign-off faults, run 29 | met |
| Equivalence | final netlist equal to synthesis and RTL | equiv against the patched RTL's netlist and rtl checks pass (functional mode, scan held off); base placed netlist proved equal to the frozen RTL | sign-off run 29, equivalence check in CI at 91f4194 | met |
| DRC | no class beyond a stock block's | 0 beyond the stock markers | sign-off run 29 | met |
| LVS | clean | pass | sign-off run 29 | met |
| Structure | no latch, loop or unlisted unread input | 7 of 7 (burst, protection and HTRANS[0] listed with reasons) | sign-off run 29 | met |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC | built from the ECO layout; committed LEF and Liberty equal the rebuilt ones | sign-off run 29 (rebuilt) | met |
| Size | about 50,000 cells | 46,755 synthesized from the patched RTL, 55,728 placed, spares included | sign-off run 29 | five processors, see the plan |

The records `runs/signoff_base_spares.rst` and `runs/metal_eco.rst` give the
report lines of runs 27 and 29. The maps `doc/ir_map_func.png` and
`doc/ir_map_shift.png` show the static drop of both workloads at 1.25 times
their power on the ECO layout. The pictures in `doc/` are generated and
committed: the layout by `make doc/mau_cluster_layout.png` and the maps by
`make eco-own-checks`.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | the specification: ports, framing, processing, tables, registers, resets, test |
| `doc/plan.rst` | units, pipeline, memories, clocks by mode, crossings, synchronizers and port budgets, clock tree and scan chains, floorplan, channels, spare cells, power budget and metal-only changes, from the final figures |
| `doc/release.rst` | release 1.2 in preparation, releases 1.1 and 1.0: commits, sign-off and release runs, views, known limitations and how each is rebuilt |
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
configuration, and plants five faults that the bench must catch
(`make bench-faults`). While `eco/` holds a patch it also runs the design, bench,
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
| `make bench-faults` | five faults planted in a copy of the RTL, each of which one bench run must fail on |
| `make bench-ratios` | every bench run, and the random run at three more seeds, at nine pairs of clock periods |
| `make tools-check` | the commands that the build calls and the ASAP7 platform are present |

## Open items

Every target in the table is met by release 1.1. The present sources miss
one: their base flow stops at global route (run 32), which
`signoff/pending` lists with its figure. Release 1.2 has no layout at its
1.2 GHz constraints yet, so none of its figures is known. What stays open
is below.

- In release 1.1 the three registers of the metal ECO are spare
  flip-flops on no scan chain, so at most 138 stuck-at fault sites (0.03%)
  lose scan coverage; no ATPG was run. In the present sources they are
  ordinary registers of the register block, which synthesis and the stitch
  step put on the chains. A trial of the base flow on these sources (run
  32, `runs/folded_sources.rst`) put them on the chains of group 1 (695 to
  725 flops a chain) and stopped at global route, with 3 gcell edges one
  track over capacity. No layout of these sources is routed, and neither
  the scan shift simulation nor sign-off has been run on one.
- The LEF and Liberty in `views/` are release 1.1's. Sign-off's rebuilt
  check on a layout of the present sources fails until `make views-commit`
  copies that layout's views.
- Release 1.1's frozen bench (the base configuration of that release)
  leaves one mutant alive that its patched bench catches; the present bench
  is the patched one and catches every mutant of the draw. The present
  bench takes the fourth edge of the crossing window for every transfer and
  compares transfers only with each other; no run models a synchronizer
  that resolves a cycle late, and the same-cycle rule of `DROP_COUNT` is
  checked by no run (`tb/README.rst`, section 4). The gate-level runs of
  the present bench wait for a layout of the present sources.
- Figures through the SRAMs, and all power and drop figures, rest on the
  macros' typical-only views and are estimates.
- The global route's tightest column, beside the M5 strap at x 95.3 um,
  ends with no track to spare; the spare islands needed M4 to keep fewer
  tracks back (`runs/spare_cells.rst`).
