..
   ==========================================================================
   release.rst : releases of mau_cluster
   ==========================================================================

==========================
mau_cluster releases
==========================

The cluster is a hard block of the match-action processor cluster: five
processors, thirteen SRAM macros and 46,550 synthesized cells, routed in
ASAP7 in a die of 227.07 x 162.27 um at 1.0 GHz, with staggered-shift full
scan in sixteen chains and a March C- memory BIST. Release 1.1 is the
current one. It keeps the RTL and outline of release 1.0, adds spare cells
to the base layers, and adds the BIST-end interrupt in metal alone. Later
commits hold that interrupt in the RTL itself (plan, section 8.3), and no
layout of those sources has been signed off or released.

1 Release 1.1
=============

1.1 Sign-off
------------

Table 1 gives the commits and runs of release 1.1.

.. table:: Table 1. Release 1.1

   ==========================  ===================================================
   Item                        Value
   ==========================  ===================================================
   version                     1.1
   base commit                 4e9bada: the flow of release 1.0 with the spare
                               stage, the frozen RTL and constraints
   base sign-off run           run 27: ``make signoff`` from a clean checkout of
                               4e9bada, ``SIGNOFF PASS`` (30 passed), own
                               checks pass
   design commit               48f5b4e: the change in ``eco/``, the metal ECO
                               stage and its configuration
   sign-off run                run 29: ``make signoff`` from a clean checkout of
                               the design commit, ``SIGNOFF PASS`` (31 passed)
                               on ``signoff/mau_cluster_eco.toml``, own checks
                               pass
   release commit              6e61a4b, the commit that first carried this section
   release run                 run 30: ``signoff run
                               signoff/mau_cluster_eco.toml --release`` at
                               6e61a4b on run 29's build, ``SIGNOFF PASS``, 32
                               checks passed, nothing open
   base release run            run 31: ``signoff run signoff/mau_cluster.toml
                               --release`` at 6e61a4b on the same build's
                               base layout, ``SIGNOFF PASS``, 30 checks
                               passed, nothing open
   ==========================  ===================================================

At the design and release commits, ``make signoff`` builds the base layout
from the frozen RTL and the flow before anything else, so run 29's base is
run 27's to the byte of ``final.def``. It then applies ``eco/bist_end_irq.patch`` to a copy of the
sources in ``build/eco``, synthesizes that copy as the reference netlist,
runs the metal ECO stage into ``build/eco/layout`` and signs off the result.
``make signoff-base`` signs off the base layout alone with
``signoff/mau_cluster.toml``. The release commit adds documents, run
records and the figures that run 29 recorded to the design commit. A later
commit moves the final-files block that the finish and metal ECO stages
shared into ``flow/final_files.tcl`` and derives the spare prefix and the
copied source folders from their settings. Rebuilt from run 29's build, the
base and ECO layouts' ``final.def``, netlists, SPEF, LEF and Liberty views
equal run 29's byte for byte, and the GDS files differ only in the dates of
their headers.

1.2 Base layers
---------------

The base layers are those of release 1.0's flow with one new stage, which
places 58 islands of spare cells after the scan chains are stitched: 1,276
cells of 155.6 um2, 1.75% of the cell area, with every logic cell within
28.9 um of an island (plan, section 5.5). M4 keeps 0.10 of its tracks back
from the global router in place of 0.15, which leaves no overflowed edge
with the islands in place. The RTL, constraints, outline and pins are
those of release 1.0. The clock tree and the repairs after it were built
anew around the islands, so the cells and wires differ from release 1.0's,
with the same targets met (``runs/signoff_base_spares.rst``).

1.3 Change in metal
-------------------

``STATUS.BIST_END`` sets at the end of every BIST run and ``CTRL.BIST_IRQ_EN``
lets it drive ``ahb_irq`` (interface specification, section 5.5). The metal
ECO stage makes the change on 3 spare flip-flops and 17 spare gates of six
islands, moves the data inputs of three registers to the new logic and
routes 46 nets again, on M2 to M7. No cell is added, removed, moved or
resized, fill and taps stay in place, and sign-off's frozen check finds the
base layers, pins and outline unchanged (plan, section 8). The three new
registers are on no scan chain.

1.4 Results
-----------

Table 2 gives the main figures of run 29 and of the own checks on its
layout. The README gives every target.

.. table:: Table 2. Main results of release 1.1

   ==================================  ==============================================
   Figure                              Run 29
   ==================================  ==============================================
   setup, SS                           +0.144 ns func and bist, +0.174 ns shift and capture
   hold, FF                            +0.012 ns func and bist, +0.006 ns shift and capture
   static drop, functional, 1x         1.37% (limit 2.4%), 85.0 mW
   static drop at 1.25x, own checks    functional 1.31%, shift 0.52% (limit 3%)
   DRC, LVS                            0 beyond the stock markers, pass
   utilization                         54.8% cells and macros, 55.3% with taps
   die area                            36,847 um2 (goal at most 36,847)
   cells added, removed, moved,        0, 0, 0, 0; 46 nets routed again
   resized
   SLVT share, hold buffer share       1.84%, 2.73%
   scan chains                         16 of 695 to 724 flops (4.2%)
   ==================================  ==============================================

Table 3 gives setup and hold by mode and corner after the change.

.. table:: Table 3. Slack of the ECO layout by mode, run 29

   =======  ==========  ==========  ==========  ==========  ==========  ==========
   Mode     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
   =======  ==========  ==========  ==========  ==========  ==========  ==========
   func     +0.144 ns   +0.267 ns   +0.318 ns   +0.033 ns   +0.022 ns   +0.012 ns
   bist     +0.144 ns   +0.267 ns   +0.318 ns   +0.033 ns   +0.022 ns   +0.012 ns
   shift    +0.174 ns   +0.277 ns   +0.329 ns   +0.033 ns   +0.017 ns   +0.006 ns
   capture  +0.174 ns   +0.277 ns   +0.329 ns   +0.033 ns   +0.017 ns   +0.006 ns
   =======  ==========  ==========  ==========  ==========  ==========  ==========

