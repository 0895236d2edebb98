..
   ==========================================================================
   signoff_clean_checkout.rst : sign-off from a clean checkout, runs 23 to 25
   ==========================================================================

====================================
Sign-off from a clean checkout
====================================

1 Runs
======

Run 23 is a whole ``signoff run signoff/mau_cluster.toml`` in the working
tree, on run 22's layout, before the views were committed. It failed only
the two checks that compare with committed files:

.. code-block:: text

   FAIL  rebuilt      0 of 3 items passed, 1 s
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 5930, recorded as 5946 (within 0.02)
   SIGNOFF FAIL mau_cluster (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels

The committed LEF and Liberty were then copied from the build of that
layout (commit 3895534), and ``make signoff`` records the run's figures.

Run 24 is ``make signoff`` in a fresh clone of commit 26d9ee1, with an
empty build folder and an empty home folder. It synthesized the RTL, ran
every stage to GDS and the views, ran the whole sign-off command with
``--record`` and then the project's own checks on the routed layout, in 44
minutes. The layout is the same as run 22's, to the byte of ``final.def``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        84 of 84 items passed, 518 s
   PASS  gatesim      22 of 22 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  ir           2 of 2 items passed, 1732 s
   PASS  faults       1 of 1 items passed, 12 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_packet=2 synth_cells=46550 die_area_um2=36847 core_area_um2=34910 cell_area_um2=8792.2 wire_length_um=7.3679e+05 power_mw=85.091 period_ns=1 setup_slack_ns=0.13635 hold_slack_ns=0.011756 timed_endpoints=1.1997e+05 exceptions=18 excepted_endpoints=5930 max_delays_ns=4.2
   SIGNOFF PASS mau_cluster: 30 passed; not applicable: frozen, antenna, levels, record

   scan-sim       PASS  scan-sim PASS  build/layout/views/mau_cluster.v
   reset-xcheck   PASS  reset-xcheck PASS  RTL and build/layout/views/mau_cluster.v
   bist-sim       PASS  bist-sim PASS  13 macros on RTL and build/layout/views/mau_cluster.v
   vt-share       PASS  vt-share PASS  SLVT 806 of 54932 cells, 1.47%, limit 35%
   hold-buffers   PASS  hold-buffers PASS  3523 cells, 277.7 of 8792.2 um2 of cells, 3.16%, limit under 8%
   shift-ir       PASS  shift-ir PASS  VDD 0.43%, VSS 0.42% at 1.25 times the shift power, limit 3.0%
   func-ir        PASS  func-ir PASS  VDD 1.19%, VSS 1.34% at 1.25 times the workload power, limit 3.0%

The run's ``runs/signoff.csv`` is committed. The drop maps carry the label
"commit 26d9ee1, with local changes": the one local change is that file,
which the sign-off command had just written.

2 Results
=========

Table 1 gives sign-off's figures by mode and corner. Hold is worst at FF in
every mode, and setup at SS.

.. table:: Table 1. Slack of run 24 (ns)

   =======  ==========  ==========  ==========  ==========  ==========  ==========
   Mode     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
   =======  ==========  ==========  ==========  ==========  ==========  ==========
   func     +0.137      +0.261      +0.324      +0.032      +0.023      +0.012
   shift    +0.136      +0.263      +0.327      +0.032      +0.023      +0.012
   capture  +0.136      +0.263      +0.327      +0.032      +0.023      +0.012
   bist     +0.137      +0.261      +0.324      +0.032      +0.023      +0.012
   =======  ==========  ==========  ==========  ==========  ==========  ==========

Table 2 gives the other figures, against run 19, the last sign-off on the
old floorplan.

.. table:: Table 2. Run 19 and run 24

   ==============================  ================  ================
   Figure                          Run 19            Run 24
   ==============================  ================  ================
   setup, SS                       +0.131 ns         +0.136 ns
   hold, FF                        +0.011 ns         +0.012 ns
   global route overflow           4 edges           0
   static drop, 1x                 1.36%             1.36%
   power                           85.0 mW           85.1 mW
   clock skew (sign-off)           \-                52 ps
   utilisation (sign-off)          54.9%             55.0%
   cells placed                    54,951            54,932
   DRC beyond stock, LVS           0, pass           0, pass
   mutants                         29/30, 20/20      29/30, 20/20
   views rebuilt                   not compared      3 of 3 equal
   ==============================  ================  ================

3 Release run
=============

Run 25 is ``signoff run signoff/mau_cluster.toml --release`` in the same
clone, moved to the release commit 0d21525, which adds only documents, run
records and run 24's ``runs/signoff.csv`` to commit 26d9ee1. ``make -n
final`` found no stage to redo, so it judged run 24's layout. With nothing
open, and the record check now comparing the figures with the committed
file, it passed in 34 minutes:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  faults       1 of 1 items passed, 13 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mau_cluster: 31 passed; not applicable: frozen, antenna, levels

4 Not covered
=============

Sign-off ran the DRC deck on 79 of the die's 391 windows, drawn by its seed,
and took the macros as black boxes with their LEF pins. Antennas are not
judged, since the kit has no antenna rules. The SRAM paths and all power
and drop figures rest on typical-only views.
