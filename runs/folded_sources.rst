..
   ==========================================================================
   folded_sources.rst : base flow and empty metal ECO after the fold
   ==========================================================================

======================================
Base flow and metal ECO after the fold
======================================

1 Cause
=======

The sources now hold release 1.1's BIST-end interrupt in the register
block, and ``eco/`` holds no patch. The make rules, the ECO configuration
and the metal ECO stage were changed to match (plan, section 8). Two runs
checked the flow on them. Neither is a sign-off run, and no layout of the
present sources is signed off.

2 Run 32, base flow
===================

``make final`` in the working tree synthesized the present RTL and ran the
base flow. The three new registers are mapped and swapped like any other,
and the stitch step put them on chains of group 1, which grows by three
flops. CI's floorplan check on a clean clone gave the same chains. Table 1
compares the run with release 1.1.

Table 1. Release 1.1 and run 32

===============================  ====================  ====================
Figure                           Release 1.1           Run 32
===============================  ====================  ====================
synthesized cells                46,563 (frozen RTL)   46,768
scan flops on chains             11,417                11,420
group 1 flops                    2,894                 2,897
chain lengths                    695 to 724 (4.2%)     695 to 725 (4.3%)
setup, SS, after 6_scan_hold     \-                    +132.0 ps
hold, FF, after 6_scan_hold      \-                    +15.0 ps
global route overflow            0 (run 27)            3 gcell edges
===============================  ====================  ====================

The run stopped at global route:

.. code-block:: text

   FLOW-FAIL: global route leaves 3 gcell edges over capacity, listed in build/layout/7_congestion.rpt
   comment: capacity:21 usage:22 congestion:1
   bbox = (116.2800, 41.6100) - (116.8500, 42.1800) on Layer -
   comment: capacity:2 usage:3 congestion:1
   bbox = (136.2300, 83.2200) - (136.8000, 83.7900) on Layer -
   comment: capacity:6 usage:7 congestion:1
   bbox = (136.2300, 99.1800) - (136.8000, 99.7500) on Layer -

All three are horizontal edges short by one track, none at the column
beside the M5 strap at x 95.3 um where earlier runs met overflow. The
change in the netlist moves placement and the clock tree, so the router's
negotiation ends elsewhere. No fix was tried: the next layout of these
sources starts from this failure, and routing, the views, the own checks
and sign-off were not reached.

3 Run 33, metal ECO with an empty map
=====================================

The metal ECO stage ran with the empty map on the base layout of release
1.1 (the build of run 29), into a folder of its own:

.. code-block:: text

   == metal_eco
      metal_eco: 29 s
   metal eco: the map is empty, the base layout is written unchanged
   metal eco: 0 spare cells connected, 0 base pins moved, 0 nets routed again
   antenna violations: 0

Its ``final.def``, both netlists and both SPEF files are byte for byte the
base layout's, and ``metal_eco_nets.txt`` is empty. The stage as it was
before the empty map was handled also ran to the end on the same base, in
47 s, and wrote the same ``final.def``: the router found nothing to route.
It now skips the incremental global route and the detailed route when the
map is empty. The GDS, the views and the ECO's sign-off were not run on
this layout.
