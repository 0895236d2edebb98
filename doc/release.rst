..
   ==========================================================================
   release.rst : releases of mau_cluster
   ==========================================================================

==========================
mau_cluster releases
==========================

The cluster is a hard block of the match-action processor cluster: five
processors, thirteen SRAM macros and about 47,800 synthesized cells, routed
in ASAP7 in a die of 227.07 x 162.27 um, with staggered-shift full scan in
sixteen chains and a March C- memory BIST. Releases 1.0 and 1.1 run the core
at 1.0 GHz, and release 1.1 adds spare cells and the BIST-end interrupt in
metal. Release 1.2 is a 1.2 GHz speed grade of the same block on the same
outline and pins, with that interrupt in the RTL. Release 1.3 is the same
grade with clock gates that lower the cells' power over steady traffic by a
third. Release 1.4 is release 1.3's RTL for chip integration: the
bench's workload takes one course in every simulator, two more bench
rules are checked, and the AHB-Lite slave is placed back at its pins.
Release 1.5 builds the same netlist on two levels, the base and a compact
derivative on a die 13.7% smaller. Release 1.6, the current one, mends the
core reset in test mode and its assertion; both its levels are signed off.

1 Release 1.6
=============

1.1 Intent
----------

Release 1.6 mends two faults of the core reset that release 1.5's netlist
carries on both levels, and lays both levels out again. Both are signed
off. In test mode a core
reset cleared only scan group 0, because it also stopped the phase counter;
outside test mode its asynchronous assertion could reach the AHB slave's
acknowledge toggle and error flag at different edges and end a waiting
core transfer with OKAY. The core reset now passes a two-flop synchronizer
for its assertion as for its release, only the gates of ``hdr_in_ready`` and
``hdr_out_valid`` take ``rst_n`` itself, and the phase counter runs on
through a core reset in test mode. The ports, port rules, outlines, pins,
clocks, modes and targets are release 1.5's. The run record "Core reset in
test mode and its assertion" gives the faults, the bench runs that show
them and the layout runs.

The first layouts of the mended netlist (runs 121 and 122, commit 39e4786)
signed off the base, and the compact missed its cells' power goal (18.71
mW against 18.29 mW). Both levels were then laid out again: synthesis
sees the exception on the header ports' reset gates, the core reset's
test-mode select is an instantiated AND-OR pair with the port gates apart
from it, the base's rail via stacks sit on the M3 and M4 tracks, and the
compact's hold repair may add the platform's HB1 and HB2 hold buffers.
``make signoff-level`` of the base from a clean clone of commit d0aebdc,
with an empty build folder, ended ``SIGNOFF PASS`` with every goal met and
its own checks passed (run 156); the lock check passed, and a clean clone
of commit 52f7c99 gave the same layout and figures (run 165). The compact's
cells drew 18.305 mW there against the goal of 18.29 mW (run 162). Its tree
stage now swaps the leaf buffers of ``clk``'s registers to RVT in place,
and its routed-layout repair repairs hold in capture mode in a second pass.
The same target for the compact, from a clean clone of commit 1895778,
then ended ``SIGNOFF PASS`` with every goal met, the cells at 18.143 mW,
and its own checks passed (run 170). At commit 47c5907 ``make check-faults`` made all 21 of its
faulty inputs fail as they must, and CI, from a clean clone of commit
85593c8 with an empty ``HOME``, passed its 7 steps (636 s).

1.2 Changes
-----------

Table 1 gives what release 1.6 changes against release 1.5.

.. table:: Table 1. Changes of release 1.6

   ===================  ============================================================
   Item                 Change
   ===================  ============================================================
   core reset           ``reset_sync`` (asynchronous assertion) replaced by a
                        ``sync_2ff`` for both edges; ``hdr_in_ready`` and
                        ``hdr_out_valid`` gated with ``rst_n`` and the
                        synchronized reset
   phase counter        cleared outside test mode only; ``scan_phase`` has no
                        reset
   assertions           the gate assertion checked by mode; the synchronized
                        reset falls only while ``rst_n`` is low
   constraints          the false path to the two ports from the new second
                        stage; the crossing entries name the first stage
   bench                a core reset in test mode in the scan run, the group
                        phase after a functional reset, a TBL_CMD held in the
                        core at the core reset, ``make reset-skew``, two planted
                        faults
   specification        section 6 gives the edges each group takes after a
                        functional reset; nine sentences settled in sections 2.4,
                        3.1, 4.2, 5.1, 5.4, 5.5 and Tables 7, 9 and 10, and in the
                        integration notes' BIST steps
   synthesis            the false path to the two ports restated as a maximum
                        delay, which synthesis takes
   reset select         the core reset's test-mode select an instantiated
                        AND-OR pair; the header ports gated by
                        ``header_rst_n`` apart from the core reset net
   base only            the rails' via stacks to M5 on the M3 and M4 tracks at
                        least width; four annealing passes after the global
                        route's repair
   compact only         the far corners' keep-outs raised four rows, the spares
                        held while the clock tree is built, M2 keeping back
                        0.15 and M3 0.10 of their tracks, the HB1 and HB2 hold
                        buffers in hold repair with the port buffers held,
                        the leaf buffers of ``clk``'s registers swapped to
                        RVT after the tree, test-mode hold repaired on the
                        routed layout
   scan shift check     the core is reset in functional mode before test mode
   ===================  ============================================================

1.3 Release 1.5 against release 1.6
-----------------------------------

Table 2 compares both levels of release 1.5 (runs 111 and 112) with those
of release 1.6 (runs 156 and 170) over the same window of the same course.
Power and drop rest on the macros' typical-only views and are estimates.

