..
   ==========================================================================
   content_stamps.rst : stages redone on a change of their inputs' content
   ==========================================================================

=========================
Rebuilds by content
=========================

1 Cause
=======

Each stage was redone when one of its inputs was newer than its database.
A fresh checkout gives every source a new date, so a restored build folder
was rebuilt from synthesis on, and a touched file redid every stage below
it.

2 Fix
=====

Each database now depends on a stamp beside it (``1_floorplan.md5`` and so
on, commit 98becd2). The stamp holds the checksums of the stage's input
files, the stamps of the databases it reads and the settings taken from the
environment (netlist and SDC for the floorplan, the test SDC for the
scan-hold stage, the SDC for synthesis). A rule that runs on every make
call rewrites the stamp only when that content differs, so its date moves
only then. Synthesis, the ECO stage, the GDS and the views use the same
stamps. Paths in a stamp are relative to the checkout and the layout
folder, so a copied build folder keeps them.

3 Results
=========

The rules were tried with stand-in commands for synthesis, layout and the
GDS merge in a scratch build folder, so that each step took no time. Table
1 gives what was redone.

.. table:: Table 1. Steps redone

   ===================================================  ============================================
   Action                                               Steps redone
   ===================================================  ============================================
   make final again                                     none
   every tracked file touched                           none
   a comment added to flow/settings/cts.tcl             6_cts and every step after it
   TEST_SDC=constraints/shift.sdc given                 6_scan_hold and every step after it
   fresh clone with the build folder copied into it     none (the old rules redid all 13)
   an input file moved away                             make stops: no rule to make the input
   ===================================================  ============================================

With the real tools, the first make after this change rebuilt everything
once, since no stamps existed. ``make -n`` also rewrites stamps, so a file
edited, listed with ``make -n`` and edited back is redone once.
