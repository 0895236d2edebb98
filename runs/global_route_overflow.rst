..
   ==========================================================================
   global_route_overflow.rst : no gcell edge over capacity at global route
   ==========================================================================

=====================================
Global route overflow at the south band
=====================================

1 Cause
=======

Every routed run so far ended global routing with a few gcell edges one
track over the adjusted capacity (Table 1 of the run index: 1 to 8). The
router only warned, since free tracks remained, and detailed routing then
ended clean. In run 21 all four edges lay in one column just above the west
end of processor 2's instruction memory:

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   violation type: Horizontal congestion
        comment: capacity:20 usage:21 congestion:1
        bbox = (94.6200, 44.4600) - (95.1900, 45.0300) on Layer -
        (three more edges at x 94.62 um, y 46.2 to 51.9 um)

That column is an M5 strap, whose via stacks down to the M2 rails take part
of the horizontal tracks on every row. The nets through those edges are
long east-west wires: processor 4's instruction and header nets from its
memory at x 195 um to logic at x 80 to 86 um, processor 0's from x 41 to
x 108 to 117 um, and processor 2's across its own column. The instruction
memories stand in a row from y 20 to 42 um, so these wires pass over the
row, and the middle memory (x 93.4 to 110.1 um, pins east) sat where they
converge on the centre of the south band. Its window of 4 x 11 um held 120
cells with 779 pins (52% of the area).

2 Trials
========

Each trial was judged at global route, from the stage it changes, with the
rest of run 21's flow. Table 1 lists them.

.. table:: Table 1. Trials against the overflow

   ====  ==================================================  ==========  ===========
   Run   Change                                              Overflow    Setup (SS)
   ====  ==================================================  ==========  ===========
   21    none                                                4 edges     +119.2 ps
   22a   placer aims at 0.9 of routing capacity              4 edges     +107.6 ps
   22b   one site of padding each side of every cell         5 edges     +64.8 ps
   22c   M4 keeps back 0.10 of its tracks, not 0.15          2 edges     +119.7 ps
   22d   instruction memories 10 um lower (y 10 to 32 um)    2 edges     +92.6 ps
   22e   middle instruction memory at the east side          0           +128.3 ps
   ====  ==================================================  ==========  ===========

Setup is the slow corner's after the repair on global routes. Spreading
cells (22a, 22b) moved the overflow elsewhere, and more M4 tracks (22c) or
a lower memory row (22d) only narrowed it to the memory's corners.

3 Fix
=====

Processor 2's instruction memory now stands at the east side of its column
(x 116.9 to 133.6 um) with its pins west, as processors 3 and 4 do (commit
8d30f22). The centre of the south band, x 66 to 117 um, is then open from
the memory row up to the crossbar channel, and the wires that crossed it
spread over it. Run 22 is the whole flow with that change. Global routing
ends with no edge over capacity, before and after the repair on global
routes:

.. code-block:: text

   Total          4904799       1276414           26.02%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (131.1, 33.1) (133.4, 35.3) um: 122% of what detailed routing can fill; 4.5% of the die is above 100%.

The global route stage now fails when its congestion report lists an edge
over capacity, so no run with overflow goes on to detailed routing. On run
21's database it stops with ``FLOW-FAIL: global route leaves 4 gcell edges
over capacity``.

4 Results
=========

Table 2 compares runs 21 and 22 after routing.

.. table:: Table 2. Middle instruction memory moved east

   ============================  ================  ================
   Figure                        Run 21            Run 22
   ============================  ================  ================
   overflow, first pass          4 edges           0
   overflow, after repair        4 edges           0
   setup WNS, SS (final)         +128.9 ps         +140.8 ps
   hold WNS, FF (final)          +13.4 ps          +12.0 ps
   hold cells (share)            3,168 (2.77%)     3,485 (3.13%)
   detailed route DRC            0                 0
   ============================  ================  ================

The move cost 317 hold cells, most of them added by the repair on global
routes (651 against 364), and stays far under the 8% share. The tightest
area at global route is still above what detailed routing can fill (122%),
and 4.5% of the die is above 100%, so the crossbar channel remains the
place to watch if the netlist grows.
