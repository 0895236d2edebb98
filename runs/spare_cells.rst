..
   ==========================================================================
   spare_cells.rst : spare cell islands in the base layout
   ==========================================================================

==========================
Spare cells in base layers
==========================

1 Cause
=======

Release 1.0 has no spare cells, so a late fix would need new base layers.
The new stage ``5_spares`` (``flow/spares.tcl``, settings in
``flow/settings/spares.tcl``) places 58 islands of 22 cells each after the
chains are stitched, and the clock tree stage reads its database. The plan
(section 5.5) gives the mix, the places and the reach. The first complete
run with the stage stopped at global route:

.. code-block:: text

   FLOW-FAIL: global route leaves 1 gcell edges over capacity, listed in build/layout/7_congestion.rpt
   violation type: Horizontal congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (94.6200, 41.6100) - (95.1900, 42.1800) on Layer -

The edge lies beside the M5 strap at x 95.3 um above the instruction
memory row, in the same column as the overflow of run 21. No island is
nearer than 11 um, and in trial e below the pins of the nets through the
edge stand within 0.4 um of their places in run 24. The spares add 0.5% to
the routing demand, and the router's negotiation ends one track short
where run 24 ended with none to spare.

2 Trials
========

Each trial was judged at global route, from the stage that it changes.
Table 1 lists them. Fixed spares are set FIRM after legalization, movable
ones stay PLACED.

.. table:: Table 1. Trials against the overflow

   =====  ==================================================  ========  ====  ============  =============
   Trial  Islands                                             Spares    M4    First route   After repair
   =====  ==================================================  ========  ====  ============  =============
   a      at the centroids of the bins                        fixed     0.15  1 edge        not reached
   b      a, in the emptiest tile within 6 um                 fixed     0.15  0             1 edge
   c      b, bins of 25 um (50 islands)                       fixed     0.15  3 edges       not reached
   d      b                                                   movable   0.15  2 edges       not reached
   e      d, planned before the logic is legalized            movable   0.15  1 edge        not reached
   f      d, none within x 80 to 110 um, y 28 to 46 um        movable   0.15  1 edge        not reached
   g      d, M2 keeps back 0.20, not 0.25                     movable   0.15  1 edge        not reached
   h      g                                                   movable   0.10  0             0
   i      d                                                   movable   0.10  0             0
   j      e                                                   movable   0.10  0             0
   \-     none (run 24's flow)                                \-        0.15  0             0
   \-     none                                                \-        0.10  0             0
   =====  ==================================================  ========  ====  ============  =============

Every overflow but f's lay on that column, at y 36 to 43 um or, after the
repair in b, at y 72 um. f kept the islands away from it, and the edge
moved to x 78 um, y 76 um. Trials e and j ran with the reach bound at
33 um, and both ended at 29.0 um. The islands of trial c, fixed and
movable, judged at the clock tree stage, gave setup slacks at the slow
corner of +70.2 ps and +114.0 ps after the tree's repair. With the islands
fixed, the repair took back its whole result, as it ended worse than it
began when timed in full.

3 Fix
=====

Every spare and tie net is under ``set_dont_touch``, the flops included.
The tree builder ran without complaint with the flops held, since their
clock pins sit on tie nets that no clock reaches.

The spares stay movable (trial i), and M4 keeps back 0.10 of its tracks
from the global router, not 0.15. Run 22c had already narrowed run 21's
overflow with that value. It leaves no edge over capacity with and without
the spares, and with the islands planned either way (i and j). Detailed
routing ends with no violation. The movable spares are held to their
places by the finish stage, which fails on a spare that moved more than
2 um from the stage's listing. 67 of the 1,276 moved, by at most 0.65 um.

4 Results
=========

The base layout with spares is the whole flow from ``5_spares`` to the
views (run 26), and Table 2 compares it with run 24. Slacks are the
finish stage's own at both corners and sign-off's worst in any mode from
``--only slack,electrical``.

.. code-block:: text

   spare reach: max 28.9 um, 95th percentile 18.6 um, mean 10.4 um over 50574 logic cells (Manhattan, to the nearest island)
   spares: 58 islands, 1276 cells, 155.6 um2, 1.87% of the 8340.4 um2 of logic cells before them
   spares: 1276 cells, 155.6 um2, inputs on their islands' tie nets, 67 moved since the spare stage, by at most 0.65 um
   utilization: 54.8% (cells and macros), 55.3% with taps; cells 8908.6, macros 10232.6, taps 177.7, fill 12500.1 of 34910.4 um2 of core

.. table:: Table 2. Final layout without and with spares

   ====================================  ==================  ==================
   Figure                                Run 24              With spares
   ====================================  ==================  ==================
   setup WNS, SS, finish stage           +140.8 ps           +125.5 ps
   hold WNS, FF, finish stage            +12.0 ps            +12.9 ps
   setup slack, sign-off                 +0.136 ns           +0.142 ns
   hold slack, sign-off                  +0.012 ns           +0.006 ns
   overflow, both global routes          0                   0
   detailed route DRC, antennas          0, 0                0, 0
   cells changed by the ECO stage        0                   0
   hold cells (share of cell area)       3,485 (3.13%)       3,088 (2.69%)
   standard cells (placed)               54,932              55,728
   standard-cell area                    8,792.2 um2         8,908.6 um2
   utilization, with taps                54.5%, 55.0%        54.8%, 55.3%
   ====================================  ==================  ==================

The floorplan check, run on the database with spares, finds no region over
60% before the clock tree (the fullest is the pocket of pair 2, at 54.1%)
and counts the spare flops apart from the chains.

Sign-off's worst hold is now in shift and capture at FF, from
``hdr_in_data[118]`` to ``u_distributor.beat0_data[118]``. Its functional
hold at FF is +0.012 ns, as before.

Sign-off was run on the final DEF for the checks that the spares touch,
each alone: ``structure,placement`` (7 of 7 and 4 of 4, no ``[[allow]]``
entry needed for the spares' open outputs and tied inputs), and
``slack,electrical`` (84 of 84 and 25 of 25, with a note that neither
Liberty nor the SDC limits fanout), and ``constrained,clocks`` (33 of 33
with no unconstrained endpoint in any mode, and 50 of 50 with a skew of
54 ps against run 24's 52 ps). The scan shift simulation passes on the
stitched netlist (``5_place.v``) and on the final netlist, where the chain
trace counts 116 spare flops off the chains. On the final netlist it fails
as it must on a cut chain, swapped scan inputs, the three clock and enable
faults of ``check-faults``, a spare flop renamed without its prefix (one
scan flop on no chain) and a spare flop stitched into chain 4.

Not run on this layout: the whole sign-off, and in it the equivalence,
gate-level bench, crossings, routing, antenna, drop, DRC and LVS checks,
and the own checks other than the scan shift simulation, the SLVT share
(1.84%) and the hold buffers (2.73%). The equivalence checks in particular
have yet to see the 116 spare flops, which drive nothing.
