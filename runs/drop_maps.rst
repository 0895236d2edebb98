..
   ==========================================================================
   drop_maps.rst : static drop of both workloads on the routed layout
   ==========================================================================

==================================
Static drop of both workloads
==================================

1 Cause
=======

The drop of the functional workload was known only as an estimate on the
floorplan grid at the plan's power density, at 1x, and as sign-off's
figure, which is judged at its own power against 2.4%. The shift workload
had a check of its own at 1.25x, whose script repeated most of the
estimate's code.

2 Fix
=====

``flow/drop.tcl`` now holds the common code (commit 7273dc4): the grid
resistance above M7, cell power with each clock gate's switching share
handed to its loads, power by group, the bump files from the grid settings,
each rail's drop with its worst pin, and the verdict. The floorplan
estimate (``make ir``, in CI), the shift check and a new functional check
use it.

``make func-ir`` takes its activity from the bench's ``workload`` run on
the final netlist. A second top beside the bench skips the first 100
headers and dumps every cell pin over the next 1,000 headers (2,000 cycles),
during which every processor is full and every match and action bank is
read in every cycle. The dump is read onto the final layout with its slow
extraction, cells are priced at the typical corner, the macros are charged
the specification's read power (4.0, 2.5 and 1.5 mW), and everything is
scaled by 1.25. The macro models give an unknown word on an edge without a
read, which hid the toggles of the instruction registers behind them, so
the activity run uses run-time copies that keep the last word read. The
check fails below 99% of the pins annotated. Shift keeps its random fill:
every flop and the logic behind it at 50% of its group clock, and 0.2 mW a
macro.

3 Results
=========

Table 1 gives power by group and Table 2 the drop, from the own checks of
run 24 (``make signoff`` from a clean checkout of commit 26d9ee1). The same
checks on run 22's layout, which is the same layout, gave the same figures
while they were written.

.. table:: Table 1. Power by group at 1x, typical corner

   ============  ===========  =========
   Group         Functional   Shift
   ============  ===========  =========
   macros        33.50 mW     2.60 mW
   clock tree    4.65 mW      2.21 mW
   registers     10.93 mW     7.25 mW
   logic         7.02 mW      7.56 mW
   total         56.09 mW     19.62 mW
   at 1.25x      70.12 mW     24.53 mW
   ============  ===========  =========

.. table:: Table 2. Worst static drop at 1.25x, limit 3% (21 mV)

   ==========  ======================================================  ======================================
   Workload    VDD                                                     VSS
   ==========  ======================================================  ======================================
   functional  8.32 mV, 1.19%, SRAM clock buffer of match bank 2,       9.38 mV, 1.34%, clock buffer at
               (139.8, 159.6) um                                       (80.9, 92.9) um
   shift       2.99 mV, 0.43%, clock buffer at (125.9, 57.0) um        2.92 mV, 0.42%, same buffer
   ==========  ======================================================  ======================================

.. code-block:: text

   activity: 262334 of 262334 pins annotated (100.0%) from build/checks/routed/func_ir/workload.vcd
   func-ir PASS  VDD 1.19%, VSS 1.34% at 1.25 times the workload power, limit 3.0%
   shift-ir PASS  VDD 0.43%, VSS 0.42% at 1.25 times the shift power, limit 3.0%

The maps are ``doc/ir_map_func.png`` and ``doc/ir_map_shift.png``; each
gives the scale, both rails, the worst pin of each and the run that made
it. With one bump per rail both checks fail on their figures, as ``make
check-faults`` shows on run 22's layout (the shift check on its placed
database, the functional one on the routed one): ``func-ir FAIL  VDD
10.34%, VSS 7.27%`` and ``shift-ir FAIL  VDD 3.11%, VSS 2.02%``.

Sign-off's whole run on the same layout gives 85.1 mW and 1.36% (9.52 mV)
for the functional workload at 1x. It prices the macros at 70.3 mW, where
this check takes the specification's 33.5 mW, and the cells at 14.8 mW,
where this check, with the dump's activity, finds 22.6 mW. Both figures rest
on the SRAMs' typical-only views and are estimates. The instruction
memories are read in 20% of the cycles of the dump, so charging each the
full 1.5 mW is some 6 mW on the safe side. The floorplan estimate of
``make ir`` prints the same lines as before the code was shared; shift
rose from 0.34% to 0.43% on this layout because its clocks are now
propagated once a tree exists.
