..
   ==========================================================================
   compact_derivative.rst : the compact level beside the base
   ==========================================================================

==========================================
Compact derivative of the integration drop
==========================================

Release 1.5 builds release 1.4's netlist twice from one tree and one flow:
the base level, ``mau_cluster``, on release 1.4's outline, and the compact
level, ``mau_cluster_compact``, on a 1.4:1 outline at 65% utilization with
a die of 31,794 um2. This record gives what was traced on the base first,
the compact floorplan and grid, the attempts that led to them, and the
sign-off of both levels. Runs 90 on continue the run index.

1 Setup margin on the base
==========================

Worst setup at SS fell from +74.0 ps in release 1.3 (run 61) to +40.2 ps in
release 1.4 (run 88), on paths from the ``hdr_out_ready`` port's budget into
the collector, with the same netlist. Release 1.3's layout was rebuilt at
73a33d3 (its LEF and views came out byte for byte as committed), and
``signoff run --only timing`` on it gave run 61's figures again. Table 1
splits the paths with sign-off's own timer.

Table 1. ``hdr_out_ready`` into the collector at SS, func mode (ps)

======================================  ==================  ======================  ======================
Part of the path                        1.3, ``offered``    1.3,                    1.4,
                                        (worst)             ``hdr_out_data[14]``    ``hdr_out_data[14]``
                                                                                    (worst)
======================================  ==================  ======================  ======================
late clock at the reference register    280.0               280.0                   278.1
port net and port buffer                2.9 + 17.6          2.9 + 17.6              2.7 + 16.9
collector logic                         196.0               189.2                   238.8
capture clock insertion, early          248.7               249.1                   242.7
setup time                              31.3                21.1                    19.1
slack                                   +74.0               +91.3                   +40.2
======================================  ==================  ======================  ======================

On the same endpoint the slack fell 51.1 ps, of which 49.6 ps is the
collector's logic. The port buffer is the same BUFx6f at the same place, and
the clock costs 4.5 ps net. The last four gates before the register
(AND5x1, AOI21x1, OA21x2, AO22x1) are RVT in release 1.4 and SLVT or LVT in
release 1.3, which alone costs 65.5 ps, and the cone stands 15 um further
north (y 60 to 62 um against 45 to 47 um, with the port row at y 42 um).

Release 1.3's tree with only the match banks' pin-corner keep-out rise of
release 1.4 gives release 1.4's first placement for every cell outside the
two new regions, so the rise moved the cone. The repairs of the tree stage
and of global routes then sized its tail to RVT, because they aim at 10 and
5 ps of slack on the flow's timer and trade the rest for area. That timer
read 7.8 to 14.0 ps below sign-off on these layouts, so nothing in the flow
held the project's goal of 30 ps. The routed-layout repair now aims at
30 ps (``flow/settings/eco.tcl``). On release 1.4's layout that changes
nothing, since the flow's timer read 32.5 ps before it. Raising the global
route repair's margin to 30 ps instead ended one gcell edge over at match
bank 1's south-east corner (section 2).

2 The ``test_mode`` tree
========================

Every mode's constraints hold ``test_mode`` by case analysis, so the flow's
timer gave the nets behind it no slew, and only the routed layout's repair
freed the port (release 1.4). Every electrical repair (tree stage, scan
hold, global routes, routed layout) and every count of slew, capacitance
and fanout violations after it now runs with the port free. On release
1.4's placement the tree stage's repair then inserted 35 buffers where
release 1.4's inserted 27, the eight more on ``test_mode``'s tree (run 90),
and the routed layout's count reads 0 before its own repair on both levels
(runs 103 and 105).

