..
   ==========================================================================
   signoff_base_spares.rst : sign-off of the base layout with spares, run 27
   ==========================================================================

=======================================
Sign-off of the base layout with spares
=======================================

1 Run
=====

Run 27 is ``make signoff`` in a fresh clone of commit 4e9bada, with an
empty build folder and an empty home folder. That commit adds the spare
islands (``5_spares``) to the flow of release 1.0 and the base layout's
timing views, and changes neither the RTL nor the constraints. The run
synthesized the frozen RTL, ran every stage to GDS and the views, ran the
whole sign-off command on ``signoff/mau_cluster.toml`` with ``--record``, and
then the project's own checks on the routed layout. The layout is the one
of the spare stage's branch build (run 26) and the start of the metal ECO
of release 1.1.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 871 s
   PASS  slack        84 of 84 items passed, 1100 s
   PASS  gatesim      22 of 22 items passed, 2174 s
   PASS  drc          3 of 3 items passed, 2217 s
   PASS  ir           2 of 2 items passed, 2412 s
   PASS  faults       1 of 1 items passed, 17 s
   figures: bench_cycles_per_packet=2 synth_cells=46550 die_area_um2=36847 core_area_um2=34910 cell_area_um2=8908.6 wire_length_um=7.3699e+05 power_mw=84.96 period_ns=1 setup_slack_ns=0.14179 hold_slack_ns=0.006116 timed_endpoints=1.1997e+05 exceptions=18 excepted_endpoints=5930 max_delays_ns=4.2
   SIGNOFF PASS mau_cluster: 30 passed; not applicable: frozen, antenna, levels, record

   scan-sim       PASS  scan-sim PASS  build/layout/views/mau_cluster.v
   reset-xcheck   PASS  reset-xcheck PASS  RTL and build/layout/views/mau_cluster.v
   bist-sim       PASS  bist-sim PASS  13 macros on RTL and build/layout/views/mau_cluster.v
   vt-share       PASS  vt-share PASS  SLVT 1025 of 55728 cells, 1.84%, limit 35%
   hold-buffers   PASS  hold-buffers PASS  3132 cells, 243.0 of 8908.6 um2 of cells, 2.73%, limit under 8%
   shift-ir       PASS  shift-ir PASS  VDD 0.45%, VSS 0.52% at 1.25 times the shift power, limit 3.0%
   func-ir        PASS  func-ir PASS  VDD 1.16%, VSS 1.31% at 1.25 times the workload power, limit 3.0%

Structure needed no listing for the spares: with their open outputs and
the tie cells in the layout, the check found no unlisted constant output,
unread input or undriven net. Equivalence with the synthesized netlist passed
with the spare flip-flops in the layout, and the scan trace counts the 116
spare flip-flops apart from the 16 chains, which are unchanged.

2 Results
=========

Table 1 compares the base layout with the final layout of release 1.0.
Sign-off's figures are setup at SS and hold at the worst corner, over every
mode.

Table 1. Release 1.0 and the base layout with spares

======================================  ==================  ==================
Figure                                  Run 24 (1.0)        Run 27 (base)
======================================  ==================  ==================
setup, SS, func and bist                +0.137 ns           +0.142 ns
setup, SS, shift and capture            +0.136 ns           +0.174 ns
hold, FF, func and bist                 +0.012 ns           +0.012 ns
hold, FF, shift and capture             +0.012 ns           +0.006 ns
placed cells                            54,932              55,728
standard-cell area                      8,792.2 um2         8,908.6 um2
utilization with taps (sign-off's)      55.0%               55.3%
hold buffers                            3,523, 3.16%        3,132, 2.73%
SLVT share                              1.47%               1.84%
power (sign-off, 1x)                    85.1 mW             85.0 mW
static drop, shift, 1.25x               0.43% VDD           0.52% VSS
======================================  ==================  ==================

The worst hold slack, at the FF corner in every mode, is the header input
``hdr_in_data[118]`` into the distributor's first beat register, 11.7 ps in
the functional and BIST modes and 6.1 ps in the two test modes. The
spare islands took the sites of 1,276 cells, and the hold repair after the
tree found a different set of buffers, 391 fewer.
