..
   ==========================================================================
   core_reset.rst : the core reset's two faults and both levels relaid
   ==========================================================================

===========================================
Core reset in test mode and its assertion
===========================================

Release 1.6 mends two faults of the core reset that release 1.5's netlist
carries on both levels, and lays both levels out again. This record gives
each fault with the bench runs that show it, the mend, the layout runs that
followed on the compact level, and the sign-off of both levels. Runs 115
on continue the run index.

1 Faults
========

1.1 Test-mode core reset
------------------------

In release 1.5's ``clock_reset`` the phase counter and ``scan_phase`` were
cleared by the synchronized ``rst_n`` in every mode. In test mode only
group ``phase``'s clock gate opens, so while ``rst_n`` was low the phase
stayed 0 and only scan group 0 was clocked. Groups 1 to 3 (register block,
schedule table, distributor, collector, table engine, processors 1 to 3 and
bank pairs 1 to 3) and the fabric flops, which take group 2's clock through
the test clock multiplexer, got no edge, so their synchronous resets never
acted, and ``scan_phase`` stopped toggling. After the release the phase
restarted from 0, which moved the group sequence against the tester's
cycle. The assertion at the header handshake gates was sampled at every
``clk`` edge, while in test mode the registers behind them change only at
their own group's edge, so it failed in test mode even where the reset
acted.

The bench's scan run now resets the core in test mode with core registers
written before the reset and read after it over AHB-Lite on ``scan_clk2``
(``tb/README.rst``, section 3). On the RTL of commit 060b69e it fails:

.. code-block:: text

   BENCH FAIL: ... SCHED0 read during the core reset in test mode got RESP_OKAY
   BENCH FAIL: ... 0x040 SCHED0 after the core reset in test mode reads 0x00ff559d, expected 0x00000000
   BENCH FAIL: ... scan_phase toggles 31 cycles apart at edge 3418

and the RTL's assertion at the gates fails there too. On the mended RTL it
passes.

1.2 Asynchronous assertion
--------------------------

``rst_n`` set the second stage of ``reset_sync`` at once, so outside test
mode the core reset reached the D inputs of the synchronous resets at any
point of a ``clk`` cycle, with different delays. The constraints bound it to
one core period and check no hold, which cannot order its arrival at two
flops. In the AHB slave the error flag takes the reset only while the
acknowledge toggle differs from the synchronized request. Where the toggle
took the reset one edge before the flag, the request was acknowledged, and
the flag kept the 0 of the previous transfer, so a ``TBL_CMD`` waiting in
the core ended with OKAY although the table engine was reset and wrote
nothing. Zero-delay simulation cannot show it, since both flops sample one
reset net at one edge.

``make reset-skew`` runs the core_reset and scan runs with a model of that
skew bound into the bench (``tb/README.rst``, section 8). The core_reset run
first had to be changed, since its reset fell before the request reached
the core: it now holds the command in the core with lookups in rows 7 and 8
in every cycle, and asserts the reset four ``clk`` edges after the launch.
On the RTL of commit 060b69e:

.. code-block:: text

   BENCH FAIL: at 9526310: TBL_CMD waiting at the core reset ended with RESP_OKAY
   reset-skew FAIL  2 of 2 runs failed

The scan run fails there on the test-mode reset of section 1.1 alone. On
the mended RTL the core reset falls at a ``clk`` edge, so the model does
nothing, and both runs pass:

.. code-block:: text

   test=core_reset  PASS  1 at a clk edge, 0 skewed, 1 with a transfer waiting in the core
   test=scan        PASS  2 at a clk edge, 0 skewed, 0 with a transfer waiting in the core

2 Mend
======

Table 1 gives the changes.

Table 1. Changes of the mend

==========================  ================================================  ================================================
Item                        Release 1.5                                       Release 1.6
==========================  ================================================  ================================================
core reset synchronizer     ``reset_sync``, two ``DFFASRHQNx1``: asserts      ``sync_2ff``, two ``DFFHQNx1``: asserts and
                            with ``rst_n`` at once, releases after two edges  releases two or three edges after ``rst_n``
header handshake gates      synchronized reset                                ``rst_n`` and the synchronized reset
phase counter               cleared by the synchronized reset in every mode   cleared outside test mode only
``scan_phase``              cleared by the synchronized reset                 no reset, held low outside test mode
gate assertion              at every edge, every mode                         at the first edge outside test mode, after
                                                                              four edges of reset in test mode, and the
                                                                              synchronized reset falls only while ``rst_n``
                                                                              is low