Done alone (run 90), the change left two gcell edges over after global
route, one track each, at match bank 1's south-east corner: x 78.09 to
78.66 um, y 75.81 to 76.38 um, 18 wires on 17 tracks, as run 86 had. That
gcell lies across the bank's lower edge at y 76.08 um: the bank covers its
upper half, so it keeps 17 horizontal tracks where the free gcell under it
keeps 27, and it takes the wires that turn round the bank's pin corner. The
keep-out rise of release 1.4 had only moved cells away from it. The match
banks' lower edge now goes down onto the router's gcell grid (0.57 um from
the die's origin, 75.84 um on the base), and the row left above the banks
is blocked. The instruction memories' upper edge goes onto the grid in the
same way, since half-covered gcells at instruction memory 1's pin corner
were over on the compact outline (run 96). Run 91, with both changes, routed
with no overflow.

3 The latest register
=====================

Run 91's ``clk`` insertion delay at SS came to 227.5 / 296.2 ps (first and
latest register, from the views), 0.9 ps over release 1.3's latest plus
10 ps. The latest branch was processor 0's ``old_header`` tree: behind group
gate 0, the builder put one more level on it than release 1.4 had, through
a BUFx8 40 um from its parent, and its 256 registers arrived at 325 ps
against a mean of 286 ps (flow timer, with the port's driver). On the
compact outline (run 95) the latest branch was processor 2's, through a
BUFx4 30 um from its parent, 57 ps after the mean.

The tree stage now sizes up, one step, every buffer on the clock path of a
register that arrives more than 25 ps after the registers' mean at SS, in
passes, until none does (``flow/cts.tcl``, late branches). It sized 24
buffers on the base (latest 339.1 to 316.7 ps, mean 311.2 to 295.8 ps, run
93) and 14 on the compact (latest 323.1 to 304.0 ps, run 105). On the
compact, the annealing pass after global route moved the trees' cells
until it held them: with them free the latest register came to 294.1 ps
at SS (run 101), against 274.0 ps on run 100's layout, which had no such
pass, and 270.1 ps with them held (run 105).

4 Compact floorplan
===================

The core is 204.98 x 146.34 um and the die 211.03 x 150.66 um, 31,794 um2.
Table 2 gives the width of the bank band.

Table 2. Bank band across the core

===========================  ==========  ==========
Part                         Base        Compact
===========================  ==========  ==========
core width                   220.99 um   204.98 um
two banks of a pair          33.44 um    33.44 um
pair channel                 11.50 um    10.25 um
three gaps between pairs     13.74 um    10.08 um
===========================  ==========  ==========

The macros snap to the site grid, so every gap and channel keeps at least
10.0 um. At global placement (CI at 4616ede, the flow of run 105) the pair
channels were 35 to 38% full, the gaps 41% and the pockets under the
action banks 49%,
against 10 to 30%, 27 to 40% and 41 to 54% on the base, all under the 60%
that any region may reach before the tree.

The bank band keeps its 86 um. The middle channel and the south band share
40.7 um beside the instruction memories against 52.3 um: the memories stand
10 um above the core's lower edge (18 um on the base), which leaves the
middle channel 30.8 um from the memories' upper edge, on the gcell grid at
33.63 um, to the match banks at 64.41 um. At 14 um the channel was 26.7 um
deep, the first global route was 25 and 36 edges over (runs 95 and 96),
and run 96's route after repair 37. The
fabric interface region is 7.5 um deep and reaches 18 um west of the
westmost AHB pin, against 12 and 8 um.

The pins keep release 1.2's edges and order. On the compact die each is
moved along its edge in proportion to the edge's length and kept on its
track pitch, so the header pins span y 38.9 to 59.4 um on the west edge
and 9.3 to 59.4 um on the east edge, the south pins x 65.1 to 139.4 um,
and adjacent pins are one track (0.048 um) or more apart, against two on
the base.

The first placement put 88.4 um2 of other cells into the fabric region's
172.2 um2, where the base put 36.8 of 179.4 um2, and the region's own
cells could not be placed (run 94). Other cells inside a region are now left
free in the region pass where the region's cells would fill more than 60%
of the room that they leave: 90% on the compact, 53% on the base, whose
placement is unchanged by this.

Release 1.4 left untraced why the gated netlist draws the register block,
schedule table and table engine to the north-west. The unit means at global
placement are the same on both outlines: register block (43, 95) um,
schedule table (26, 100) um and table engine (47, 103) um on the compact,
beside the crossbar's registers at (65, 127) um in pair 1's pocket and all
four bank pairs' compare registers at x 65 to 68 um. Processors 2 and 4 sit
in the bank band at y 83 to 85 um, not under their pairs. What draws them
there was not traced further, and no data-flow region was tried, since a
region keeps every other cell out of its box (section 7).

5 Grid and bumps
================

The drop was estimated on the floorplan database with the grid in place,
from release 1.4's per-instance power (sign-off's file of run 88, 97 to
99 mW of it placed on each floorplan) and the macros' read energy, with
``make ir IR_POWER=...``. On release 1.4's placement the estimate read
1.33% VDD and 1.51% VSS against sign-off's 1.54% and 1.71%, so it reads
0.86 to 0.88 of sign-off, and the compact was worked to 1.3% or less.

