..
   ==========================================================================
   eco_stage.rst : repair stage on the routed, extracted layout
   ==========================================================================

===========================
Post-route ECO stage
===========================

1 Cause
=======

The flow ended its repairs at global route. The detailed router's wires and
the extracted parasitics were only reported on, in the finish stage, and a
miss found there could be mended only by running an earlier stage again.

2 Fix
=====

Stage 8_eco (``flow/eco.tcl``, settings in ``flow/settings/eco.tcl``,
commit 40e9ab3) runs between detailed routing and fill. It extracts the
routed database and reads the parasitics at both corners, prints the slacks
and the count of slew, capacitance and fanout violations, and repairs them
with the modes' own 5% derate: electrical limits, then setup with a 5 ps
margin, then hold. The wires of every net on an added, resized or moved
cell are taken up and routed again incrementally, and the layout is
extracted once more. The stage saves ``8_eco.odb``, which finish reads,
lists every changed cell in ``8_eco_changes.txt``, adds its hold buffers to
the hold cell lists, and fails when one round would add more than 400 cells
or the incremental global route overflows.

The hold margin is a hair under zero (-0.001 ps). At any margin of zero or
more the repair also pads every end that meets hold narrowly, which would
turn the stage into a second hold pass on every run.

3 Results
=========

On run 22 the stage changes nothing (run 24's log is the same):

.. code-block:: text

   before slow  setup WNS    141.1 ps  TNS        0.0 ps  hold WNS     32.9 ps  TNS        0.0 ps
   before fast  setup WNS    323.6 ps  TNS        0.0 ps  hold WNS     12.0 ps  TNS        0.0 ps
   before: 0 slew, capacitance and fanout violations
   eco: 0 cells added, 0 resized, 0 moved, 0 removed, 0 nets routed again

To see the routing part work, the stage was run once on run 21's layout
with a hold margin of 10 ps (run 21b). Table 1 gives the result.

.. table:: Table 1. One repair round on run 21 with a 10 ps hold margin

   ==============================  ==========================
   Figure                          Run 21b
   ==============================  ==========================
   cells added / resized           661 / 350
   nets routed again               2,010
   detailed route violations       27, 6, then 0 (3 passes)
   DRC and antenna after           0 and 0
   hold WNS, FF, before / after    +13.4 ps / +14.3 ps
   stage time                      31 s
   ==============================  ==========================

The count of slew, capacitance and fanout violations was first read from
an empty report, so it printed 0 whatever the layout held. Read from the
report itself, the final layout still has none, and the same
report with a 5 ps slew limit set counts 258,980 violations.

One ps of hold for 661 buffers is not worth keeping, which is why the
margin stays under zero. Functional ECOs, which change the netlist, are not
covered by this stage.
