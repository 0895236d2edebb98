..
   ==========================================================================
   release.rst : release 1.0 of mau_cluster
   ==========================================================================

==========================
mau_cluster release 1.0
==========================

Release 1.0 is the signed-off hard block of the match-action processor
cluster: five processors, thirteen SRAM macros and 46,563 synthesized
cells, routed in ASAP7 in a die of 227.07 x 162.27 um at 1.0 GHz, with
staggered-shift full scan in sixteen chains and a March C- memory BIST.

1 Sign-off
==========

Table 1 gives the commits and runs of the release.

.. table:: Table 1. Release

   ==========================  ===================================================
   Item                        Value
   ==========================  ===================================================
   version                     1.0
   design commit               26d9ee1 (RTL, constraints, flow, configuration)
   sign-off run                run 24: ``make signoff`` from a clean checkout of
                               the design commit, ``SIGNOFF PASS``, own checks
                               pass
   release commit              0d21525, the commit that first carried this note
   release run                 run 25: ``signoff run signoff/mau_cluster.toml
                               --release`` at 0d21525, ``SIGNOFF PASS``, 31
                               checks passed, nothing open
   ==========================  ===================================================

The release commit adds documents, run records and the recorded figures of
run 24 to the design commit, and the release run was made on it. Later
commits add run 25's record, faulty inputs for the checks of the views, the
flow's constraint reader in the drop checks, the final layout's SRAM clock
figures in the plan, the ECO stage's count of electrical violations, which
had read an empty report and still finds none when read right, and two
changes of code structure (one rule for each
port's edge, one verdict for the drop checks). The flow rebuilt after them
gives run 24's ``final.def``, LEF and Liberty byte for byte. No RTL, constraint, flow or configuration file
differs between the two, so the layout of run 24 is the released layout.

2 Views delivered
=================

``make final`` builds the views from the final database, and the
integration notes give each with its corner or mode. The LEF abstract and
the slow and fast timing models are committed in ``views/``, and sign-off's
rebuilt check holds them equal to the ones that run 24 built. The GDS, the
netlists with and without physical cells, the SPEF of both corners and the
SDC of each of the four modes are built, not committed.

3 Results
=========

Table 2 gives the main figures of run 24 and of the own checks on its
layout. The README gives every target.

.. table:: Table 2. Main results

   ==================================  ==============================================
   Figure                              Run 24
   ==================================  ==============================================
   setup, SS, every mode               +0.137 ns func and bist, +0.136 ns shift and capture
   hold, every mode and corner         +0.012 ns (FF)
   static drop, functional, 1x         1.36% (limit 2.4%), 85.1 mW
   static drop at 1.25x, own checks    functional 1.34%, shift 0.43% (limit 3%)
   DRC, LVS                            0 beyond the stock markers, pass
   utilization                         54.5% cells and macros, 55.0% with taps
   die area                            36,847 um2 (goal at most 36,847)
   SLVT share, hold buffer share       1.47%, 3.16%
   scan chains                         16 of 695 to 724 flops (4.2%)
   ==================================  ==============================================

4 Known limitations
===================

* The SRAM macros have typical-only Liberty views. Every timing figure of a
  path into or out of a macro and every power and drop figure is an
  estimate.
* One mutant of the sign-off draw survives: the reset value of the fail flag
  of processor 2's instruction memory comparator. No behaviour at the ports
  can show it, because every BIST run clears the flag before its first
  compare and DONE hides it until then (``tb/README.rst``, section 5).
* The own scan and BIST simulations run without delays, and the BIST check
  planted a stuck-at-1 bit only. The bench's known gaps are listed in
  ``tb/README.rst``, section 4.
* The timing views model the functional mode. Test-mode port timing is in
  the mode SDCs.
* Global routing leaves no overflow, but its tightest area is 122% of what
  detailed routing can fill, so a grown netlist would meet congestion in the
  crossbar channel first.
* Layout pictures and maps in ``doc/`` are generated from run 24's layout by
  ``make doc/mau_cluster_layout.png`` and ``make own-checks-final``.