Table 3. Drop estimate of the compact floorplan, both rails at 1x

=========================================================  ===========  ===========  =============================
Grid and bumps                                             VDD          VSS          Worst place
=========================================================  ===========  ===========  =============================
base grid, first bump at (25, 25) um, 4 columns            1.98%        1.99%        action banks 0 and 3
base grid, first bump at (10.5, 25) um, 5 columns          1.46%        1.85%        action bank 3
as above, VSS at the first bump                            1.45%        1.83%        action bank 3
as above, first bump at (8.0, 25) or (5.5, 25) um          1.46%        2.03%        action bank 3
M5 0.216 um, M6 0.576 um wide                              1.07%        1.29%        action bank 3
M5 0.216 um, M7 1.632 um wide                              1.06%        1.34%        action bank 3
M7 1.632 um wide alone                                     1.32%        1.64%        action bank 3
straps over the macros at half the M5 pitch, M7 1.088 um   1.28%        1.23%        a cell at (75.7, 147.7) um
as above, core M5 at 10.8 um                               1.28%        1.23%        the same
as above, stacks on tracks at least width                  1.38%        1.29%        the same, and the collector
as above, M7 0.544 um at 5.4 um (chosen, run 105)          1.38%        1.29%        the same, and the collector
as above, core M6 at 10.8 um                               2.55%        1.81%        instruction memories
=========================================================  ===========  ===========  =============================

The macros draw 85 mW of the 97, so the worst drop sat on the action banks,
whose M4 supply bars reach the grid only through the core's M5 straps over
them. Straps over the macros alone, at half the core's M5 pitch and joined
to the core's M6, take the banks off the worst list. Wider core straps on
M5 or M6 did as well for the drop, but their via stacks and tracks cut the
middle channel's horizontal capacity, and global routing ended 27 to 46
edges over (runs 97 and 98). The core M5 pitch is doubled to 10.8 um, which
left the estimate alone and took the route after repair to 3 edges over, at
the M5 straps in the middle channel. M6 is needed at its pitch by the
instruction memories.

Release 1.4's worst drop was the VSS pin of the clock buffer of bank pair
2's match memory, at (139.8, 159.8) um on the north edge (run 88). The
SRAMs' clock pins sit at the north end of their pin edges, so their
buffers sit in the top row, 35 um above the top bump row at y 125 um on
the base. That buffer was a BUFx16f in release 1.4 and a BUFx8 in release
1.3 (rebuilt at 73a33d3), at the same place: the tree stage sizes each
SRAM's buffer to bring its pin nearest the registers' mean arrival, and on
release 1.4's tree it took the largest size, which drew 28.0 uW there in
sign-off's power. Release 1.3's drop map was not built again, so the rise
was not split cell by cell. On run 103's base layout that buffer is a
BUFx8 again, drawing 19.9 uW, the worst VSS cell is bank pair 0's action
memory's clock buffer at (28.7, 159.8) um, and the drop is 1.61% VSS. On the compact outline the
top row is 23.5 um above the top bump row.

