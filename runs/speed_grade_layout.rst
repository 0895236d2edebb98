..
   ==========================================================================
   speed_grade_layout.rst : first layouts at the 1.2 GHz core clock
   ==========================================================================

=======================================
First layouts at the 1.2 GHz core clock
=======================================

1 Trial at 0.833 ns
===================

Run 34 took the present sources through synthesis, placement, the clock
tree and the test-mode hold repair with the core clock at 833 ps in
functional and BIST mode (commit aa52d75), before any other change. The
synthesized netlist has 46,932 cells (27.3% LVT, 1.6% SLVT by count).
Synthesis reports its own paths with ideal clocks, wires by fan-out and no
repair, so its worst figure (-222 ps, from ``hdr_out_ready`` through a
130-load OR gate into the collector) only shows where to look.

``scripts/path_groups.tcl`` read the database after the tree and the scan
hold repair (``6_scan_hold``) with both corners and placement parasitics.
Table 1 gives the worst path of each group at SS.

Table 1. Worst setup paths of run 34 after the clock tree, SS

====================  ================================================================  ========
Group                 Path                                                              Slack
====================  ================================================================  ========
port to register      ``hdr_out_ready`` to ``u_collector.hdr_out_data[107]``            +16.5 ps
register to port      ``u_clock_reset.u_reset_sync.u_second`` to ``hdr_in_ready``       -4.2 ps
from SRAM outputs     match bank 0 to ``u_match_compare.fail`` (BIST compare)           +18.5 ps
to SRAM inputs        ``u_mbist.busy`` to match bank 3's write data                     +46.9 ps
register to register  ``g_processor[0].u_processor.req_valid`` to a bank's compare key  +33.9 ps
====================  ================================================================  ========

The path to ``hdr_in_ready`` runs from the core reset synchronizer through
the reset gate at the port. The release of that reset cannot reach the
port, because the register behind the gate is low in the cycle after it,
which the assertion beside the gates checks in every bench run. The path is
now false in functional and BIST mode (``constraints/header.sdc``), and
``make bench-faults`` plants an input ready register that is high in reset,
which the core_reset run fails on that assertion. The ready input of the
collector met with 16.5 ps after the tree, so its RTL was left as it is.

The endpoint slack at SS after the tree, in 20 ps bins, was:

.. code-block:: text

   -20 to   0 ps       1      140 to 160 ps     571
     0 to  20 ps       5      160 to 180 ps   1,122
    20 to  40 ps      52      180 to 200 ps   1,098
    40 to  60 ps      87      200 to 220 ps   1,249
    60 to  80 ps     106      220 to 400 ps   4,746
    80 to 100 ps     145      above 400 ps   14,776
   100 to 140 ps     577      (24,535 timed endpoints)

Fifty-eight endpoints lay within 40 ps of a miss. No structure missed the
period by more than the reset path above, so no RTL change was called for.

2 Global route overflow
=======================

Run 34 then stopped at global route with 7 gcell edges over the adjusted
capacity, all horizontal and one track over, under the south-east corner of
match bank 2 (x 136.2 to 137.4 um, y 68 to 76 um) and at the north-west
corner of instruction memory 2 (x 116.3 um, y 41.6 um). These are the
corners where the pin edges meet the middle band, and the rd_out wires of
the macros leave beside the cells of processor 3. Run 32, at 1.0 ns, had
stopped at the same two places. In run 37, with the router's adjustments
set before placement, the placer's own estimate put the top 5% of
horizontal gcells at 1.08 and then 1.05 of their capacity, and run 43's at
1.08 and 1.05 as well.

Each trial below ran from the floorplan to global route in a build of its
own. Table 2 gives them.

Table 2. Global route trials

===  =====================================================================  ================  ==============
Run  Change over run 34                                                     Overflow          Setup, SS,
                                                                            (first, repair)   after the tree
===  =====================================================================  ================  ==============
34   none                                                                   7, not reached    +15.9 ps
35   layer adjustments set before global placement                          2, not reached    +32.8 ps
36   M2 adjustment 0.20 in place of 0.25                                    4, not reached    +15.9 ps
37   run 35 and soft blockages at the pin corners                           1, not reached    +24.7 ps
38   run 37 and blockages at the far corners of the match banks as well     6, not reached    \-
39   run 37 and M2 at 0.20                                                  2, not reached    \-
40   run 39 and M4 and M6 at 0.05                                           0, 2              +38.8 ps
41   run 40 with M2 at 0.25                                                 0, 6              +25.7 ps
42   run 39 and a routability target of 0.9 in global placement              3, not reached    +26.9 ps
43   run 40 and a whole global route after the repair                       0, 0              +38.8 ps
===  =====================================================================  ================  ==============