.. table:: Table 2. Both levels of release 1.5 against release 1.6

   ==================================  ================  ================  ================  ================
   Figure                              Base, 1.5         Base, 1.6         Compact, 1.5      Compact, 1.6
   ==================================  ================  ================  ================  ================
   sign-off                            PASS (run 111)    PASS (run 156)    PASS (run 112)    PASS (run 170)
   synthesized cells                   47,815            47,492            47,815            47,492
   setup at SS, func and bist          +41.5 ps          +30.0 ps          +39.6 ps          +34.3 ps
   hold at FF, every mode              +12.2 ps          +7.9 ps           +9.3 ps           +8.9 ps
   cells' power                        18.02 mW          17.89 mW          18.09 mW          18.14 mW
   clock, sequential, combinational    3.70, 7.03,       3.73, 7.34,       3.62, 7.11,       3.68, 7.27,
                                       7.29 mW           6.82 mW           7.36 mW           7.19 mW
   drop at 1x, sign-off                1.61% VSS,        1.85% VSS,        1.55% VSS,        1.68% VSS,
                                       1.57% VDD         1.59% VDD         1.28% VDD         1.45% VDD
   ``clk`` insertion, SS, min/max      229.1 / 288.2 ps  192.8 / 250.3 ps  198.5 / 271.3 ps  216.5 / 274.3 ps
   ``clk`` insertion, FF, min/max      139.2 / 175.4 ps  120.7 / 154.0 ps  126.0 / 168.1 ps  126.7 / 164.5 ps
   ``hclk`` insertion, SS, min/max     89.9 / 100.1 ps   93.2 / 101.1 ps   91.9 / 99.8 ps    93.5 / 102.8 ps
   hold cells                          3,322 (2.83%)     3,310 (2.87%)     3,594 (3.08%)     4,203 (2.75%)
   standard-cell area                  9,096.9 um2       9,063.8 um2       9,123.3 um2       9,075.6 um2
   wire length                         763,355 um        744,786 um        763,133 um        766,744 um
   ==================================  ================  ================  ================  ================

The compact's hold cells are mostly the platform's HB1 and HB2 hold
buffers, smaller than the base's BUFx2 and BUFx4. The base's tree builder
made a ``clk`` tree one to two levels shallower with the first mended
netlist (path depth 6 to 7 against 7 to 9 in release 1.5's rebuild, runs
121 and 125), and the relaid base's ``clk`` insertion delay is 36.4 /
37.9 ps earlier at SS and 18.4 / 21.4 ps earlier at FF than release 1.5's,
so the chip must balance its ``clk`` tree to release 1.6's views
(integration notes, section 1.3). This misses the base's target of staying
within 10 ps of release 1.3's ``clk`` insertion delay. The compact's
earliest ``clk`` register moves 18.0 ps later at SS against release 1.5's
compact, since its leaf buffers are RVT, and every other figure of both
levels' trees by less than 10 ps.

1.4 Known limitations
---------------------

* The compact meets its cells' power goal (18.143 mW against 18.29 mW)
  only with the leaf buffers of ``clk``'s registers on RVT (run record
  "Core reset in test mode and its assertion", section 7).
* The base meets its setup goal of 30 ps by 0.04 ps, on the
  ``hdr_out_ready`` port budget into the collector.
* The base's ``clk`` insertion delay is 32.0 / 35.0 ps under release 1.3's
  at SS, against a target of 10 ps.
* Which of synthesis's two builds stands follows the draw of cells that
  any change of the RTL text makes; no setting holds it.
* The reset-skew model names variables of the RTL, so netlists are not run
  with it, and it models the AHB slave's two flags alone.
* A core transfer that the core answers in the two or three cycles between
  ``rst_n`` falling and the core taking the reset can end OKAY, as the
  specification allows; no bench run places one there.
* The compact routes with no overflow only with M2 keeping back 0.15 and
  M3 0.10 of their tracks; each small change of placement has left one to
  six gcell edges one track over somewhere. The base needs its annealing
  passes after the global route's repair.
* No release run was made: the release bar takes no open item, and the
  compact's goal is one.
* The limitations of release 1.5 that the mend does not touch stand:
  the north-west pull of the register block, the Verilator register
  models, the pipeline run's seed 7, the late-synchronizer runs on the RTL
  alone, and the two power steps not made on the base. The routed-layout
  power recovery swaps no cell, since its last pass ends under its margin
  and the router takes it back (run 138).

1.5 Release 1.5
---------------

Release 1.5's sources, records and views stay at its release commit
788df92. Rebuilt from that commit in this release's work, the base gave
release 1.5's LEF and timing views byte for byte (run 125).

2 Release 1.5
=============

2.1 Intent
----------

Release 1.5 builds release 1.4's netlist, bench, clocks, port budgets and
targets from one tree on two levels and signs off both: the base level,
``mau_cluster``, on release 1.4's outline and pins, and the compact
derivative, ``mau_cluster_compact``, on a 1.4:1 outline at 65% utilization
with a die of 31,794 um2 against 36,847 um2. The chip carries 80 clusters,
so the smaller die is paid 80 times. The synthesized netlist equals release
1.4's. The bench and model were locked for this release, and the lock adds
the compact's limits, which hold its die to 31,820 um2 and its drop to
1.84% at 1x, so that it leaves the chip at least 0.7 points of the 3%.