``scripts/bump_offset.py`` reads the M9 straps that the estimate writes and
lands each bump's 16 um pad on its rail's straps for every first bump on a
0.5 um grid and both phases. The pad area on the straps is the same, 576
um2 on the weaker rail, for every first bump from x 0 to 10.5 um and y 10.5
to 40.5 um, which give five columns where x 25 um gives four. The VSS bump
at (210.5, 75) um finds no VSS strap on the die, so VSS has 6 bumps and VDD
8. Among those offsets the estimate chose (10.5, 25) um with VDD at the
first bump, where the corners east of x 186 um lie within 25 um of a
column.

Run 105's VDD miss was traced on its routed layout with its own sign-off
power, by the estimate on the placed database (``make ir IR_POWER=...
IR_DB=...``). It read 2.16% VDD and 1.80% VSS, at the cell where sign-off
read 1.91% and 1.64%; on run 112's layout it reads 1.43% VDD and 1.76% VSS
against sign-off's 1.28% and 1.55%. On these two routed layouts the
estimate reads 1.10 to 1.14 times sign-off; it gives M8 and M9 the
platform's extraction resistance where sign-off gives them M7's, which was
not tried as the cause. The worst cell is ``clkbuf_2_0__f__012534_``, a
BUFx12 of the clock tree's second level that draws 18.7 uW, at the east end
of rows that stop at the halo of bank pair 1's match memory, at (54.2,
66.2) um. The nearest core M5 strap, at x 46.5 um, stands 8 um west, and
the rails in between carry that buffer's current and their other cells'
alone: their voltage falls 3 mV over the last 3.6 um. The floorplan
estimate, whose cells are spread without a clock tree, had no such buffer
there.

Table 3a gives grids rebuilt on routed layouts, their wires left as they
are, with each layout's own sign-off power (the drop alone). A scratch
script, not in the project, took up each layout's supply wires, built the
grid again with the grid stage's commands and the trial's straps, and ran
the estimate's drop code; the layer trials below were made the same way. Run 104's M7
straps of 1.088 um at 10.8 um read 2.15% VDD on run 105's layout, and run
105's straps of 0.544 um at 5.4 um read 1.66% VDD on run 104's, as its own
grid does there. M7 has no part in the difference between the two runs'
sign-off figures (1.47% and 1.91% VDD): the tree stage put that buffer
elsewhere in run 104.

Table 3a. Drop estimate of grids rebuilt on routed compact layouts, 1x