false path to the ports     from ``u_reset_sync.u_second``                    from ``u_reset_sync.g_bit[0].u_second``
crossing entries            ``rst_n`` to both stages                          ``rst_n`` to the first stage alone
==========================  ================================================  ================================================

Sign-off's mutants check on the mended RTL left one survivor: a phase
counter that the functional reset sets to 2 instead of 0. The interface
specification now gives the edges that each group takes after the core
leaves a functional reset (section 6), and the scan run checks that the
``scan_phase`` toggles fall on them, which that mutant fails. ``make
bench-faults`` plants the old test-mode phase counter, which the scan run
fails, and ``make check-faults`` an RTL whose core reset asserts with
``rst_n`` again, which every run of the list passes and the reset-skew
core_reset run fails.

The scan shift check of the final netlist (``make scan-sim``) started in
test mode with ``rst_n`` low from power-up. With the mended RTL the counter
is not cleared in test mode, so it stayed unknown and every chain read
wrong (78,304 errors on the base's final netlist). The check now resets the
core in functional mode first and then enters test mode.

3 Layout runs
=============

The mended netlist has 47,485 synthesized cells against 47,815 and changes
only the core reset synchronizer and the two port gates. The base level
routes with it as before. On the compact level each small change of
placement that it brought left one to six gcell edges one track over after
repair, at changing places. Table 2 gives the runs in order, each from
synthesis in a build of its own; setup and hold are the flow's figures at
the finish.

Table 2. Layout runs of the mended netlist

=====  ==========================================  =================  =========  =========  ================================
Run    Change                                      Global route,      Setup SS   Hold FF    Outcome
                                                   first, after
                                                   repair
=====  ==========================================  =================  =========  =========  ================================
115    compact, release 1.5's flow                 \-, 2 after four   \-         \-         stopped: one track over in each
                                                   passes                                   direction at match bank 1's
                                                                                            west corner (x 56.4, y 63.8 um)
116    compact, far-corner keep-outs raised four   4, 0 after one     \-         \-         finish failed: spare flop
       rows                                        pass                                     pushed 2.48 um by the tree
117a   base, spares held in the legalization       \-, 1              \-         \-         stopped: one track over at
       after the tree                                                                       x 121.4, y 67.3 um
117b   compact, as 117a                            \-, 0              \-         \-         finish failed: the same spare
                                                                                            moved, by the tree builder
118    compact, spares held from the tree's build  3, 2 to 6 after    \-         \-         stopped along match bank 1's
       to its legalization                         three passes                             pin edge (x 73.0, y 52 to 63 um)
119    compact, M2 keeps back 0.15                 3, 2 after four    \-         \-         stopped
                                                   passes
120    compact, M2 and M3 keep back 0.15           2, 0 after one     +49.0 ps   +9.8 ps    routed with no violation; every
                                                   pass                                     spare within 0.70 um
base   base, release 1.5's flow                    1, 0               +29.9 ps   +11.5 ps   routed with no violation
=====  ==========================================  =================  =========  =========  ================================

The base's layout at the commit of the level settings is byte for byte the
one built before them, and the compact's the one of run 120. The flow's
timer reads the base's worst setup at +29.9 ps, on a processor 1 ALU path
through a hold buffer; sign-off's reads +37.3 ps on the same layout.

4 Sign-off
==========

``make signoff`` from a clean clone of commit 39e4786, with an empty build
folder, synthesized the sources, built both levels and ran the whole
sign-off command on each, with ``--record``. The clone stood outside the
project's folder, so the lock check had nothing to compare (N/A).

.. code-block:: text

   SIGNOFF PASS mau_cluster: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF FAIL mau_cluster_compact (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, levels, record
           fail cell_power_held_mw: 18.71 (at most 18.29)

The base (run 121) met every goal and its own checks passed: setup +37.3 ps
at SS (goal 30 ps), hold +11.1 ps at FF, cells 18.17 mW (goals 23.36 and
18.38 mW), drop 1.69% VSS and 1.51% VDD at 1x (limit 2.4%), own functional
drop 1.76% VSS at 1.25 times, shift drop 0.47%, SLVT 1.59%, hold cells
3.09%, scan shift, reset X check, BIST and power window on the final
netlist. Its DEF is the one built in the working tree before the clean
clone, byte for byte. The mutants check caught 30 of 30 and 20 of 20. At the
same commit ``make check-faults`` made all 21 of its faulty inputs fail as
they must, the reset-skew one among them, and CI from a clean clone of
commit f80f3fe with an empty ``HOME`` passed its 7 steps (15 min 32 s, beside
layout runs).

The compact (run 122) passed every check but the goals: setup +60.6 ps, hold
+9.3 ps, drop 1.59% VSS and 1.34% VDD (limit 1.84%), but its cells drew
18.71 mW against the goal of 18.29 mW. Its own checks did not run, since the
target stops at the failed sign-off. Its DEF is run 120's byte for byte. The compact level is therefore not
signed off with the mended netlist.

5 Compact cells' power
======================

Release 1.5 rebuilt at 060b69e gave its committed views byte for byte and
18.09 mW on the compact (run 125), as run 112 had. Table 3 splits the
compact's cells' power by unit (``scripts/power_by_unit.py``).

Table 3. Compact cells' power by unit (mW)

=======================  ===============  ==========  ==========
Unit                     Release 1.5      Run 122     Run 128
                         (run 125)
=======================  ===============  ==========  ==========
clock tree               3.26             3.62        3.39
processors 0 to 4        8.12             8.37        8.39
collector                2.52             2.54        2.57
distributor              1.19             1.24        1.23
hold cells               0.32             0.28        0.37
other units              2.69             2.66        2.64
cells in all             18.09            18.71       18.57
=======================  ===============  ==========  ==========

Two causes were found. The tree builder made 901 clock buffers on run 120's
layout against 758 on release 1.5's (748 against 670 leaves), and aimed its
leaves at 37.5 ps of slew where release 1.5's ended at up to 45.2 ps. And
the flow sizes far more flip-flops up: 1,040 SDFH cells of drive 2 or more
after placement on run 122's layout against 655 on release 1.5's (1,379
against 868 after routing), most of them header context registers, whose
power rose by 0.16 mW over the five processors on run 128's layout. The
base shows the same (1,562 against 914 on the final layouts of runs 121
and 125), and its sequential power rose from 7.03 to 7.30 mW. The
synthesized netlist has 330 cells fewer: synthesis kept its medium-effort
build, which rated 1.7% better than the high-effort one, where release 1.5
kept the high-effort build. In both, synthesis times the path from the core
reset synchronizer through the port gates to ``hdr_out_valid`` as the
worst, 52 ps short of the clock, although the constraints make it false;
this path decides its rating. Making synthesis see that exception was not
tried.

Table 4 gives the attempts on the compact's power after run 122.

Table 4. Compact power attempts

=====  ============================================  ==============  ==========================
Run    Change against run 120                        Global route    Outcome
=====  ============================================  ==============  ==========================
126    spares free during the tree                   \-              943 clock buffers; stopped
127    placement with M2 and M3 at 0.20, global      2 over after    stopped
       route at 0.15                                 four passes
128    as 127, recovery on global routes keeping     0 after one     18.57 mW, setup +48.0 ps
       30 ps                                         pass            (sign-off power alone)
129    run 120, recovery keeping 30 ps               2 over          stopped
130    run 128, in-place swaps keeping 32 or 30 ps   \-              no cell swapped
131    run 128, clock slew limits of 45 and 42 ps    1 to 2 over     981 and 1,120 buffers
       on the tree                                                   (the tree aims at four
                                                                     fifths of the limit)
132    run 128, clock slew limit of 56 and 52 ps     0 and 2 over    854 and 919 buffers, but
                                                                     the latest register at
                                                                     331 and 312 ps at SS,
                                                                     over the 293.3 ps cap
133    run 128, recovery keeping 25 ps               2 over after    the recovery stopped at
                                                     four passes     28.6 ps as at 30 ps
=====  ============================================  ==============  ==========================

None of these was committed: run 122's flow stands, and the compact's
committed views are run 120's.

6 Second layout: synthesis sees the exception
=============================================

Run 122's netlist came from synthesis's medium-effort build. Synthesis takes
no register output in the ``-from`` of a false path, so it timed the path
from the core reset synchronizer to ``hdr_out_valid`` as the design's worst
(52 ps short) and rated its builds by it. In that build each header context
register (``young_header``) drives 6.6 loads on average, against 3.4 in
release 1.5's netlist, which is why the layout sized so many of them up.
The synthesis script now restates the exception as a maximum delay from the
synchronizer's output pin (commit d7af883), which synthesis takes. Its
high-effort build then stood (47,691 cells, 2.3 loads a header register),
and the compact drew 18.48 mW (run 137) against 18.71 mW.

That netlist brought three faults to light, each fixed at its cause:

* The base's route after repair ended 3 gcell edges over, all in the gcell
  column of the M5 strap at x 95.1 um across the middle channel, whose
  horizontal capacity the rail stacks' M4 pads cut to 18 to 26 tracks
  (run 134); annealing left 6 (run 135). The compact's stack options, on
  the M3 and M4 tracks at least width, cleared it (run 136, commit
  778c03e).
* Synthesis built one OA222 for the core reset's test-mode select and both
  header port gates, whose redundant term keeps ``rst_n`` on the core reset
  net while ``test_mode`` holds it off. Sign-off's crossing check read 675
  crossings from ``rst_n`` into core registers in func and bist (run 146,
  ``make signoff-level`` of the base from a clean clone of 778c03e). The
  select is now an instantiated AND-OR pair, as the fabric clock's
  (commit e3c02bd), and crossings pass 15 of 15 (runs 147 and 148).
* The port gates then read ``core_rst_n`` from its buffer tree, and in
  shift and capture ``rst_n`` reached ``hdr_out_valid`` 115.6 ps late at SS
  on the base and left the compact 3.5 ps of setup (runs 147 and 148).
  They now take ``header_rst_n``, ``rst_n`` and, outside test mode, the
  synchronized reset, from the clock and reset unit: the same function
  through one gate. Base and bench pass with it (runs 149 and 150).

Each change of the RTL text draws the cells anew, and with the last two
synthesis kept its medium-effort build again, by 1.1% and then by 0.0%
(``young_header`` 6.3 loads). The latest path of both builds is now
``hdr_in_ready``'s own register to its port, which neither can shorten, so
the smaller build stands. The base routed with one edge left below match
bank 1's east corner (run 149), which one annealing pass cleared (run 150).

Table 5 gives the compact's runs after run 137. ``HB`` cells are the
platform's hold buffers, which its pattern for weak cells bars.

Table 5. Compact runs with the new netlists

=====  ============================================  ==============  ===========================
Run    Change                                        Global route    Outcome
=====  ============================================  ==============  ===========================
138    routed swap margin 30 ps                      \-              no cell swapped: the swap's
                                                                     last pass ends at +29.5 ps
                                                                     and is taken back whole
139    recovery on global routes keeping 30 ps       0 after passes  18.50 mW
140    header input registers' clock branches        0 after passes  18.85 mW, hold -2.2 ps
       sized up to 10 ps before the mean
141    release 1.5's keep-outs, M2 and M3 at 0.20,   3 after four    stopped
       spares free in the tree                       passes
142    HB1 to HB4 in every hold repair               2 after four    stopped
143    HB1 to HB4 in the tree and scan hold stages   1 after four    stopped
144    HB1 and HB2 in the tree and scan hold stages  0 after passes  18.33 mW, hold cells 0.28
                                                                     against 0.42 mW
145    as 144, and in the global route stage         2 after four    stopped
148    reset select cells, as 144                    0 after passes  18.20 mW, setup 3.5 ps
151    header gate apart, as 144                     2 after four    stopped
152    as 151, HB in the global route stage          3 after four    stopped
153    as 151, far keep-out raised to 2.16 um        1 after four    stopped
154    as 151, M3 keeps back 0.10                    0 after repair  hold -7.7 ps at FF on header
                                                                     inputs whose port buffers
                                                                     the repair made HB1
155    as 153, far keep-out 6 um wide                0 after one     routed; not measured
157    as 154, routed hold repair at 8 ps            \-              593 cells, over the stage's
                                                                     limit of 400
158    as 154, port buffers held in hold repair      0 after one     18.34 mW, setup +39.8 ps,
                                                                     hold +10.5 ps
159    as 158, HB in the global route stage too      0 after one     18.31 mW, setup +40.5 ps,
                                                                     hold +7.9 ps
160    as 159, recovery on global routes keeping     0 after passes  18.32 mW
       35 ps
161    as 159, no recovery on global routes          2 after four    stopped
=====  ============================================  ==============  ===========================

Runs 139, 140 and 160 were taken back. In run 154 the flow's timer read
the header inputs' hold at +0.8 ps where sign-off read -7.7 ps; with the
port buffers held during hold repair the inputs take HB cells after them
(run 158). Run 159's configuration was committed (commit 28bedb5), and
run 164's after it (section 7).

``make signoff-level`` of the base from a clean clone of commit d0aebdc,
with an empty build folder (run 156), ended ``SIGNOFF PASS`` with every
goal met; the clone stood beside the project's folder, so the lock check
ran and passed. Setup is +30.0 ps at SS on the ``hdr_out_ready`` port
budget into the collector (goal 30 ps), hold +7.9 ps at FF on the AHB
slave's interrupt synchronizer, the cells 17.89 mW, the drop 1.85% VSS and
1.59% VDD at 1x. Its own checks passed: drop 2.15% VSS at 1.25 times in
function and 0.57% in shift, SLVT 0.43%, hold cells 2.87%, scan shift,
reset X check, BIST and the power window on the final netlist. The base
built at commit 28bedb5, after the compact's last flow changes, gave the
same DEF byte for byte.

The same target for the compact from a clean clone of commit 13eb8b8 (run
162) ended ``SIGNOFF OPEN``: every check passed, and the one goal that
``signoff/pending`` lists, the cells' power, read 18.305 mW against 18.29
mW, as in run 159. Setup is +40.5 ps, hold +7.9 ps at FF on a processor's
scan path, the drop 1.52% VSS and 1.41% VDD at 1x. Its own checks ran and
passed: drop 1.72% VSS at 1.25 times in function and 0.55% in shift, SLVT
0.39%, hold cells 2.58%, scan shift, reset X check, BIST and the power
window on the final netlist.

At commit d0aebdc ``make check-faults`` made all 21 of its faulty inputs
fail as they must, the reset-skew one among them with its patch moved to
the instantiated select; ``make late-sync`` passed 84 of 84 runs, ``make
reset-skew`` 2 of 2 and ``make bench-ratios`` 135 of 135.

7 Compact: clock leaf buffers on RVT
===================================

Run 162's cells drew 18.305 mW, 3.5 mW of it in the clock tree's 850
buffers and 2.4 mW in the 702 LVT ones at its lowest level (sign-off's power
per instance). An RVT buffer takes less internal power for each edge than
its LVT twin (``BUFx8``: 0.69 to 0.80 against 0.77 to 0.82 in the first row
of the typical Liberty's table), and has the same outline and pins. On run
162's routed layout, with sign-off's activity of the power window and its
typical parasitics read into the router's timer, the lowest-level buffers
swapped to RVT gave 0.095 mW less and the clock gates 0.086 mW less. The
gates keep the size and flavour that repair gave them, which was not traced.

Table 6 gives the runs. Named to the tree builder as the buffers of its
sink clusters, RVT ``BUFx4`` and ``BUFx8`` made 796 leaf buffers, which drew
as much as the 702 LVT ones, and the hold cells drew 0.066 mW more (run
163). The tree stage now keeps the tree as built and swaps the buffers that
drive registers' clock pins to the flavour that the level names, at once, so
that the SRAM clock buffers, the late branches and every hold repair see the
swapped tree (commit 31271a0); the compact names RVT and the base none. The
stage fails on a flavour that the platform lacks: a level file naming X was
seen to stop it.

Run 164 swapped 649 buffers, and ``make signoff-level`` of that layout from
a clean clone of commit 52f7c99 (run 166) passed every check and goal, the
cells at 18.169 mW, and failed only on the pending power row with nothing
under it. The timing views then showed ``hclk``'s latest register at 112.2
ps at SS, over the cap of 109.2 ps: before the tree the timer counts the
fabric registers, behind the test clock multiplexer, among ``clk``'s as
well as ``hclk``'s, so their four leaf buffers had been swapped too. Run
167, the same target at commit 37a2512 with the pending row removed, was
stopped for that. The stage now swaps only the leaves of registers of the
clocks that the level names and of no other clock (run 168, 645 buffers):
``hclk`` is back at 102.8 / 59.6 ps at SS / FF and ``clk`` at 274.3 /
164.5 ps. Sign-off's slack, power and goals on run 168 read 18.143 mW and
setup +34.3 ps, but hold -2.3 ps at FF in shift and capture, from the core
reset synchronizer's output to the fabric's copy of it, which test mode
clocks through the test clock multiplexer. Only the scan hold stage
repairs test-mode hold, on estimated wires.

The routed layout's repair stage now runs a second pass in a session of its
own on a level that sets ``eco_test_hold``, the compact: it reads the
capture constraints, repairs hold alone, and routes what it added (commit
70d2a7d). Reading the capture constraints over the functional ones in the
first pass's session instead (a trial) left both modes' clocks and cases
mixed, and the power recovery after it read setup at -1.9 ns. On run 169
the second pass found the endpoint at -1.5 ps at FF, added one hold buffer
and left +7.8 ps. The base sets neither option; rebuilt with both changes,
it gave run 156's DEFs and views byte for byte.

Table 6. Compact clock leaf buffer runs

=====  ============================================  ===========================
Run    Change against run 159                        Outcome
=====  ============================================  ===========================
163    RVT buffers named to the tree builder for     18.314 mW, 796 leaf buffers
       its sink clusters                             against 702; one V5 cut
                                                     spacing marker left by
                                                     detailed routing
164    every buffer that drives a register's clock   18.169 mW, setup +32.4 ps,
       pin swapped to RVT after the tree             hold +10.2 ps; ``hclk`` 112.2
                                                     ps at SS, over its cap
168    as 164, ``clk``'s registers alone             18.143 mW, setup +34.3 ps,
                                                     hold -2.3 ps at FF in shift
                                                     and capture
169    as 168, test-mode hold repaired on the        one hold buffer; sign-off
       routed layout                                 in run 170
=====  ============================================  ===========================

``make signoff-level`` of the base from a clean clone of commit 52f7c99
(run 165) ended ``SIGNOFF PASS`` with run 156's figures, and its own checks
passed. The same for the compact from a clean clone of commit 1895778 (run
170) ended ``SIGNOFF PASS`` with every goal met, and the lock check ran and
passed. Setup is +34.3 ps at SS in func and bist, on a processor's operand
opcode into its ALU result, and +201.2 ps in shift and capture; hold +8.9
ps at FF, on ``hdr_in_data[43]`` into the distributor, and +35.0 ps at SS.
The cells draw 18.143 mW (clock 3.68, sequential 7.27, combinational 7.19
mW) against the goal of 18.29 mW, the drop is 1.68% VSS and 1.45% VDD at
1x against 1.84%, utilization 64.9%, the ``clk`` skew 41 ps. Its own checks
passed: drop 2.01% VSS and 1.62% VDD at 1.25 times in function and 0.54%
in shift, SLVT 0.28%, hold cells 2.75% (4,203 cells), scan shift, reset X
check, BIST and the power window on the final netlist. Its views are those
of commit 1895778, byte for byte. At commit 47c5907 ``make check-faults``
made all 21 of its faulty inputs fail as they must. Both levels rebuilt at
commit 9b574f5, whose flow changes only share the swaps' footprint check
and rerun a failed repair stage, gave the DEFs and views of runs 156 and
170 byte for byte.

The last line of the base's sign-off log (run 165), then lines of the
compact's (run 170, figures shortened) and its own checks:

.. code-block:: text

   SIGNOFF PASS mau_cluster: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  slack        72 of 72 items passed, 240 s
   PASS  power        4 of 4 items passed, 740 s
   PASS  ir           2 of 2 items passed, 820 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=103.45 period_ns=0.833 setup_slack_ns=0.034305 hold_slack_ns=0.008886 ... cell_power_held_mw=18.143
   SIGNOFF PASS mau_cluster_compact: 30 passed; not applicable: frozen, antenna, levels, record
   vt-share       PASS  vt-share PASS  SLVT 163 of 57980 cells, 0.28%, limit 35%
   hold-buffers   PASS  hold-buffers PASS  4203 cells, 249.6 of 9075.6 um2 of cells, 2.75%, limit under 8%
   shift-ir       PASS  shift-ir PASS  VDD 0.49%, VSS 0.54% at 1.25 times the shift power, limit 2.30%
   func-ir        PASS  func-ir PASS  VDD 1.62%, VSS 2.01% at 1.25 times the workload power, limit 2.30%

8 Not checked
=============

* Netlists with the reset-skew model, which names RTL variables. The model
  covers the two flags of the AHB slave alone; other registers that a reset
  between edges could split are not modelled, since no flop of the mended
  design sees the reset between edges outside test mode.
* A core transfer that the core answers in the two or three cycles between
  ``rst_n`` falling and the core taking the reset. The specification lets it
  end OKAY, and the bench's core_reset run has none there.
* Test mode entered with no functional reset before it. The phase counter
  then starts from its power-up state, which only ``scan_phase`` shows.
* The spare-cell hold and the M2 and M3 adjustments on the base level,
  which keeps release 1.5's tree stage and adjustments.
* Which of synthesis's two builds a change of the RTL text brings; the
  choice is not held by any setting.
* The base repairs test-mode hold only before routing, on estimated wires;
  sign-off reads its hold at FF in shift and capture at +7.9 ps (run 165).
* Why the tree builder made 796 sink clusters with RVT buffers against 702
  with LVT ones (run 163).