The placer had judged routability with no layer adjustments, so it saw more
capacity than the router has. With the adjustments set before placement
(run 35) it spread cells where the router overflows, and the slack after
the tree rose as well. The soft blockages at the pin corners (run 37) took
the overflow off those corners, but blocking the far corners as well (run
38) pushed the cells into the middle band and made it worse.

The edges left in runs 37 and 39 lay in the gcell columns of the M5 straps
at x 95.3 and 116.9 um. Each strap drops to the M2 rails through via
stacks at every row, which take M2 and M4 tracks. M4 and M6 hold no cell
pins, so keeping 0.05 of their tracks back in place of 0.10, with 0.20 on
M2, cleared the first route (run 40). With 0.25 on M2 the repair pass left
6 edges (run 41). A first try of run 39's spare stage stopped with a cell
30.1 um from its island against the limit of 30, because legalization had
moved the island, so the islands are now planned 2 um short of the limit.

In run 40 the route after repair left 2 edges one track over. That route is
incremental and keeps the wires of every unchanged net. The stage now routes
the repaired design again whole (run 43), which ends with no overflow. A
route with no overflow stores no congestion markers, and the router then
reports the markers of the route before it, so those are removed first.

3 Run 43 to the routed layout
=============================

Run 43 went on through detailed routing, the post-route ECO stage and the
finish stage. The stages' own timing, in functional mode with the flow's
extraction, is given in Table 3.

Table 3. Run 43 by stage

===================  ==========  ==========  ==============================
Stage                Setup, SS   Hold, FF    Note
===================  ==========  ==========  ==============================
after the tree       +38.8 ps    +15.0 ps    scan hold repair after it
global route         +6.0 ps     +5.5 ps     before repair
repair on routes     +51.5 ps    +13.4 ps    1,099 hold cells added
detailed route       +55.4 ps    +11.9 ps    0 router violations
final                +55.4 ps    +11.9 ps    0 antenna violations
===================  ==========  ==========  ==============================

On run 43's routed layout, ``make sram-offsets`` read the SRAM clock pins
against the mean clock arrival of the 11,452 registers of ``clk`` at SS with
the extracted parasitics. The mean is 330.4 ps, and the thirteen pins lie
from -15.4 to +15.6 ps of it (mean +2.8 ps, spread 31.1 ps), against -21.9
to +12.3 ps on release 1.0's final layout. The tree stage's own choice of
buffer for each SRAM still holds at the faster clock.

4 Run 44, sign-off from a clean checkout
========================================

Run 44 was ``make signoff`` in a clean clone of commit 6205def, with an
empty build folder. It rebuilt run 43's layout exactly (``final.def`` and
both timing views byte for byte), and the whole sign-off command ended:

