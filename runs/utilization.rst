..
   ==========================================================================
   utilization.rst : the layout's own utilization figure
   ==========================================================================

=====================
Utilization
=====================

1 Cause
=======

The specification sizes the outline for 56% utilization, and the README
quoted only sign-off's figure for it, whose definition the project does not
set. The floorplan check gives an estimate at placement, with an assumed
growth of the cells to the final layout.

2 Fix
=====

The finish stage now prints the project's own figure on the routed layout
(commit befa994): standard-cell and macro area over the core area, with
taps added as a second figure. Fill and decap are left out, since they only
take up the room that is free. Cells are counted by their LEF size, macros
by their outline.

3 Results
=========

Table 1 gives both figures for the final layout (runs 22 and 24, which are
the same layout).

.. table:: Table 1. Utilization of the final layout

   ===========================================  ================
   Figure                                       Value
   ===========================================  ================
   core area                                    34,910.4 um2
   standard cells, without taps and fill        8,792.2 um2
   macros (13)                                  10,232.6 um2
   taps and end caps                            177.7 um2
   fill and decap                               12,616.6 um2
   cells and macros over core (own figure)      54.5%
   cells, macros and taps over core             55.0%
   sign-off's utilisation_pct                   55.0%
   target                                       56%
   ===========================================  ================

.. code-block:: text

   utilization: 54.5% (cells and macros), 55.0% with taps; cells 8792.2, macros 10232.6, taps 177.7, fill 12616.6 of 34910.4 um2 of core

Sign-off's figure equals the project's figure with taps. The layout stands
1.5 points under the target, within the plan's band of 2 points. The outline
was fixed at RTL freeze from an estimate of 35% growth from the first
synthesis; the cells grew by 28% (6,890 to 8,792 um2), which is where the
1.5 points went.
