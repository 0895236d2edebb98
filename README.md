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

The sign-off command passes on the routed layout: run 19 ends
`SIGNOFF PASS` with 29 checks passed, and the project's own checks pass on
the same layout. That layout was built in a working tree, and `make signoff`
has not yet rebuilt it from a clean checkout, so the block is **not yet
declared signed off**. The RTL is frozen, and so is the outline.

## Targets and results

Figures come from the whole sign-off run 19, made at commit 50f5694 on the
routed layout of run 17 (flow of commit 614a2c6; both runs are in
`runs/index.rst`, and the recorded figures in `runs/signoff.csv`), except
where the source column names the project's own checks (`make
own-checks-final` on the same layout, at commit f1f33cc) or CI (commit
a4d25c4). Figures that pass through the
SRAMs rest on their typical-only Liberty, derated by 10%, and are
estimates.

| Target | Limit | Result | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 30 ps uncertainty, 5% OCV | 1.0 GHz | +0.131 ns func, +0.164 ns shift and capture, +0.131 ns bist | sign-off run 19 | met |
| Hold at FF, 10 ps uncertainty, all modes | slack >= 0 | +0.011 ns (shift, capture), +0.012 ns (func, bist) | sign-off run 19 | met |
| Fabric clock | 250 MHz, asynchronous | timed in every mode; crossings listed | sign-off run 19 | met |
| Scan shift | 250 MHz, four groups 1 ns apart | each group pulses once in four clk cycles, group k k ns after group 0 | own scan-sim | met |
| Scan chains | 16, balanced within 5% | 695 to 724 flops (4.2%), groups 2,780 to 2,894 (4.1%) | floorplan check, CI | met |
| Port budgets and drivers | specification's limits | sdc and constrained checks pass | sign-off run 19 | met |
| Outline | 1.4:1 | die 227.07 x 162.27 um (1.399:1) | sign-off run 19 | met, fixed at RTL freeze |
| Utilization | 56% within 2 points | 54.9% | sign-off run 19 | met |
| Pin edges | header in west, out east, rest south | 131 west, 131 east, 133 south | floorplan check, CI | met |
| Routing layers | signals M1 to M7, M8 and M9 power only | no signal above M7 | sign-off run 19, floorplan check | met |
| SLVT share | at most 35% of cells | 1.40% (771 of 54,951) | own vt-share | met |
| Hold buffers | under 8% of cell area | 2.88% (252.9 of 8,767 um2) | own hold-buffers | met |
| Static drop, functional workload | 2.4% at 1x (3% at 1.25x) | 1.36% (9.5 mV), 85.0 mW, estimate | sign-off run 19 | met |
| Static drop, shift | 3% at 1.25x | 0.39% VDD and VSS | own shift-ir | met |
| Throughput | 2.0 cycles a packet | 2.0 | bench workload | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26 of 30 and 14 of 20 | 11 of 11 runs; 99.7% and 99.6%; 29 of 30 and 20 of 20 | sign-off run 19 | met |
| Gate-level bench (BIST included) | synthesized and final netlists, four starts | 22 of 22 | sign-off run 19 | met |
| Equivalence | final netlist equal to synthesis and RTL | equiv and rtl checks pass (functional mode, scan held off); placed netlist proved equal to the RTL | sign-off run 19, equivalence check in CI | met |
| DRC | no class beyond a stock block's | 0 beyond the 88,036 stock markers | sign-off run 19 | met |
| LVS | clean | pass | sign-off run 19 | met |
| Structure | no latch, loop or unlisted unread input | 7 of 7 (burst, protection and HTRANS[0] listed with reasons) | sign-off run 19 | met |
| Crossings | every crossing listed | 16 of 16; the asynchronous assertion of rst_n and the test-mode resets are taken on their written reasons | sign-off run 19 | met |
| Size | about 50,000 cells | 46,550 synthesized, 54,951 placed | sign-off run 19 | five processors, see the plan |

The run record `runs/signoff_second_run.rst` gives the report lines of
runs 18 and 19. What stays open is listed in the last section below.

The drop maps of both workloads are `doc/ir_map_func.png` (functional
workload at its own power, the flow's estimate) and `doc/ir_map_shift.png`
(shift at 1.25 times its power). The pictures in `doc/` are generated and
committed: the layout by `make doc/mau_cluster_layout.png` and the maps by
`make own-checks-final`. `runs/signoff.csv` is written by the sign-off
command's `--record`.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | the specification: ports, framing, processing, tables, registers, resets, test |
| `doc/plan.rst` | units, pipeline, memories, clocks and modes, floorplan and power budget |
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
checks on the RTL, synthesis through global placement with the floorplan and scan check,
the trial global route and the drop estimate, the equivalence check of the
placed netlist against the RTL, and the early sign-off of every mode on the
placed layout. It ends with a count of passed and failed steps.

Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth` |
| `make layout` | floorplan, scan swap, grid, placement and chain stitching |
| `make final` | clock tree, routing, fill, GDS and the hand-off views |
| `make signoff` | everything to GDS, the whole sign-off command and the own checks |
| `make own-checks-final` | scan shift simulation, reset X check, SLVT share, hold buffers and shift-mode drop on the routed layout |
| `make check-faults` | each own check on a faulty input, where it must fail |
| `make tools-check` | the commands that the build calls and the ASAP7 platform are present |

## Open items

- `make signoff` has not been run from a clean checkout; the signed-off
  layout was built in a working tree by the same scripts.
- Global routing ends with 2 to 8 gcell edges over the router's adjusted
  capacity, beside the pin edge of bank pair 2's match way and at the
  crossbar channel's mouth. Detailed routing is clean there.
- The SRAM clock pins are reached about 75 ps after their registers' clock.
- One mutant (the reset value of a BIST comparator's flag) survives, and no
  port behaviour can show it (`tb/README.rst`, section 5).