``make signoff`` from a clean clone of commit 4a7296f, with an empty build
folder, built both levels and signed off both. The base ended ``SIGNOFF
PASS`` with 30 checks passed, every goal met and its own checks passed (run
111), with run 103's layout byte for byte. The compact ended ``SIGNOFF
PASS`` with 30 checks passed, every goal met and its own checks passed (run
112). The release runs, ``signoff run signoff/LEVEL.toml --release`` for
each level at the release commit 788df92 on those runs' build, ended
``SIGNOFF PASS`` with 31 checks passed on each, nothing open, and all
recorded figures equal to ``runs/signoff.csv`` (18 of 18 for the base, run
113; 17 of 17 for the compact, run 114). At that commit ``make
check-faults`` made all 20 of its faulty inputs fail as they must (5 min 24
s), and CI, from a clean clone with an empty ``HOME``, passed its 7 steps,
both levels' trial flows among them, in 7 min 28 s.

The compact's first sign-off runs missed. At commit ad220ca it failed on
the deck's M7 width rule (its M7 straps were 1.088 um wide) and on its
cells' power, 18.58 mW against the goal of 18.29 mW (run 104); at commit
7fc1c8e, with narrower M7 straps and power recovery on global routes, on
its VDD drop, 1.91% at 1x against 1.84%, and its cells' power, 18.37 mW
(run 105). The VDD drop sat on a clock buffer at the end of rows that stop
at a memory's halo, 8 um from the nearest core M5 strap at the compact's
10.8 um pitch; with the core's M5 straps at the base's 5.4 um it is 1.28%
VDD and 1.55% VSS (runs 109 and 112). With that grid the cells drew 18.16
mW (run 109), and the routed-layout repair stage's threshold-voltage swaps
in place, which change no wire, took them to 18.09 mW (runs 110 and 112).
Release 1.4 was rebuilt at its release commit 20a9c2b: its DEF equals run
88's and its LEF and timing views the committed ones, byte for byte.

2.2 Changes
-----------

Table 1 gives what release 1.5 changes against release 1.4.

.. table:: Table 1. Changes of release 1.5

   ===================  ============================================================
   Item                 Change
   ===================  ============================================================
   levels               one settings file per level in ``flow/settings/levels``
                        (outline, utilization target, macro band, keep-outs, pin
                        spreading, regions, grid, bumps, drop limits, routing
                        room, power recovery, clock-tree margin), read by every
                        script; each level in its own build folder and with its
                        own sign-off configuration and committed views; ``make
                        ci`` places both levels and ``make signoff`` signs off
                        both
   electrical repair    every repair of slew, capacitance and fanout, and every
                        count of them, runs with ``test_mode`` free, in the tree,
                        scan hold, global route and routed-layout stages
   macro places         the match banks' lower edge and the instruction memories'
                        upper edge on the global router's gcell grid, and the row
                        over the match banks blocked
   clock trees          buffers on the clock path of a register more than 25 ps
                        later than the registers' mean sized up one step, in
                        passes
   setup repair         the routed-layout repair aims at the 30 ps goal
   floorplan check      reads the level's outline and utilization target
   drop estimate        takes a signed-off layout's per-instance power, and
                        without it counts the macros' own power
   region pass          other cells inside a region left free where the region's
                        own cells would fill more than 60% of the room left
   compact only         straps over the macros, rail via stacks on the tracks,
                        power recovery and a repeated annealing pass in the
                        global route stage, and threshold-voltage swaps in
                        place on the routed layout, keeping 34 ps of setup
                        slack
   ===================  ============================================================

The compact level's floorplan, grid and bumps are given in the plan,
section 9, and the attempts that led to them in the run record "Compact
derivative of the integration drop".

2.3 Release 1.4 against both levels
-----------------------------------

Table 2 compares release 1.4 (run 88) with both levels of release 1.5 (runs
111 and 112) over the same window of the same course. Power and drop rest
on the macros' typical-only views and are estimates.

.. table:: Table 2. Release 1.4 against both levels of release 1.5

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

The base's setup margin at SS is +41.5 ps, on the same path class as
release 1.4's, and its cells draw 18.02 mW, within both goals. Its ``clk``
tree's first register is 10.4 ps later at SS than release 1.4's, and the
chip balances its ``clk`` tree to release 1.5's views (integration notes,
section 1.3). The compact's ``clk`` tree is 20.3 / 12.0 ps earlier at SS
than release 1.4's and its latest register 12.2 ps earlier at FF, and the
chip balances its trees to the compact's own views (integration notes,
section 7). Its setup margin is +39.6 ps and its hold margin +9.3 ps at
FF, and its cells draw 18.09 mW against the goal of 18.29 mW.

2.4 Known limitations
---------------------

* The compact routes with no overflow only after the third annealing pass
  after the repair on global routes (6, 1 and 0 gcell edges over, run
  112); a fourth is allowed.
* The routed-layout power recovery swapped no cell at margins of 33 and 35
  ps on run 109's layout, with no message, and 1,848 and 1,843 cells at 32
  and 34 ps; why was not traced.
* What draws the register block, schedule table and table engine, the
  crossbar's registers and the four bank pairs' compare registers to the
  north west was not traced further, and no data-flow region was tried.
* With the platform's register models Verilator gives both flops of a
  synchronizer new data at one edge. Netlist runs in Verilator therefore
  use the project's register models.
* The pipeline run fails on its table plan at ``+seed=7``, a seed outside
  the list (``tb/README.rst``, section 4), and the bench's first core reset
  is shorter than four ``hclk`` cycles.
* The late-synchronizer runs force nets of the RTL and are not run on
  netlists.
* Two budgeted power steps of release 1.3 were not made on the base: fewer
  hold cells on scan paths and a post-route Vt swap. The compact makes the
  Vt swap in place on its routed layout.

2.5 Release 1.4
---------------

Release 1.4 stays buildable from its release commit 20a9c2b, whose rebuild
in this release's work gave run 88's DEF and the committed views again.

3 Release 1.4
=============

3.1 Intent
----------