.. code-block:: text

   FAIL  crossings    15 of 16 items passed, 312 s
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   SIGNOFF FAIL mau_cluster (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, levels, record

In release 1.1's release run (run 31), 1,340 core flops counted as
crossings from ``rst_n`` in functional and BIST mode, through the test-mode
bypass of the core reset, and the entry covered them. The netlist
synthesized at 0.833 ns builds that bypass with an OR of ``rst_n`` and the
inverted ``test_mode``, which the functional case analysis holds at 1, so
``rst_n`` reaches no core flop in functional and BIST mode except through
the reset synchronizer, which the reset entry lists. The entry was removed
(commit 5ca4448), and ``signoff run --only crossings`` on the same layout
then passed with 15 of 15 items.

The project's own checks on the layout (``make own-checks-final``) passed,
except the scan shift check. Its simulation shifted all 16 chains without a
wrong bit, but its trace of the chains stopped in chain 9:

.. code-block:: text

   chain 9: 0 chain successors after g_bank_pair[2].u_bank_pair.u_action_compare.fail$_DFFE_PP_
   scan-chains FAIL  11384 of 11420 scan flops on 16 chains, 687 to 725 long, 130 of 130 spare flops off the chains

Timing repair had put a ``CKINVDCx16`` cell on that chain, and the trace
followed ``INV`` cells only. It now takes ``CKINVDC`` cells as inverters,
and its chain table lists every flop with its chain and place (commit
d461ef5). On the same netlist it traces all 11,420 scan flops, 695 to 725
on a chain (4.3%), and the three registers of the BIST-end interrupt stand
on chain 6 of group 1:

.. code-block:: text

   scan-chains PASS  11420 of 11420 scan flops on 16 chains, 695 to 725 long, 130 of 130 spare flops off the chains
       6    238  u_register_block.bist_irq_en$_DFFE_PP_
       6    290  u_register_block.bist_end$_DFFE_PP_
       6    291  u_register_block.bist_done_seen$_DFF_P_

5 Run 45, sign-off
==================

Run 45 was ``make signoff`` in a clean clone of commit 4f66f92, with an
empty build folder. It rebuilt the same layout (47,815 synthesized cells,
0 gcell edges over capacity at both global routes, 0 router violations),
and the whole sign-off command on
``signoff/mau_cluster.toml`` ended:

.. code-block:: text

   PASS  crossings    15 of 15 items passed, 880 s
   PASS  slack        84 of 84 items passed, 651 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_packet=2 synth_cells=47802 die_area_um2=36847 core_area_um2=34910 cell_area_um2=9193.8 wire_length_um=7.9347e+05 power_mw=102.2 period_ns=0.833 setup_slack_ns=0.063384 hold_slack_ns=0.010185 timed_endpoints=1.2e+05 exceptions=19 excepted_endpoints=3262 max_delays_ns=8.066
   SIGNOFF PASS mau_cluster: 30 passed; not applicable: frozen, antenna, levels, record

The own checks that follow passed:

.. code-block:: text

   scan-sim       PASS  scan-sim PASS  build/layout/views/mau_cluster.v
   reset-xcheck   PASS  reset-xcheck PASS  RTL and build/layout/views/mau_cluster.v
   bist-sim       PASS  bist-sim PASS  13 macros on RTL and build/layout/views/mau_cluster.v
   vt-share       PASS  vt-share PASS  SLVT 1725 of 59072 cells, 2.92%, limit 35%
   hold-buffers   PASS  hold-buffers PASS  4291 cells, 356.0 of 9193.8 um2 of cells, 3.87%, limit under 8%
   shift-ir       PASS  shift-ir PASS  VDD 0.43%, VSS 0.38% at 1.25 times the shift power, limit 3.0%
   func-ir        PASS  func-ir PASS  VDD 1.85%, VSS 1.86% at 1.25 times the workload power, limit 3.0%

The functional drop check ran the workload at the core period
(``activity: 1000 headers in 2000 clk cycles, clk period 0.8330 ns``) and
priced the macros at 40.22 mW. The drop maps in ``doc/`` come from this
run; their label says "with local changes" because the run had rewritten
``runs/signoff.csv`` before the own checks started. ``make
doc/mau_cluster_layout.png`` drew the layout picture from the same build.

Table 4 gives sign-off's slack by mode and corner. The worst setup path at
SS starts at ``hdr_out_ready`` (450 ps outside the block, 54% of the period)
and ends at the collector's ``offered`` flag, and the next ones at
``hdr_in_valid`` into the distributor's frame state (+64.8 ps). The worst
hold paths at FF are scan paths between neighbouring flops of the
collector's output buffer.

Table 4. Sign-off slack of run 45

=======  ==========================  ==========================
Mode     Setup, SS / TT / FF         Hold, SS / TT / FF
=======  ==========================  ==========================
func     +0.063 / +0.146 / +0.189    +0.041 / +0.023 / +0.010
bist     +0.063 / +0.146 / +0.189    +0.041 / +0.023 / +0.010
shift    +0.224 / +0.310 / +0.355    +0.041 / +0.023 / +0.010
capture  +0.224 / +0.310 / +0.355    +0.041 / +0.023 / +0.010
=======  ==========================  ==========================

On the same layout in the working tree, ``make check-faults`` planted each
own check's fault on the final netlist, database and views, and every one
failed as it must, the workload at 1.0 ns among them:

.. code-block:: text

   func-ir-period: failed as it must  func-ir FAIL  workload clk period 1000.0 ps differs from the 833.0 ps of clk in constraints/func.sdc by 167.0 ps, more than 1 ps

Not run: no ATPG, and no drop analysis with a real package model. The
macros' timing, power and drop rest on typical-only views and are
estimates.

6 Run 46, release
=================

``signoff run signoff/mau_cluster.toml --release`` at the release commit
777a50c, on run 45's build, took 42 minutes and ended:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mau_cluster: 31 passed; not applicable: frozen, antenna, levels

CI at the same commit (``.ci/run`` in a clean clone, empty ``HOME``,
``CI=true``) passed its 4 steps in 988 s, beside the release run.