=============================================  ===========  ===========  ===========  ==================================
Grid                                           Layout       VDD          VSS          Worst place
=============================================  ===========  ===========  ===========  ==================================
run 105's (core M5 at 10.8 um, M7 0.544 um     run 105      2.16%        1.80%        the BUFx12 at (54.2, 66.2) um
at 5.4 um)
M7 1.088 um at 10.8 um (run 104's)             run 105      2.15%        1.81%        the same
core M5 at 10.8 um, 5.4 um further east        run 105      2.53%        2.77%        a cell at (75.8, 71.5) um
core M5 at 5.4 um (chosen)                     run 105      1.59%        1.61%        memories' clock buffers on the
                                                                                      north edge, (76.2, 148.2) and
                                                                                      (22.5, 148.0) um
run 105's                                      run 104      1.66%        1.63%        memories' clock buffers on the
                                                                                      north edge
M7 1.088 um at 10.8 um (run 104's)             run 104      1.66%        1.67%        the same
=============================================  ===========  ===========  ===========  ==================================

With the core's M5 at 5.4 um, the drop is spread over the whole stack: with
the resistance of one layer taken out at a time, VDD falls from 1.59% to
1.00% (M7, M9), 1.04% (M8), 1.13% (M5), 1.18% to 1.23% (M1, M2, M6 and
the via stacks from M2 to M5), and by 0.07 points or less for V1 and V5 to
V8. The core's M5 straps therefore went back to the base's 5.4 um pitch
(commit 8736473). The stacks from the rails now keep M3 and M4 on their
tracks, and run 109, the compact's flow with that grid, routed with no
overflow after the third annealing pass (6, 1 and 0 edges over after the
first, second and third). Sign-off's drop and power checks on it read
1.28% VDD and 1.55% VSS, under the compact's 1.84%, and 18.16 mW.

6 Attempts
==========

Table 4 gives the compact layouts in order. Setup is the flow's own
figure at the finish, except where sign-off's is given.

Table 4. Compact attempts

====  ================================================  ====================  ===========  ==========================
Run   Change                                            Global route after    Setup SS     Outcome
                                                        repair
====  ================================================  ====================  ===========  ==========================
94    first floorplan, M5 0.216 and M6 0.576 um wide    \-                    \-           fabric region 148% full,
                                                                                           stopped
95    other cells free in the region pass               0 edges               +18.7 ps     ``clk`` 304.6 ps at SS, 11
                                                                                           ps over
96    late branches                                     37 edges              \-           stopped
97    M6 back to 0.288 um, M7 1.632 um, memories on     27 edges              \-           stopped
      the gcell grid
98    memories 10 um up, middle channel 30.8 um         46 edges              \-           stopped
99    straps over the macros, core M5 0.120 um, M7      16 edges              \-           stopped
      1.088 um
100   core M5 at 10.8 um                                3 edges               \-           stopped; a copy of the
                                                                                           flow without the stop
                                                                                           routed it with 0 router
                                                                                           violations
101   rail stacks on tracks at least width, annealing   0 edges               +38.8 ps     ``clk`` 294.1 ps at SS,
      pass at four times its moves with the spares                                         0.8 ps over
      held
102   late-branch margin 20 ps                          0 edges               +46.2 ps     ``clk`` 282.4 ps at SS;
                                                                                           signed off as run 104
104   run 102's layout, signed off from ad220ca         0 edges               +38 ps       failed: M7 width rule,
                                                                              (sign-off)   cells 18.58 mW
105   M7 0.544 um at 5.4 um, power recovery keeping 40  0 edges after two     +35.8 ps     failed: VDD drop 1.91%,
      ps, clock trees held in the annealing pass,       passes                (sign-off)   cells 18.37 mW
      repeated up to three times, late margin 25 ps
107   recovery keeping 30 ps, late margin 35 ps         3 edges after three   \-           stopped
                                                        passes
108   run 105's flow, core M5 offset to 3.0 um          0 edges after three   \-           VDD 1.91%, VSS 2.00% at
                                                        passes                             the memories' clock
                                                                                           buffers; cells 18.32 mW
109   run 105's flow, core M5 at 5.4 um                 0 edges after three   \-           VDD 1.28%, VSS 1.55%;
                                                        passes                             cells 18.16 mW
110   threshold-voltage swaps in place on the routed    0 edges after three   +39.6 ps     passed but for the
      layout, keeping 34 ps                             passes                (sign-off)   views not yet committed
                                                                                           and the pending rows;
                                                                                           cells 18.09 mW
====  ================================================  ====================  ===========  ==========================

Trials on run 100's flow that did not clear the last edges, none of which
is in the flow: the router's M4 reserve at 0 (2 edges), M2 at 0.15 and M4
at 0 (1 edge), 300 congestion iterations (3), the placer's density at 0.47
and 0.45 (4 and 2), core M5 straps 2.7 um further east (4 edges, and 1.69%
VDD in the estimate), memories 8 um up (15 edges with the M5 straps at
5.4 um), the stacks on tracks alone (2 edges), the annealing pass at its
usual effort with the spares held (1 edge) and at four times with the
clock trees' cells held too (1 edge). The annealing pass with the spares
free cleared the route, but moved spares by up to 3.35 um, over the
spare stage's 2 um, and the finish stage stopped.

On run 109's routed layout the routed-layout repair stage's timer read
+58.2 ps at SS, where the global route stage, on estimated wires, had
ended at +30.2 ps after its power recovery, which keeps 40 ps. Power
recovery by the timer on the routed layout, keeping 30 ps, sized 3,930
cells (2,178 down, 285 up, 1,467 to another threshold voltage), and the
incremental global route of their 9,986 nets then ended 105 gcell edges
over in the middle channel (the stage stopped). Threshold-voltage swaps
alone keep each cell's outline and pins in ASAP7, so no wire need change:
run 110 makes them after detailed routing, keeping 34 ps (the 30 ps goal
and the 4 ps by which that timer read below sign-off's on run 105). On
run 109's layout the recovery swapped 1,848 and 1,843 cells at 32 and 34
ps and none at 33 and 35 ps, with no message in its log; why was not
traced. In run 110 it swapped 1,871 cells and sized 10 others (a BUFx5 down to a
BUFx4f, for one), which the stage puts back; in its first form, which
stopped on any such change, the stage stopped on that BUFx5. The cells'
power fell from 18.16 to 18.09 mW, the SLVT share is 0.78% (1.75% in run
105), and setup at SS is +39.6 ps in sign-off. Run 110's whole sign-off
(commit fc61a0d's flow, before its compact views were committed) failed
only on the views and on the two pending rows that no longer failed.

7 Results
=========

``make signoff`` from a clean checkout of commit ad220ca (runs 103 and 104)
and ``make signoff-level LEVEL=mau_cluster_compact`` from a clean checkout
of commit 7fc1c8e with the compact views of commit 3e37ffb (run 105) gave
these verdicts:

.. code-block:: text

   SIGNOFF PASS mau_cluster: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL mau_cluster_compact (not signed off): 28 passed; failed: drc, goals; ...
           fail rule/M7.W.2: 36 of 'Max. horizontal width of M7 : 640nm' at (113.23, 74.99) ...
           fail cell_power_held_mw: 18.583 (at most 18.29)
   SIGNOFF FAIL mau_cluster_compact (not signed off): 28 passed; failed: ir, goals; ...
           fail drop/VDD: 1.9147 % (at most 1.84), 13.4 mV at _052500_ (54.243, 66.15)
           fail cell_power_held_mw: 18.366 (at most 18.29)

On run 105's compact layout, run after its sign-off, every own check passed
but the functional drop (2.68% VDD at 1.25 times against the level's
2.3%). Run 106, the base's flow at commit 7fc1c8e, gave run 103's DEF and
views byte for byte.

``make signoff`` from a clean checkout of commit 4a7296f, with an empty
build folder, which carries the core's M5 straps at 5.4 um and the
threshold-voltage swaps in place on the compact (section 6), built both
levels in 44 min 22 s (runs 111 and 112):

.. code-block:: text

   SIGNOFF PASS mau_cluster: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mau_cluster_compact: 30 passed; not applicable: frozen, antenna, levels, record
           drop/VDD: 1.2806 % (at most 1.84), 8.96 mV at clkbuf_3_3_0__012540_ (49.14, 134.73)
           drop/VSS: 1.5503 % (at most 1.84), 10.9 mV at macro_clock_buffer_g_bank_pair_0__u_bank_pair_u_match_u_ram (22.464, 147.96)
           setup_slack_ns: 0.039614 (at least 0.03)
           cell_power_held_mw: 18.091 (at most 18.29)

The own checks passed on both layouts after their sign-off. On the
compact: scan-sim (11,422 flops on 16 chains of 695 to 725), reset X
check, BIST 13 of 13, SLVT 0.78%, hold buffers 3.08%, the functional drop
1.45% VDD and 1.82% VSS and the shift drop 0.46% VDD and 0.56% VSS at 1.25
times against 2.3%, and the power window. Run 111's base layout is run
103's, DEF and views byte for byte, and its figures are run 103's; run
112's compact layout is run 110's, DEF byte for byte. Table 5 compares
both levels with release 1.4 over the same window of the same course.

Table 5. Release 1.4 (run 88) against both levels (runs 111 and 112)

==================================  ======================  ==================================  ==================================
Figure                              Release 1.4             Release 1.5, base                   Release 1.5, compact
==================================  ======================  ==================================  ==================================
die                                 36,847 um2 (227.07 x    36,847 um2                          31,794 um2 (211.03 x 150.66 um)
                                    162.27 um)
utilization (sign-off)              55.9%                   55.9%                               65.1%
power, total, steady traffic        103.31 mW               103.45 mW                           103.45 mW
macros                              85.38 mW                85.43 mW                            85.36 mW
cells                               17.93 mW                18.02 mW                            18.09 mW
clock (tree and gates)              3.60 mW                 3.70 mW                             3.62 mW
sequential cells                    7.02 mW                 7.03 mW                             7.11 mW
combinational cells                 7.31 mW                 7.29 mW                             7.36 mW
leakage (in the above)              1.70 mW                 1.70 mW                             1.70 mW
drop at 1x, sign-off                1.71% VSS, 1.54% VDD    1.61% VSS, 1.57% VDD                1.55% VSS, 1.28% VDD
share of the 3% left to the chip    0.87 points             0.99 points                         1.06 points (VSS), 1.40 on VDD
setup at SS, func and bist          +40.2 ps                +41.5 ps (``hdr_out_ready`` to      +39.6 ps (``g_processor[1].u_proce
                                                            ``u_collector.hdr_out_data[23]``)   ssor.operand_opcode[8]`` to ``g_pr
                                                                                                ocessor[1].u_processor.alu_result[
                                                                                                42]``)
setup at SS, shift and capture      +142.9 ps               +213.9 ps                           +161.5 ps
hold at FF, func and bist           +10.8 ps                +12.2 ps (``g_processor[2].u_proce  +9.3 ps (``u_collector.g_entry[2].
                                                            ssor.key_valid`` to ``g_processor[  header[248]`` to ``u_collector.g_e
                                                            2].u_processor.req_table_id[5]``)   ntry[11].header[87]``)
hold at FF, shift and capture       +10.8 ps                +11.9 ps                            +9.3 ps
hold at SS, every mode              +38.5 ps                +27.7 ps                            +37.7 ps
``clk`` insertion, SS, min/max      218.7 / 283.3 ps        229.1 / 288.2 ps                    198.5 / 271.3 ps
``clk`` insertion, FF, min/max      131.5 / 180.3 ps        139.2 / 175.4 ps                    126.0 / 168.1 ps
``hclk`` insertion, SS, min/max     91.8 / 99.2 ps          89.9 / 100.1 ps                     91.9 / 99.8 ps
``hclk`` insertion, FF, min/max     53.4 / 58.4 ps          52.7 / 58.8 ps                      53.3 / 58.4 ps
clock skew (sign-off)               51 ps                   40 ps                               35 ps
hold cells                          3,778 (3.26%)           3,322 (2.83%)                       3,594 (3.08%)
SLVT share                          1.08%                   1.71%                               0.78%
spares                              1,364 cells, 166.3      1,408 cells, 171.7 um2, reach 26.6  1,430 cells, 174.4 um2, reach 27.3
                                    um2, reach 25.4 um      um                                  um
standard-cell area                  9,107.0 um2             9,096.9 um2                         9,123.3 um2
placed cells, spares included       58,017                  57,810                              58,348
wire length                         757,110 um              763,355 um                          763,133 um
global route, first / after repair  4 / 0 edges over        2 / 0 edges over                    3 / 6, then 1 and 0 after a second
                                                                                                and third annealing pass
==================================  ======================  ==================================  ==================================

The base keeps every release 1.4 target: ``hclk`` at most 112.2 / 119.2 ps
at SS and 71.2 / 75.3 ps at FF, ``clk`` within 10 ps of release 1.3's
(+4.3 / +2.9 ps at SS, +7.1 / +3.6 ps at FF), its LEF byte-equal to
release 1.4's, setup at SS of +41.5 ps and cells' power within both goals.
Against release 1.4 its ``clk`` tree's first register is 10.4 ps later at
SS, which the integration notes publish.

The compact meets every target. Its ``clk`` tree is 20.3 / 12.0 ps earlier
at SS and 12.2 ps earlier at its latest register at FF than release
1.4's, and its skew is 35 ps. Its drop is 1.55% VSS and 1.28% VDD at 1x,
which leaves the chip 1.06 points of the 3% at 1.25 times; the worst VSS
pin is bank pair 0's match memory's clock buffer, a BUFx16f on the north
edge that draws 24.3 uW, and the worst VDD pin a clock buffer at (49.1,
134.7) um. Its cells draw 18.09 mW: 0.07 mW more than the base, 0.09 mW
more in logic and 0.08 mW more in sequential cells, 0.08 mW less in the
clock tree and gates. Its hold cells are 3,594 (3.08%), 485 of them added
on global routes against 681 in run 105, and its SLVT share 0.78%, after
1,871 threshold-voltage swaps in place.

Table 6 gives the cells' power by unit over the power window
(``scripts/power_by_unit.py`` on each run's per-instance file).

Table 6. Cells' power by unit, base (run 111) and compact (run 112)

==============================================  ============  ============
Unit, cells' power (mW)                         Base          Compact
==============================================  ============  ============
clock tree                                      3.33          3.26
collector                                       2.64          2.52
processors 0 to 4                               8.10          8.12
distributor                                     1.13          1.19
match crossbar                                  0.46          0.52
bank pairs 0 to 3                               1.34          1.44
hold cells                                      0.32          0.32
port buffers                                    0.28          0.26
table engine, register block, schedule table    0.13          0.16
clock and reset, AHB-Lite slave, BIST           0.24          0.24
top level                                       0.05          0.07
cells in all                                    18.02         18.09
==============================================  ============  ============

Table 7 gives the cells of both layouts by class, without taps, fill and
macros, counted on the final databases of runs 111 and 112 with the
instance-name and cell patterns of ``scripts/power_by_unit.py``.

Table 7. Standard cells by class, base (run 111) and compact (run 112)

==============================  ==========  ============  ==========  ============
Class                           Base,       Base, um2     Compact,    Compact, um2
                                cells                     cells
==============================  ==========  ============  ==========  ============
registers (scan flip-flops)     11,441      4,189.2       11,441      4,190.6
clock gates                     76          52.8          76          52.8
clock tree buffers              743         123.5         772         123.7
hold cells                      3,322       257.1         3,594       281.2
port buffers                    392         29.6          378         27.9
spare cells                     1,408       171.7         1,430       174.4
other logic                     40,428      4,273.1       40,657      4,272.7
standard cells in all           57,810      9,096.9       58,348      9,123.3
==============================  ==========  ============  ==========  ============

``signoff/pending`` lists nothing. The release runs, ``signoff run
signoff/LEVEL.toml --release`` for each level at the release commit 788df92
on the build of runs 111 and 112, ended:

.. code-block:: text

   SIGNOFF PASS mau_cluster: 31 passed; not applicable: frozen, antenna, levels
           record: 18 of 18 items passed
   SIGNOFF PASS mau_cluster_compact: 31 passed; not applicable: frozen, antenna, levels
           record: 17 of 17 items passed

These are runs 113 (base, 22 min) and 114 (compact, 24 min), made side by
side. At that commit ``make check-faults`` made all 20 of its faulty inputs
fail as they must (5 min 24 s), and CI, from a clean clone with an empty
``HOME``, passed its 7 steps, both levels' trial flows among them, in 7 min
28 s.

8 Not checked
=============

* What draws the register block, schedule table and table engine, the
  crossbar's registers and the four pairs' compare registers to the north
  west, on both outlines, and a data-flow region for them.
* Release 1.3's drop map, cell by cell, against release 1.4's.
* The power and slew of the setup-margin trials of section 1, which did
  not reach sign-off.
* The power recovery on the routed layout with resizing, whose reroute
  ended 105 gcell edges over in its incremental global route, against a
  full route again after it.
* Fewer hold cells on scan paths through the tree and the chain order.