Release 1.4 keeps release 1.3's RTL, outline, pins, layers, clocks, port
budgets and every target and goal. The synthesized netlist equals release
1.3's. It closes what release 1.3 left open where the chip, or a second
simulator, would meet it. The bench and model were out of the lock for this
release, and the specification's limits did not change.

``make signoff`` from a clean clone of commit 1b4598e, with an empty build
folder, built the layout and ended ``SIGNOFF PASS`` with every goal met,
and the project's own checks passed (run 88). The release run, ``signoff
run signoff/mau_cluster.toml --release`` at the release commit 20a9c2b on
run 88's build, ended ``SIGNOFF PASS`` with 31 checks passed and nothing
open, and its record check found all 18 figures equal to
``runs/signoff.csv`` (run 89). Commit 20a9c2b holds the sources, records
and views of release 1.4. At that commit ``make check-faults`` made all 19
of its faulty inputs fail as they must. CI, from a clean clone of commit
e505f2f, which adds only this record, with an empty ``HOME``, passed its 4
steps in 6 min 54 s. The synthesized netlist of run 88 equals, byte for byte, that of release
1.3 rebuilt at 73a33d3.

3.2 Changes
-----------

Table 1 gives what release 1.4 changes against release 1.3.

.. table:: Table 1. Changes of release 1.4

   ===================  ============================================================
   Item                 Change
   ===================  ============================================================
   testbench            seeds computed before the generators are made, the name
                        hash's multiplier sized, each random draw a statement of
                        its own, and the bus transfers' burst and protection
                        fields on a generator of their own, so that the workload
                        takes one course in both simulators and on the RTL and
                        both netlists (commit ccc6a0d); the same-cycle rule of
                        ``DROP_COUNT`` in the conflict run, and ``ahb_irq``
                        checked from four hclk cycles after a core reset (commit
                        30ee873)
   power window         10,450 to 12,250 ns of the new course, read from
                        sign-off's counts; ``make power-window`` runs the RTL
                        and the final netlist and fails unless they take one
                        course; the functional drop check takes the same window
                        (commits ccc6a0d and ce50811)
   goals                cells' power at most 23.36 mW (85% of release 1.2's
                        27.49 mW over the new window) and at most 18.38 mW (2%
                        above release 1.3's 18.03 mW) (commit 61681ed)
   placement            the AHB-Lite slave, the other ``hclk`` registers and the
                        logic that feeds only them held in a region at the south
                        centre during an incremental global placement, beside a
                        window for the clock root and the group clock gates
                        (commit 5e3bdf5), with every other cell held FIRM in that
                        pass, and the match banks' pin-corner keep-outs raised
                        1.08 um above the macro edge (commit 95b0bfc)
   electrical repair    the repair on the routed layout and its violation count
                        run with ``test_mode``, which every mode holds constant,
                        free, so that its tree's slew is repaired (commit 95b0bfc)
   late synchronizer    ``make late-sync``: the twelve runs with each of the seven
                        synchronizers one destination edge late, on the RTL
                        alone (commit 30ee873)
   ===================  ============================================================

3.3 Release 1.3 against release 1.4
-----------------------------------

Table 2 compares the two releases over the same window of the same course:
release 1.3 on its own layout (runs 66 and 79 for power and drop, run 61 for
the rest), release 1.4 from run 88. Power and drop rest on the macros'
typical-only views and are estimates.

.. table:: Table 2. Release 1.3 against release 1.4

   ==================================  ===================================  ===================================
   Figure                              Release 1.3                          Release 1.4
   ==================================  ===================================  ===================================
   power, total, steady traffic        103.40 mW                            103.31 mW
   macros                              85.38 mW                             85.38 mW
   cells                               18.03 mW                             17.93 mW (-0.6%)
   clock (tree and gates)              3.74 mW                              3.60 mW
   sequential cells                    7.06 mW                              7.02 mW
   combinational cells                 7.23 mW                              7.31 mW
   leakage (in the above)              1.71 mW                              1.70 mW
   drop at 1x, sign-off                1.62% VSS, 1.47% VDD                 1.71% VSS, 1.54% VDD
   drop at 1.25 times (scaled)         2.03% VSS                            2.13% VSS
   share of the 3% left to the chip    0.97 points                          0.87 points
   setup at SS, func and bist          +74.0 ps (``hdr_out_ready`` into     +40.2 ps (``hdr_out_ready`` into
                                       ``u_collector.offered``)             the collector's ``hdr_out_data``)
   setup at SS, shift and capture      +193.8 ps                            +142.9 ps (core reset synchronizer
                                                                            to ``hdr_out_valid``)
   hold at FF, every mode              +10.2 ps                             +10.8 ps (a collector entry's scan
                                                                            input)
   ``clk`` insertion, SS, min/max      224.8 / 285.3 ps                     218.7 / 283.3 ps
   ``clk`` insertion, FF, min/max      132.1 / 171.8 ps                     131.5 / 180.3 ps
   ``hclk`` insertion, SS, min/max     144.8 / 152.1 ps                     91.8 / 99.2 ps
   ``hclk`` insertion, FF, min/max     82.9 / 90.6 ps                       53.4 / 58.4 ps
   AHB-Lite slave, mean position       (54.3, 62.3) um                      (69.2, 9.0) um
   hold cells                          3,844 (3.35% of cell area)           3,778 (3.26%)
   SLVT share                          2.32%                                1.08%
   standard-cell area                  9,107.4 um2                          9,107.0 um2
   placed cells, spares included       58,030                               58,017
   synthesized cells (sign-off)        47,815                               47,815
   pins and LEF                        \-                                   equal to release 1.3's
   ==================================  ===================================  ===================================

``hclk``'s insertion delay falls by 53.0 / 52.9 ps at SS and 29.5 / 32.2 ps
at FF against release 1.3, back below release 1.2's (102.2 / 109.2 ps at
SS, 61.2 / 65.3 ps at FF), so the chip's ``hclk`` tree must be balanced to
release 1.4's views (integration notes, section 1.3). ``clk``'s moves by
-6.1 / -2.0 ps at SS and -0.6 / +8.5 ps at FF, within the 10 ps aimed at.
The setup margin at SS falls to +40.2 ps, still above the goal of +30 ps;
the worst path is again, as in release 1.3, the ``hdr_out_ready`` port's
budget into the collector, and why its margin fell was not traced.

3.4 Known limitations
---------------------

* The flow gives slew to ``test_mode``'s tree only in the repair on the
  routed layout, where the port is lifted from its case analysis; the
  placement-time repairs still leave it out (run record "Integration drop
  of the clock-gated grade", section 7).
* The functional drop rose by 0.09 point at 1x against release 1.3, and the
  cause was not traced.
* With the platform's register models Verilator gives both flops of a
  synchronizer new data at one edge. Netlist runs in Verilator therefore
  use the project's register models.
* The pipeline run fails on its table plan at ``+seed=7``, a seed outside
  the list (``tb/README.rst``, section 4).
* The late-synchronizer runs force nets of the RTL and are not run on
  netlists.
* Two budgeted power steps of release 1.3 were not made: fewer hold cells
  on scan paths and a post-route Vt swap.

3.5 Release 1.3
---------------

Release 1.3 stays buildable from its release commit 73a33d3: rebuilt there
in this release's work, it gave a DEF, LEF and timing views equal to run
61's. Its lock check passes there (run 69), as it does at release 1.2's
commit 777a50c (run 68) and release 1.1's commit 6e61a4b (run 67), since
the lock now holds the specification's limits alone.

4 Release 1.3
=============

4.1 Intent
----------

Release 1.3 lowers the functional power of release 1.2's block at the same
clock, on the same outline, pins and port budgets, against the same locked
bench. Every limit and goal of release 1.2 holds, and worst setup at SS
stays at least +30 ps in every mode, which a goal holds. It is a full
implementation from synthesis to GDS.

``make signoff`` from a clean clone of commit 06445ad, with an empty build
folder, built the layout and ended ``SIGNOFF PASS`` with every goal met,
and the project's own checks passed (run 61). The release run, ``signoff
run signoff/mau_cluster.toml --release`` at the release commit 73a33d3 on
run 61's build, ended ``SIGNOFF PASS`` with 31 checks passed and nothing
open, and its record check found all 17 figures equal to
``runs/signoff.csv`` (run 63). Commit 73a33d3 holds the sources, records
and views of release 1.3. At that commit ``make check-faults`` made all 18
of its faulty inputs fail as they must, and CI, from a clean clone with an
empty ``HOME``, passed its 4 steps in 658 s.

4.2 Changes
-----------

Table 3 gives what release 1.3 changes against release 1.2. The
specification's limits do not change.

.. table:: Table 3. Changes of release 1.3

   ===================  ============================================================
   Item                 Change
   ===================  ============================================================
   RTL                  35 clock gates on the processors' seven pipeline stages
                        (row, key, request, fetch, decode, operand, result),
                        enabled by each stage's valid bit or write enable, and 15
                        on the schedule rows, the register block's counters,
                        ``TBL_DATA`` and read data, and the table engine's entry,
                        all through ``clock_gate`` with ``scan_en`` as test
                        enable; gates in front of registers with a synchronous
                        reset also open from ``reset_open``, a registered copy of
                        the core reset (commits 76f86e0 and bc5f49a)
   power window         sign-off's power over steady traffic alone, 19,450 to
                        21,250 ns of its workload run, checked by ``make
                        power-window`` (commit a64c65b)
   goals                worst setup at SS at least +30 ps, and the cells' power
                        (``power_mw`` less ``macro_power_mw``) at most 23.39 mW,
                        15% below release 1.2's 27.52 mW over the same traffic
                        (commits 9ae360c and b4837e2)
   clock tree           skew bound 54 ps instead of 30 ps, above the tree
                        builder's reserve for routing, so that the tree is not
                        padded by a level (commit 5eda57c)
   pins                 every signal pin at release 1.2's position, from
                        ``flow/settings/pins.tcl`` (commit b541f2e)
   global route         M6 keeps no tracks back, keep-outs at the far corners of
                        the match banks, and only the route after repair is
                        judged (commit 4ea4ebd)
   testbench and model  those of commit 6458d2f, unchanged; one more bench fault,
                        row gates without the reset term, which ``core_reset``
                        catches
   ===================  ============================================================

4.3 How power is measured
-------------------------

Release 1.2's notes gave its power, 102.2 mW, and its drop share, 0.88
points of the 3% left to the chip, as sign-off's average over the whole
``workload`` run, which begins with the memory BIST and the schedule and
table loading. The specification's functional workload is the sustained
traffic. From release 1.3 sign-off's power is taken over steady traffic
alone, and over that traffic release 1.2 draws 112.69 mW and leaves 0.72
points (run 59, sign-off's power and drop on release 1.2's layout with the
window). Sign-off runs the bench in Verilator, and the project's simulator
evaluates the bench's random draws in another order and reaches traffic
at another time; the window is therefore read from sign-off's run, and the
own functional drop check takes the same span of steady traffic in its own
run (run record "Functional power of the 1.2 GHz grade", section 1).

4.4 Release 1.2 against release 1.3
-----------------------------------

Table 4 compares the two releases over steady traffic: release 1.2 on its
own layout (run 59 for power and drop, run 45 for the rest), release 1.3
from run 61. Power and drop rest on the macros' typical-only views and are
estimates.

.. table:: Table 4. Release 1.2 against release 1.3

   ==================================  ===================================  ===================================
   Figure                              Release 1.2                          Release 1.3
   ==================================  ===================================  ===================================
   power, total, steady traffic        112.69 mW                            103.31 mW
   macros                              85.17 mW                             85.15 mW
   cells                               27.52 mW                             18.16 mW (-34.0%)
   clock (tree and gates)              5.77 mW                              3.74 mW
   sequential cells                    12.90 mW                             7.12 mW
   combinational cells                 8.85 mW                              7.30 mW
   leakage (in the above)              1.71 mW                              1.71 mW
   processors 0 to 4 (cells)           13.99 mW                             8.16 mW
   drop at 1x, sign-off                1.82% VSS                            1.62% VSS, 1.48% VDD
   drop at 1.25 times (scaled)         2.28%                                2.03%
   share of the 3% left to the chip    0.72 points                          0.97 points
   setup at SS, func and bist          +63.4 ps                             +74.0 ps (``hdr_out_ready`` into
                                                                            ``u_collector.offered``)
   setup at SS, shift and capture      +224 ps                              +193.8 ps (core reset synchronizer
                                                                            to ``hdr_out_valid``)
   hold at FF, func and bist           +10.2 ps                             +11.3 ps (a collector entry's scan
                                                                            input)
   hold at FF, shift and capture       +10.2 ps                             +10.2 ps (``ahb_hresetn`` into
                                                                            ``u_ahb_slave.launched``)
   ``clk`` insertion, SS, min/max      274.6 / 344.7 ps                     224.8 / 285.3 ps
   ``clk`` insertion, FF, min/max      165.4 / 201.7 ps                     132.1 / 171.8 ps
   ``hclk`` insertion, SS, min/max     102.2 / 109.2 ps                     144.8 / 152.1 ps
   ``hclk`` insertion, FF, min/max     61.2 / 65.3 ps                       82.9 / 90.6 ps
   hold cells                          4,291 (3.87% of cell area)           3,844 (3.35%)
   hold cells on scan paths            3,348                                3,129
   LVT / SLVT share                    4.4% / 2.92%                         4.1% / 2.32%
   standard-cell area                  9,193.8 um2                          9,107.4 um2
   synthesized cells (sign-off)        47,802                               47,815
   pins and LEF                        \-                                   equal to release 1.2's
   ==================================  ===================================  ===================================

Every insertion delay changes by more than 10 ps. The chip balances its
trees to the block's views, so it must balance them to release 1.3's
(integration notes, section 1.3): with release 1.2's balance the block's
registers would clock up to 59 ps early on ``clk``, and its ``hclk``
registers up to 43 ps late.

4.5 Known limitations
---------------------

* The own functional drop check's window is the same span of steady
  traffic as sign-off's in its own run, not the same ns, because the two
  simulators take the bench's random draws in opposite orders.
* Two budgeted steps were not made, each under 1% of the cells' power:
  fewer hold cells on scan paths (0.14 mW) and a post-route Vt swap (at
  most 0.05 mW). No cell's Vt was changed after routing.
* The later ``hclk`` insertion delay comes from the AHB slave's placement,
  now at a mean of (54, 62) um against (84, 10) um next to its pins in
  release 1.2, which lengthens the fabric tree's wires. Why the placer
  moved it was not traced.
* ``make bench-ratios`` was not run on the gated RTL.

4.6 Release 1.2
---------------

Release 1.2 stays buildable from its release commit 777a50c. Its lock
check passed there (run 62), and passes again with the lock of release 1.4
(run 68). Its layout,
rebuilt from commit 258652e in this release's work, gave views equal to the
committed ones byte for byte.

5 Release 1.2
=============

5.1 Intent
----------

Release 1.2 is a 1.2 GHz speed grade of the same block. The core clock runs
at 0.833 ns in the functional and BIST modes, at SS (0.63 V, 100 C) with
30 ps of setup uncertainty and 5% OCV, and hold is checked with 10 ps of
uncertainty at every corner in all four modes. In the scan modes the tester
drives ``clk`` at 1.0 GHz, so shift and capture keep release 1.1's clocks.
The outline, pins, layers, utilization target, spare-cell islands, fabric
clock and port budgets stay those of release 1.1, and the throughput stays
one header every two cycles, 600 million headers a second. The block is
laid out anew from the present sources.

``make signoff`` from a clean checkout of commit 4f66f92 built the layout
and ended ``SIGNOFF PASS`` with the period goal met, and the project's own
checks passed (run 45). No RTL was changed for the faster clock: the worst
paths after the first trial's clock tree were within 5 ps of the period,
and the layout work closed them (run record "First layouts at the 1.2 GHz
core clock").

5.2 Changes
-----------

Table 6 gives what release 1.2 changes against release 1.1. The
constraints, design description, goal and SRAM power are in commit aa52d75,
the layout changes in commits b92c275 and c0d7f0b, and the sign-off
configuration's last change in commit 5ca4448. The specification's limits
do not change.

.. table:: Table 6. Changes of release 1.2

   ===================  ============================================================
   Item                 Change
   ===================  ============================================================
   constraints          the core period set by mode in the clock file, 833 ps in
                        func and bist and 1,000 ps in shift and capture, and
                        taken by every bound of one core period (plan, section
                        4.7), with ``ahb_hresetn`` into the core bounded to
                        2.2 ns plus one core period
   design description   ``design.json`` clocks the core, and so the testbench,
                        at 0.833 ns
   goal                 ``signoff/mau_cluster.toml`` holds ``period_ns`` to at
                        most 0.8334 ns, with its reason in the comment above it,
                        since a goal takes no reason key
   SRAM power           each macro read in every cycle is charged 4.8, 3.0 and
                        1.8 mW, from 4.0, 2.5 and 1.5 pJ a read (plan, section 3)
   false path           the synchronized core reset into ``hdr_in_ready`` and
                        ``hdr_out_valid``, whose release cannot reach the ports,
                        as the assertion beside the reset gates checks (-4.2 ps
                        after the first trial's tree, plan, section 4.7)
   layout               soft blockages at the macros' pin corners in the middle
                        band, the router's layer adjustments seen by the placer,
                        20% of M2 and 5% of M4 and M6 kept back, and a whole
                        global route after the repair on global routes (plan,
                        section 5.3)
   crossings            the entry of ``rst_n`` into the core flops in functional
                        mode removed, since the new netlist's case analysis
                        holds the reset bypass
   RTL                  the BIST-end interrupt of release 1.1 is held in the
                        register block as three scanned registers (commit
                        f5ddc3b), and ``eco/`` holds no patch; no RTL change for
                        the clock
   testbench and model  those of commit 6458d2f, which passed every run at nine
                        pairs of clock periods, 0.833 ns among them, and which do
                        not change in this release
   ===================  ============================================================

5.3 Release 1.1
---------------

Release 1.1 stays buildable from its release commit 6e61a4b, as section 6.8
gives. While the lock held the present testbench and model, the lock
check of release 1.1's sign-off failed at that commit. The lock now holds
the specification's limits alone, and the check passes there (run 67).
Nothing else in it changes: its layouts, views, other checks and figures
are those of runs 29 to 31.

5.4 Release 1.1 against release 1.2
-----------------------------------

Table 7 compares the two releases. The figures of release 1.1 are those of
its signed-off ECO layout, from the run that the table names, and those of
release 1.2 come from run 45, sign-off's report or the own checks on its
layout. Every power and drop figure, and every slack through a macro, rests
on the macros' typical-only views and is an estimate. Sign-off prices the
macros from their Liberty and the configured read power, 4.8, 3.0 and
1.8 mW at 1.2 GHz, and the own functional check from the energy per read
alone (40.2 mW at 1.2 GHz).

.. table:: Table 7. Release 1.1 against release 1.2

   =============================  =================================================  =================================  ===============================================================
   Figure                         Release 1.1                                        Source of 1.1                      Release 1.2, run 45
   =============================  =================================================  =================================  ===============================================================
   core clock, func and bist      1.0 ns                                             constraints at 6e61a4b             0.833 ns
   core clock, shift and capture  1.0 ns                                             constraints at 6e61a4b             1.0 ns, from the tester
   setup, func, SS / TT / FF      +0.144 / +0.267 / +0.318 ns                        sign-off, run 29                   +0.063 / +0.146 / +0.189 ns
   setup, bist, SS / TT / FF      +0.144 / +0.267 / +0.318 ns                        sign-off, run 29                   +0.063 / +0.146 / +0.189 ns
   setup, shift, SS / TT / FF     +0.174 / +0.277 / +0.329 ns                        sign-off, run 29                   +0.224 / +0.310 / +0.355 ns
   setup, capture, SS / TT / FF   +0.174 / +0.277 / +0.329 ns                        sign-off, run 29                   +0.224 / +0.310 / +0.355 ns
   hold, func, SS / TT / FF       +0.033 / +0.022 / +0.012 ns                        sign-off, run 29                   +0.041 / +0.023 / +0.010 ns
   hold, bist, SS / TT / FF       +0.033 / +0.022 / +0.012 ns                        sign-off, run 29                   +0.041 / +0.023 / +0.010 ns
   hold, shift, SS / TT / FF      +0.033 / +0.017 / +0.006 ns                        sign-off, run 29                   +0.041 / +0.023 / +0.010 ns
   hold, capture, SS / TT / FF    +0.033 / +0.017 / +0.006 ns                        sign-off, run 29                   +0.041 / +0.023 / +0.010 ns
   power, total at 1x (TT)        84.97 mW                                           sign-off, run 29                   102.2 mW
   power, macros                  not recorded                                       \-                                 84.0 mW
   power, clock tree              4.0 mW                                             sign-off, run 29                   5.27 mW
   power, sequential cells        not recorded                                       \-                                 9.61 mW
   power, combinational cells     not recorded                                       \-                                 3.36 mW
   power, leakage (in the above)  not recorded                                       \-                                 1.71 mW
   SLVT share                     1.84% (1,025 of 55,728)                            own vt-share, run 29               2.92% (1,725 of 59,072)
   LVT share                      not recorded                                       \-                                 4.4% (2,580 of 59,072)
   hold buffers                   2.73% (3,132 cells, 243.0 um2)                     own hold-buffers, run 29           3.87% (4,291 cells, 356.0 um2)
   standard-cell area             8,908.6 um2                                        sign-off, run 29                   9,193.8 um2
   utilization, cells and macros  54.8%, 55.3% with taps                             finish stage and sign-off, run 29  55.6%, 56.2% with taps
   drop, functional, 1x           1.37% VSS (85.0 mW)                                sign-off, run 29                   1.70% VSS (102.2 mW)
   drop, functional, 1.25x        1.31% VSS, 1.16% VDD (70.0 mW)                     own func-ir, run 29, clk 1.0 ns    1.86% VSS, 1.85% VDD (85.3 mW), clk 0.833 ns
   drop, shift, 1.25x             0.52% VSS, 0.45% VDD (24.7 mW)                     own shift-ir, run 29               0.38% VSS, 0.43% VDD (25.8 mW)
   synthesized cells              46,755 (patched RTL)                               sign-off, run 29                   47,802
   placed cells                   55,728, spares included                            own vt-share, run 29               59,072, spares included
   RTL changes                    the BIST-end interrupt in metal on 20 spare cells  design commit 48f5b4e              the BIST-end interrupt in the RTL (f5ddc3b), none for the clock
   =============================  =================================================  =================================  ===============================================================

Run 29's records keep sign-off's total and clock tree power and the own
functional drop check's total, but no split by macros, sequential and
combinational cells or leakage, and no run of release 1.1 records the LVT
share. For release 1.0's layout, with the same base RTL, sign-off's release
run (run 25) priced the macros at 70.3 mW, the clock tree at 4.17 mW, the
sequential cells at 8.10 mW and the combinational cells at 2.52 mW, with
1.70 mW of leakage among them, and its LVT share was 3.8% (2,105 of 54,932
cells). At 1.2 GHz the macros' power rises by the clock ratio, and the
cells' by a little more, since repair and the hold buffers added cells.

5.5 Sign-off
------------

Run 44, ``make signoff`` from a clean checkout of commit 6205def, built the
layout of run 43 byte for byte and ended ``SIGNOFF FAIL`` on the crossings
check alone, whose entry for ``rst_n`` into the core flops in functional
mode matched nothing in the new netlist. The own scan check's trace also
stopped at a clock inverter that repair had put on chain 9. Both were
mended (commits 5ca4448 and d461ef5). Run 45, ``make signoff`` from a clean
checkout of commit 4f66f92, ended ``SIGNOFF PASS`` and its own checks
passed. The run record "First layouts at the 1.2 GHz core clock" gives the
report lines. The LEF and timing views in ``views/`` are those of this
layout, which sign-off's rebuilt check confirmed, and ``runs/signoff.csv``
holds the run's figures.

The release run, ``signoff run signoff/mau_cluster.toml --release`` at the
release commit 777a50c on run 45's build, ended ``SIGNOFF PASS`` with 31
checks passed and nothing open, and its record check found all 16 figures
equal to ``runs/signoff.csv`` (run 46). Commit 777a50c holds the sources,
records and views of release 1.2. CI at that commit, from a clean clone with
an empty ``HOME``, passed its 4 steps in 988 s.

6 Release 1.1
=============

6.1 Sign-off
------------

Table 8 gives the commits and runs of release 1.1.

.. table:: Table 8. Release 1.1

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

6.2 Base layers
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

6.3 Change in metal
-------------------

``STATUS.BIST_END`` sets at the end of every BIST run and ``CTRL.BIST_IRQ_EN``
lets it drive ``ahb_irq`` (interface specification, section 5.5). The metal
ECO stage makes the change on 3 spare flip-flops and 17 spare gates of six
islands, moves the data inputs of three registers to the new logic and
routes 46 nets again, on M2 to M7. No cell is added, removed, moved or
resized, fill and taps stay in place, and sign-off's frozen check finds the
base layers, pins and outline unchanged (plan, section 8). The three new
registers are on no scan chain.

6.4 Results
-----------

Table 9 gives the main figures of run 29 and of the own checks on its
layout. The README gives every target.

.. table:: Table 9. Main results of release 1.1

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

Table 10 gives setup and hold by mode and corner after the change.

.. table:: Table 10. Slack of the ECO layout by mode, run 29

   =======  ==========  ==========  ==========  ==========  ==========  ==========
   Mode     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
   =======  ==========  ==========  ==========  ==========  ==========  ==========
   func     +0.144 ns   +0.267 ns   +0.318 ns   +0.033 ns   +0.022 ns   +0.012 ns
   bist     +0.144 ns   +0.267 ns   +0.318 ns   +0.033 ns   +0.022 ns   +0.012 ns
   shift    +0.174 ns   +0.277 ns   +0.329 ns   +0.033 ns   +0.017 ns   +0.006 ns
   capture  +0.174 ns   +0.277 ns   +0.329 ns   +0.033 ns   +0.017 ns   +0.006 ns
   =======  ==========  ==========  ==========  ==========  ==========  ==========

6.5 Views delivered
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

6.6 Known limitations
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
periods that were run, and catches every mutant of the draw
(``runs/bench_clock_ratios.rst``). Release 1.2 is the signed-off layout of
those sources.

6.7 Rebuilding release 1.0
--------------------------

Release 1.0 is rebuilt from its design commit 26d9ee1: ``make signoff`` in a
clean checkout of that commit gives run 24's layout, as run 24 did, and the
release commit 0d21525 holds its documents and figures. The flow of release
1.1 places spare cells, so later commits no longer build release 1.0's
layout.

6.8 Rebuilding release 1.1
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

Table 11 gives what each command does at that commit.

.. table:: Table 11. Commands at the release commit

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
``--record`` would write them again. The lock check of both sign-off runs
failed while the lock held the present bench and model, and passes since
it holds the limits alone, as section 5.3 gives. ``make eco-final`` alone is enough for
the GDS and views. Run 29, the whole ``make signoff`` from a clean checkout,
took 55 minutes. Two sign-off runs side by side left 1 GB of 47 GB free in
run 28, so the two are run one after the other.

7 Release 1.0
=============

7.1 Sign-off
------------

Table 12 gives the commits and runs of release 1.0.

.. table:: Table 12. Release 1.0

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

7.2 Views delivered
-------------------

``make final`` builds the views from the final database, and the
integration notes give each with its corner or mode. The LEF abstract and
the slow and fast timing models are committed in ``views/``, and sign-off's
rebuilt check holds them equal to the ones that run 24 built. The GDS, the
netlists with and without physical cells, the SPEF of both corners and the
SDC of each of the four modes are built, not committed.

7.3 Results
-----------

Table 13 gives the main figures of run 24 and of the own checks on its
layout. The README gives every target.

.. table:: Table 13. Main results of release 1.0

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

7.4 Known limitations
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
