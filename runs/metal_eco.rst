..
   ==========================================================================
   metal_eco.rst : the BIST-end interrupt in metal, runs 28 to 30
   ==========================================================================

=====================================
BIST-end interrupt in metal
=====================================

1 Cause
=======

Release 1.1 adds ``STATUS.BIST_END`` and ``CTRL.BIST_IRQ_EN`` to a design
whose RTL and base layers are frozen. The change stands as
``eco/bist_end_irq.patch``, and the metal ECO stage
(``flow/metal_eco.tcl``) makes it on 20 spare cells of the signed-off base
layout of run 27 (plan, section 8). The map was first checked without a
layout: the same logic, as 20 new cells of the same kinds added to the
netlist of run 24's layout by a scratch script, passed sign-off's equiv check against the patched RTL's
netlist (6 of 6 items, 82 s).

2 Routing the changed nets alone
================================

The stage routes again only the nets whose pins changed. Its first version
took up their wires and ran the incremental global route and the detailed
route with nothing else held, on the base layout of the spare stage's
branch build (the same layout as run 27's). Table 1 gives the trials,
counted by comparing every net's wiring in the base and ECO DEFs.

Table 1. Trials of the stage's routing

==========================================  ===========  ==========  ==========
Trial                                       Nets moved   Unchanged   Violations
                                            (routing)    nets moved  left
==========================================  ===========  ==========  ==========
nothing held                                62           16          0
every other net don't-touch                 62           16          0
every other net special                     46           0           3
special, bist_end on spare_i03_flop_1       46           0           0
==========================================  ===========  ==========  ==========

The router moved 16 nets that had not changed to make room, one M6 wire
rerouted through M7, for instance, and a don't-touch mark did not stop it.
With every other signal net marked special for the detailed route, the
router treats their wires as fixed shapes and moves none, but a new wire to
the QN pin of ``spare_i00_flop_1`` then kept three end-of-line spacing
violations on M2 through all 64 iterations. The ``bist_end`` register was
moved to the second flip-flop of island i03, where its wires route clean.
The stage now holds the other nets as special, and the goal
``nets_rerouted`` of at most 46 holds it there.

3 Runs
======

Run 28 is a whole sign-off of the ECO layout in the working tree, started
beside run 27. It passed lock, placement, size, structure, grid, design and
frozen (3 of 3: base layers, pins and outline). It failed rebuilt, as the
committed views were still the base layout's, and it was stopped in the
timing checks, because the two runs together left 1 GB of the 47 GB free.
The ECO layout's views were then committed (48f5b4e).

Run 29 is ``make signoff`` in a fresh clone of commit 48f5b4e, with an
empty build folder and an empty home folder. It synthesized the frozen RTL
and built the base layout as run 27 did, built the patched sources and
their reference netlist, ran the metal ECO stage, built the GDS and views
of the ECO layout, ran the whole sign-off command on
``signoff/mau_cluster_eco.toml`` with ``--record``, and then the project's
own checks on the ECO layout.

.. code-block:: text

   == metal_eco
      metal_eco: 29 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  structure    7 of 7 items passed, 180 s
   PASS  frozen       3 of 3 items passed, 570 s
   PASS  bench        16 of 16 items passed, 640 s
   PASS  equiv        6 of 6 items passed, 641 s
   PASS  slack        84 of 84 items passed, 772 s
   PASS  rtl          6 of 6 items passed, 868 s
   PASS  gatesim      24 of 24 items passed, 1695 s
   PASS  mutants      2 of 2 items passed, 1939 s
   PASS  drc          3 of 3 items passed, 1976 s
   PASS  ir           2 of 2 items passed, 2127 s
   PASS  clocks       50 of 50 items passed, 2178 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 14 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_packet=2 synth_cells=46755 die_area_um2=36847 core_area_um2=34910 cell_area_um2=8908.6 wire_length_um=7.3764e+05 power_mw=84.969 period_ns=1 setup_slack_ns=0.14373 hold_slack_ns=0.005934 timed_endpoints=1.1998e+05 exceptions=18 excepted_endpoints=5954 max_delays_ns=4.2
   SIGNOFF PASS mau_cluster_eco: 31 passed; not applicable: antenna, levels, record

   scan-sim       PASS  scan-sim PASS  build/eco/layout/views/mau_cluster.v
   reset-xcheck   PASS  reset-xcheck PASS  RTL and build/eco/layout/views/mau_cluster.v
   bist-sim       PASS  bist-sim PASS  13 macros on RTL and build/eco/layout/views/mau_cluster.v
   vt-share       PASS  vt-share PASS  SLVT 1025 of 55728 cells, 1.84%, limit 35%
   hold-buffers   PASS  hold-buffers PASS  3132 cells, 243.0 of 8908.6 um2 of cells, 2.73%, limit under 8%
   shift-ir       PASS  shift-ir PASS  VDD 0.45%, VSS 0.52% at 1.25 times the shift power, limit 3.0%
   func-ir        PASS  func-ir PASS  VDD 1.16%, VSS 1.31% at 1.25 times the workload power, limit 3.0%

The run took 55 minutes. Its base ``final.def`` is byte for byte run 27's,
and its ECO ``final.def`` that of run 28. The frozen check gives 0 changes
of the base layers (the same cells in the same places, fill included), the
pins and the outline, and its figures are cells_added, cells_removed,
cells_moved and cells_resized 0 and nets_rerouted 46. The equiv check
proved all 11,443 registers' next states, 167 outputs and 1,226 macro inputs
of the ECO netlist equal to the netlist of the patched RTL, and the rtl
check the same against the patched RTL itself. The gate-level bench ran all
twelve runs, bist_irq included, on both netlists. The clock check covers
the three new registers among 11,452 clock pins, with 54 ps of skew and
28.7 ps of worst slew. The run's ``runs/signoff.csv`` is committed.

4 Results
=========

Table 2 compares the base layout (run 27) with the ECO layout (run 29).

Table 2. Base and ECO layout

======================================  ==================  ==================
Figure                                  Run 27 (base)       Run 29 (ECO)
======================================  ==================  ==================
setup, SS, func and bist                +0.142 ns           +0.144 ns
setup, SS, shift and capture            +0.174 ns           +0.174 ns
hold, FF, func and bist                 +0.012 ns           +0.012 ns
hold, FF, shift and capture             +0.006 ns           +0.006 ns
registers                               11,436              11,439
power (sign-off, 1x)                    84.96 mW            84.97 mW
static drop, functional, 1x             1.37% VSS           1.37% VSS
static drop, functional, 1.25x          1.31% VSS           1.31% VSS
wire length                             736,990 um          737,641 um
excepted endpoints                      5,930               5,954
======================================  ==================  ==================

The worst setup path of the func and bist modes stays in the register
block's drop counter, near the nets that the change loads. It moved from
``drop_count[20]`` to ``drop_count[25]`` and gained 1.9 ps. The worst hold
path, the header input ``hdr_in_data[118]`` into the distributor, is the
same in both layouts. The 24 more endpoints under the existing exceptions
were not examined one by one.

5 Release run
=============

Run 30 is ``signoff run signoff/mau_cluster_eco.toml --release`` at the
release commit 6e61a4b, which adds documents, records and run 29's
``runs/signoff.csv`` to the design commit, on run 29's build. It passed
every check with nothing open, the record check among them, which held 16
figures of the run within 2% of run 29's.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  frozen       3 of 3 items passed, 478 s
   PASS  equiv        6 of 6 items passed, 677 s
   PASS  slack        84 of 84 items passed, 1051 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 17 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mau_cluster_eco: 32 passed; not applicable: antenna, levels

Run 31 is ``signoff run signoff/mau_cluster.toml --release`` at the same
commit on the same build's base layout, the frozen design's own
configuration. It also passed with nothing open. Its record check held the
base layout's figures within 2% of run 29's, and the base configuration
lists no committed views, which are the ECO layout's.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  slack        84 of 84 items passed, 901 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mau_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make check-faults`` at the same commit, on the same build, saw each of
its 14 faulty inputs fail as it must.