1.5 Views delivered
-------------------

The views are built from the ECO layout in ``build/eco/layout`` by ``make
eco-final``: GDS, LEF, slow and fast Liberty, the netlists with and without
physical cells, SPEF of both corners and the SDC of each mode. The LEF and
both Liberty views are committed in ``views/`` (``make eco-views-commit``),
and sign-off's rebuilt check holds them equal to run 29's. The LEF is that
of release 1.0. In the Liberty views, 19 slow and 12 fast entries differ
from the base layout's beyond sign-off's tolerance, among them 11 ps on the
fall constraint of ``rst_n`` (slow) and about 0.6 ps on ``ahb_hwdata[15]``
(fast); the others were not read one by one.

1.6 Known limitations
---------------------

* The three registers of the change are on no scan chain. Their state can be
  neither loaded nor observed by scan, so at most the 138 stuck-at fault
  sites of the 20 cells, 0.03% of the netlist's, lose scan coverage. No ATPG
  was run.
* The same-cycle rule of ``BIST_END`` is checked from the ports under the
  assumption that writes to ``BIST_CTRL`` and ``STATUS`` with the same
  address phase reach the core in the same cycle (``tb/README.rst``,
  section 4). The same-cycle rule of ``CONFLICT`` is checked by no run.
* The frozen bench of release 1.0, which ``signoff/mau_cluster.toml`` runs,
  leaves the mutant of the BIST comparator's fail flag alive. The patched
  bench of release 1.1 catches it.
* Setup, hold and drop figures through the SRAMs rest on typical-only views
  and are estimates, as in release 1.0.
* The global route's tightest column, beside the M5 strap at x 95.3 um, ends
  with no track to spare. A larger change in the base layers may overflow
  there first.
* The SRAM clock pins' offset from the registers was not read again on the
  layout of release 1.1.

These limits hold for release 1.1 as released, with its bench. The present
sources' bench checks the same-cycle rules of ``BIST_END``, ``CONFLICT`` and
``CONFLICT_COUNT`` in exact core cycles, passes at the nine pairs of clock
periods that were run, and catches every mutant of the draw, but no layout of those sources is signed off
(``runs/bench_clock_ratios.rst``).

1.7 Rebuilding release 1.0
--------------------------

Release 1.0 is rebuilt from its design commit 26d9ee1: ``make signoff`` in a
clean checkout of that commit gives run 24's layout, as run 24 did, and the
release commit 0d21525 holds its documents and figures. The flow of release
1.1 places spare cells, so later commits no longer build release 1.0's
layout.

1.8 Rebuilding release 1.1
--------------------------

Release 1.1 is rebuilt from its release commit 6e61a4b. Later commits no
longer build its layouts, because their RTL holds the change and their
``eco/`` holds no patch. The checkout needs an empty build folder, the
installed sign-off command and tools, the ASAP7 platform under
``$FLOW_HOME`` and the ``patch`` command, which that commit's tool check does
not yet look for. From any clone of the repository:

.. code-block:: sh

   git worktree add --detach ../mau_cluster-1.1 6e61a4b
   cd ../mau_cluster-1.1
   make eco-final
   make signoff SIGNOFF_ARGS=
   make signoff-base SIGNOFF_ARGS=

Table 4 gives what each command does at that commit.

.. table:: Table 4. Commands at the release commit

   ======================================================  ============================================
   Command                                                 Result
   ======================================================  ============================================
   ``make eco-final``                                      the base layout in ``build/layout``, then
                                                           the released ECO layout with its GDS and
                                                           views in ``build/eco/layout``
   ``make signoff SIGNOFF_ARGS=``                          the patched sources and their reference
                                                           netlist, the whole sign-off command on
                                                           ``signoff/mau_cluster_eco.toml`` and the own
                                                           checks on the ECO layout, as run 29
   ``make signoff-base SIGNOFF_ARGS=``                     the same on the base layout with
                                                           ``signoff/mau_cluster.toml``
   ``signoff run signoff/mau_cluster_eco.toml --release``  the release run of the ECO layout, as run
                                                           30, after ``make signoff``
   ``signoff run signoff/mau_cluster.toml --release``      the release run of the base layout, as run
                                                           31
   ======================================================  ============================================

With ``SIGNOFF_ARGS`` empty, sign-off's record check holds the figures to the
ones that run 29 recorded in ``runs/signoff.csv``, where the default
``--record`` would write them again. ``make eco-final`` alone is enough for
the GDS and views. Run 29, the whole ``make signoff`` from a clean checkout,
took 55 minutes. Two sign-off runs side by side left 1 GB of 47 GB free in
run 28, so the two are run one after the other.

2 Release 1.0
=============

2.1 Sign-off
------------

Table 5 gives the commits and runs of release 1.0.

.. table:: Table 5. Release 1.0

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

2.2 Views delivered
-------------------

``make final`` builds the views from the final database, and the
integration notes give each with its corner or mode. The LEF abstract and
the slow and fast timing models are committed in ``views/``, and sign-off's
rebuilt check holds them equal to the ones that run 24 built. The GDS, the
netlists with and without physical cells, the SPEF of both corners and the
SDC of each of the four modes are built, not committed.

2.3 Results
-----------

Table 6 gives the main figures of run 24 and of the own checks on its
layout. The README gives every target.

.. table:: Table 6. Main results of release 1.0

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

2.4 Known limitations
---------------------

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
