..
   ==========================================================================
   integration_drop.rst : one workload course and the fabric interface
   ==========================================================================

==============================================
Integration drop of the clock-gated grade
==============================================

Release 1.4 keeps release 1.3's RTL, outline, pins, clocks and targets. The
bench's workload now takes one course from one seed in both simulators and
on the RTL and both netlists, the power window is read again from that
course, two rules the bench left unchecked are checked, and the AHB-Lite
slave is placed back at its pins. This record gives the causes, the
measurements before the layout changed, the placement fix and the results.
Runs 64 on were made on the present machine; their numbers continue the
run index.

1 Three courses
===============

The bench draws every random number from its own generator, so the
simulator should not change them. Yet the workload run took three courses
at seed 1. Table 1 gives them, as a probe bound into the bench printed them
(every bus transfer with the generator's state, the first header in, the
table commands).

Table 1. The workload run before the change

=====================================  ==============  =================  ============
Run                                    Table commands  First header in    End of run
=====================================  ==============  =================  ============
project's simulator, RTL               86              10,351.2 ns        12,620.5 ns
Verilator, RTL (sign-off's course)     206             19,350.9 ns        21,620.2 ns
Verilator, RTL or netlist with the     180             15,023.3 ns        about 17 us
platform's cell models
=====================================  ==============  =================  ============

Six causes were found, each by comparing the two runs' transfers and
generator states until they parted, and then in a small test of the
construct alone in both simulators. Five lie in how Verilator ran
constructs of the bench:

* Verilator dropped the function call inside the argument of ``new``.
  ``new(seed ^ name_hash(test))`` seeded every run's generator with the
  seed alone, so every test drew the same numbers in sign-off's runs.
* Verilator read the unsized 41-bit multiplier of the name hash
  (1099511628211) as a negative number, ``ffffff00000001b3``.
* The arguments of one call were evaluated from the last to the first in
  Verilator and from the first in the project's simulator (``alu_slot`` in
  the instruction draw, ``match_entry`` with an action and an instruction
  pointer, ``reg_error`` with a direction and data).
* Verilator called a function in the arm of ``?:`` that is not taken.
  ``send_stream`` drew two headers for each one sent.
* ``push_back`` on an element of the array of queues ``imem_pool`` kept a
  single entry in Verilator (sizes 0, 1, 1, 1 against 0, 1, 2, 3). A write
  through a reference to the element did the same. A copy, extended and
  written back, grew in both.

The third course is the platform's register models'. With them Verilator
gave both flops of a synchronizer new data at one edge (the request
synchronizer's first and second flop changed together at 38.781 ns, against
one clk period apart with the other models), so every bus transfer took four
hclk cycles instead of five, the BIST took more status polls, and each poll
drew its burst and protection fields from the generator that also drew the
tables. The same poll count in the project's simulator and with sign-off's
models follows from both taking two edges.

2 One course
============

The seeds are computed before the generators are made, the multiplier is
sized, each draw is a statement of its own (also out of ``?:``), and the
pool is copied and written back. The burst and protection fields of every
bus transfer draw from a stream of their own, so the number of status polls,
which follows the clocks, moves no table. The traffic stream was already
apart. The schedule, tables and programs now follow the seed and the test
alone, and the workload run takes one course, Table 2.

Table 2. The workload run after the change (commit ccc6a0d and later)

=============================================  ==============  =================  =================
Run                                            Table commands  First header in    Window
=============================================  ==============  =================  =================
project's simulator, RTL                       86              10,351.191 ns      \-
project's simulator, synthesized netlist       86              10,351.191 ns      steady throughout
(release 1.3)
project's simulator, final netlist (release    86              10,351.191 ns      steady throughout
1.3)
Verilator, RTL (``make power-window``)         86              10,351.191 ns      steady throughout
Verilator, synthesized netlist (release 1.3)   86              10,351.191 ns      steady throughout
Verilator, final netlist (release 1.3)         86              10,351.191 ns      steady throughout
sign-off's activity run, final netlist (run    86              hdr_in_valid high  \-
66)                                                            from 10,350.8 ns
Verilator, RTL with the platform's register    86              9,046.8 ns         \-
models
=============================================  ==============  =================  =================

Every run ends at 12,620.505 ns and passes. The netlist runs in the
project's simulator use the register models with 10 ps outputs that the
functional drop check uses, and those in Verilator the project's register
models beside the platform's logic cells
(``tests/power/window_netlist_cells.sv``). The run with the platform's
register models draws the same tables and headers (the same checksum of
the 2,400 input beats) but reaches them 1,304 ns earlier, since each
transfer takes an hclk cycle less, so it is no check of the window. All
times are at sign-off's clk period of 0.834 ns (1 ps steps). The functional
drop check runs at 0.833 ns and sees the first header in at 10,351.274 ns.

3 Power window
==============

Sign-off's activity run is a Verilator build of the final netlist with a
counter of each net's toggles and high time over a window (``so_from_ns``,
``so_to_ns``). Run 66's build was run again with the windows 10,300 to
10,450 ns and 12,250 to 12,450 ns, and the counts of ``hdr_in_valid`` and
of the eight banks' chip enables were read at their nets' places in the
count file. ``hdr_in_valid`` is high from 10,350.8 to 12,353.2 ns, the
match banks' enables from 10,356.2 to 12,357.8 ns and the action banks' from
10,357.0 to 12,358.6 ns. The window is 10,450 to 12,250 ns, 1,800 ns and
2,159 cycles of 0.834 ns, 93 ns after the last bank's first read and 108 ns
before the first bank's last read.

``make power-window`` builds the workload run in Verilator on the RTL and on
the final netlist, fails unless both take one course (the same table
commands and first header in), and fails unless the window holds a header out
every two cycles and every bank read in every cycle. On release 1.3's
netlist it found 2,159 cycles, 1,079 headers out with no gap over one cycle
and 2,159 reads of each bank on both, in 5 min 16 s. It passed on the
synthesized netlist as well. The functional drop check now takes sign-off's
window, on the same course, and its own window goes.

4 Baselines
===========

Runs 65 and 66 are sign-off's power alone (``signoff run --only power``)
with the new bench and window on release 1.2's layout, rebuilt at its
release commit 777a50c, and on release 1.3's, rebuilt at its release commit
73a33d3 (its LEF, timing views and DEF equal to those of run 61, in
6 min 36 s).

Table 3. Both releases over the new window (mW)

================  =====================  =====================
Figure            Release 1.2, run 65    Release 1.3, run 66
================  =====================  =====================
``power_mw``      112.75                 103.40
macros            85.26                  85.38
cells             27.49                  18.03
clock             5.77                   3.74
sequential        12.89                  7.06
combinational     8.82                   7.23
leakage           1.71                   1.71
================  =====================  =====================

The goals follow: cells at most 85% of release 1.2's, 23.36 mW, and at
most 2% above release 1.3's, 18.38 mW. Release 1.3 drew 34.4% less than
release 1.2 over this window (34.0% over the old one).

After each later bench change, sign-off's power alone on release 1.3's
layout was run again and had to repeat run 66 exactly. Run 70, after the
DROP_COUNT check and the late-synchronizer target (commit 30ee873), gave
``power_mw`` 103.40363516860386 and ``macro_power_mw`` 85.37545434646307,
the same digits as run 66, and the same per-instance power file. Run 79,
sign-off's power and drop on the same layout at the bench of commit
30ee873, repeated them again.

5 Bench holes
=============

The conflict run now checks the same-cycle rule of ``DROP_COUNT``. A lone
beat 1 offered at idle is discarded at a planned clk edge. The run finds
the first offset of a placed read that sees the count, by halving the gap,
and places writes two, one and zero offsets before it, which must leave 1,
0 and 0: in the cycle of the drop the write wins. At clk 0.833 ns and every
ratio tried the first offset was -2. The planted fault ``drop_event_wins``
(the drop beats a same-cycle write) failed it, and ``make bench-faults``
caught all 8 of its faults.

``make late-sync`` runs all twelve runs once for each of the seven
synchronizers of the RTL, with a model beside the bench that forces the
first flop's output to a copy of that flop taking each new value one
destination edge late (``tests/late_sync/late_sync.sv``). The nets exist in
the RTL alone, so netlists are not run with it, and the target is outside
sign-off and CI. All 84 runs passed on commit 30ee873 and again on commit
530788c, there in 62 s with four simulators at a time. The planted fault of ``make check-faults``,
read data that last for the acknowledge's two-flop latency alone, failed the
registers run with the acknowledge late and passed with the request late.
Before the bench's interrupt check was moved to four hclk cycles after a
core reset, as the interface allows, every run failed with the interrupt
synchronizer late, since that synchronizer has no reset. Table 4 gives the
late edges by crossing.

Table 4. Runs with one synchronizer late (commit 30ee873)

=================================  ===========  ===================  ===========
Synchronizer                       Destination  Late edges, 12 runs  Runs passed
=================================  ===========  ===================  ===========
u_clock_reset.u_reset_sync         clk          14                   12
u_clock_reset.u_fabric_reset_sync  clk          18                   12
u_clock_reset.u_core_reset_sync    hclk         16                   12
u_ahb_slave.u_request_sync         clk          6,676                12
u_ahb_slave.u_acknowledge_sync     hclk         6,497                12
u_ahb_slave.u_irq_sync             hclk         38                   12
u_ahb_slave.u_fabric_reset_sync    clk          18                   12
=================================  ===========  ===================  ===========

With the bench of release 1.3 the pipeline run failed with the acknowledge
late on its table plan: the later answers added status polls, which moved
the tables then. With the bus fields on their own stream it passes.

``make bench-ratios`` at commit ce50811 passed all 135 runs (the twelve
runs and the random run at seeds 3, 4 and 5, at clk 1.0, 0.833 and 0.8 ns
against hclk 3.96, 4.0 and 4.04 ns) in 1 min 39 s.

Sign-off's design, bench, coverage and mutant checks passed on commit
ccc6a0d's bench (run 64) and on commit 30ee873's (run 71) with the figures
of release 1.3: 30 of 30 and 20 of 20 mutants, 619 of 621 lines and 284 of
287 branches.

6 Lock
======

The lock now holds the specification's limits alone. ``signoff run --only
lock`` at the release commits of release 1.1 (6e61a4b), 1.2 (777a50c) and
1.3 (73a33d3), runs 67 to 69, passed at each: the limits file is the
locked one and no other limits file of that name is included.

7 The AHB-Lite slave at its pins
================================

In release 1.3 the slave's 134 registers and their logic sat at a mean of
(54.3, 62.3) um, up to y 101.6 um, against (79.6, 8.0) um in release 1.2,
and ``hclk``'s insertion delay at SS rose from 102.2 / 109.2 ps to 144.8 /
152.1 ps. The slave was already north after the first global placement,
before scan stitching, so the chain order is not the cause. Only the core
side and the hold registers had moved: ``hold_wdata`` to (47, 88) um,
``core_wdata`` to (47, 90) um, ``core_word`` to (42, 100) um, while the
fabric control flops stayed at about (60, 5) um.

The slave is a chain of two-pin nets. ``ahb_hwdata`` feeds ``hold_wdata``,
whose only loads are the ``core_wdata`` flops, and ``core_word``,
``core_req`` and ``core_wdata`` reach about 520 registers (232 in the
register block, 260 in the schedule table's ten rows, 27 in the table
engine). A chain of two-pin nets is as short anywhere on the line between
its ends, so the slave goes wherever those loads go. Its own connectivity is
the same in both netlists. Its loads moved with the gated netlist: the
register block from (105, 66) to (51, 93) um, the schedule table from (99, 9)
to (30, 95) um and the table engine from (110, 85) to (55, 101) um, which
was not traced further. Timing weights were ruled out (the slave's worst
path had +133 ps at that stage, and without timing-driven placement it went
further north), as were the new gated clock nets (weight 0 on the 76 gate
outputs gave the same placement). Weighting the 95 AHB pin nets twenty
times brought the slave to (73, 10) um.

The fix (``flow/place.tcl``, ``flow/settings/place.tcl``) keeps the first
global placement and then holds the slave, the other ``hclk`` registers and
the logic that feeds only them, 436 cells of 75 um2, in a region of about
180 um2 at the south centre, from 8 um west of the westmost AHB pin to the
clock pins, 12 um deep. The placer and the legalizer kept every other cell
out of a region whatever its type, so the region leaves a window of 9 x 8 um
at the ``clk``, ``hclk`` and ``rst_n`` pins (x 78.4 to 78.6 um), and a second
region holds the fabric clock mux and the group clock gates there; without
it the group gates were pushed 16 um west. An incremental global placement
follows, and both regions are removed after the placement that follows scan
stitching, so the tree, the repairs and the spares use the room.

Table 5 gives the six attempts.

Table 5. Attempts at the slave's placement

====================  ===================  ===================  =====================  =====================
Attempt               Slave mean, max y    ``clk`` at SS        Global route           Outcome
====================  ===================  ===================  =====================  =====================
1: region of 350 um2  (68.0, 10.6) um,     \-                   2 edges over after     stopped (run 72)
from the start        15.9 um                                   repair
2: the same region,   (68.3, 10.5) um,     \-                   2 edges over below     stopped (run 73)
incremental pass      15.9 um                                   match bank 1
3: 180 um2 and the    (69.0, 9.3) um,      212.4 / 306.8 ps     0 after repair         signed off (runs 74,
clock window,         13.8 um              (views)                                     78, 80 and 85),
incremental pass                                                                       replaced by attempt 6
4: as 3, every other  (68.9, 9.2) um,      251.4 to 277.8 ps    1 edge over at the     stopped (run 77)
cell held during the  13.9 um              (builder's log)      south-east corner of
incremental pass                                                match bank 1
5: as 4, the match    (69.2, 9.0) um,      218.7 / 283.3 ps     0 after repair         sign-off failed on
banks' pin-corner     13.8 um              (views)                                     slew (runs 81 to
keep-outs 1.08 um                                                                      84)
higher
6: as 5, the routed   (69.2, 9.0) um,      218.7 / 283.3 ps     4 edges over after     the layout of
layout's repair with  13.8 um              (views)              the first route, 0     release 1.4 (runs 87
``test_mode`` free                                              after repair           to 89)
====================  ===================  ===================  =====================  =====================

Attempt 3 met the ``hclk`` target and missed the ``clk`` one at SS. Its
incremental pass moved the other cells by a mean of 7.2 um, and the tree
builder built another ``clk`` tree on them: the earliest register went from
213.5 to 201.8 ps on the routed SS parasitics (collector entry 11), and the
latest from 299.5 to 322.1 ps (a compare flop beside processor 2's
instruction memory at (87.5, 60.2) um, far from the region). Attempt 4 held
every cell outside the regions during the incremental pass, and none of the
50,346 moved. Without ``-keep_resize_below_overflow 0`` that pass also added
744 cells over the whole die. Global route then left one gcell edge over at
the south-east corner of match bank 1's memory (x 78.1 to 78.7 um, y 75.8
to 76.4 um, 18 wires on 17 tracks): cells in a row at y 76.3 um east of the
bank, just above the corner keep-out, sent their wires west across that
edge, which the bank half covers. A route setting limited to the spot only
takes capacity away and did not clear it. Attempt 5 raises the match banks'
pin-corner keep-outs by four rows, which clears the edge; a rise of 3 um
moved the overflow further up the channel (run 81). With the cells held,
``clk`` came back within 10 ps of release 1.3 at both corners (Table 6),
setup at SS was +40.2 ps and the cells drew 17.93 mW. Its sign-off from a
clean checkout of commit 3389ca9 (run 83) failed on the electrical check
alone: 11 pins over the 0.32 ns slew limit at SS in every mode, on the net
``_012607_`` of an INVx1 at (76.4, 17.0) um whose ten loads reach up to
(49.9, 88.8) um (worst ``_049285_/A2``, 0.354 ns). The flow's post-route
check found no slew violation there, and a repair with 15% of the limit in
hand found nothing to do.

Attempt 6 traced that disagreement. Attempt 5's layout, built again from
commit 3389ca9, gave the committed views byte for byte, and sign-off's
electrical check alone on it gave the same 11 pins (run 84). The net's
parasitics are not the cause: sign-off's extraction gives it 2,917 ohm and
16.2 fF, the flow's 2,888 ohm and 17.7 fF. Its driver's input is
``test_mode``, through the port buffer: the inverter is the first cell of
that port's tree. All four modes' constraints hold ``test_mode`` by case
analysis (0 in func and bist, 1 in shift and capture), and the flow's timer
gives a net that a constant holds no slew (0 at the inverter's output), so
neither the repairs nor the post-route count saw the net, while sign-off's
electrical check judges its slew in every mode. With the case analysis
lifted on that port, the flow's timer read 0.354 ns at ``_049285_/A2`` on
sign-off's parasitics, within 0.5 ps of sign-off, and 0.376 ns on its own.
The repair on the routed layout and its count now run with ``test_mode``
free and set it back after (``with_held_ports_free`` in ``flow/load.tcl``,
commit 95b0bfc). Lifted in the tree, scan-hold and global-route repairs as
well (run 86), it added 8 buffers in the tree stage and left two gcell
edges over at match bank 1's south-east corner after global route, so it
runs on the routed layout alone. There (run 87) the count reads 11
violations before the repair and 0 after; the repair added one buffer and
resized the inverter, three nets were routed again, and sign-off's
electrical check alone passed 25 of 25 items. Setup, hold, power, wire
length and both timing views' insertion delays equal attempt 5's (run 83)
to the figures' last digit, the cells grew by 0.07 um2, and the LEF equals
release 1.3's byte for byte. Attempt 6 is release 1.4's layout.

Table 6. Insertion delay of the timing views, rising, at the smallest
input slew (ps)

=====  ======  ==============  ==============  ===============  ==============  ===============  ============
Clock  Corner  Release 1.2     Release 1.3     Attempt 3 (run   Release 1.4     Target           Release 1.4
               (run 45)        (run 61)        78)              (attempt 6,                      met
                                                                run 88)
=====  ======  ==============  ==============  ===============  ==============  ===============  ============
clk    SS      274.6 / 344.7   224.8 / 285.3   212.4 / 306.8    218.7 / 283.3   214.8-234.8 /    yes (-6.1 /
                                                                                275.3-295.3      -2.0)
clk    FF      165.4 / 201.7   132.1 / 171.8   129.2 / 175.4    131.5 / 180.3   122.1-142.1 /    yes (-0.6 /
                                                                                161.8-181.8      +8.5)
hclk   SS      102.2 / 109.2   144.8 / 152.1   90.0 / 99.4      91.8 / 99.2     at most 112.2 /  yes
                                                                                119.2
hclk   FF      61.2 / 65.3     82.9 / 90.6     52.9 / 58.5      53.4 / 58.4     at most 71.2 /   yes
                                                                                75.3
=====  ======  ==============  ==============  ===============  ==============  ===============  ============

Against release 1.3, ``hclk``'s insertion delay falls by 53.0 / 52.9 ps at
SS and 29.5 / 32.2 ps at FF, back below release 1.2's, and ``clk``'s moves
by less than 10 ps at both corners.

8 Results
=========

Run 88 is ``make signoff`` from a clean clone of commit 1b4598e with an
empty build folder (section 9). Table 7 compares the classes over the
window with release 1.3's layout (run 66), and Table 8 the other figures,
with attempt 3 (run 78) beside them.

Table 7. Release 1.3 against release 1.4 over the window (mW)

================  =====================  =====================  =====================  ================
Figure            Release 1.3, run 66    Attempt 3, run 78      Release 1.4, run 88    Change, 1.3 to
                                                                                       1.4
================  =====================  =====================  =====================  ================
``power_mw``      103.40                 103.51                 103.31                 -0.09
macros            85.38                  85.39                  85.38                  0.00
cells             18.03                  18.11                  17.93                  -0.10 (-0.6%)
clock             3.74                   3.77                   3.60                   -0.14
sequential        7.06                   7.08                   7.02                   -0.04
combinational     7.23                   7.26                   7.31                   +0.08
leakage           1.71                   1.71                   1.70                   -0.01
clock tree unit   3.41                   3.41                   3.24                   -0.17
processors 0-4    8.02                   8.04                   8.08                   +0.06
collector         2.55                   2.61                   2.48                   -0.07
clock and reset   0.08                   0.12                   0.12                   +0.04
AHB-Lite slave    0.10                   0.10                   0.10                   0.00
hold cells        0.37                   0.35                   0.42                   +0.05
================  =====================  =====================  =====================  ================

The cells draw 17.93 mW, within both goals (23.36 and 18.38 mW). The unit
figures come from ``scripts/power_by_unit.py`` on each run's per-instance
file. Run 75, sign-off's power alone on attempt 3's trial build (the same
DEF as run 78), gave the same figures and the same per-instance file.

Table 8. Release 1.3 (run 61, and run 79 for drop) against attempt 3 (run 78) and release 1.4 (run 88)

==================================  =========================  =========================  ===========================
Figure                              Release 1.3                Attempt 3                  Release 1.4
==================================  =========================  =========================  ===========================
setup at SS, func and bist          +74.0 ps                   +65.0 ps                   +40.2 ps
                                    (``hdr_out_ready`` into    (``operand_b[49]`` to      (``hdr_out_ready`` into
                                    ``u_collector.offered``)   ``alu_result[58]``,        the collector's
                                                               processor 2)               ``hdr_out_data[14]``)
setup at SS, shift and capture      +193.8 ps (core reset      +148.2 ps (core reset      +142.9 ps (core reset
                                    synchronizer to            synchronizer to            synchronizer to
                                    ``hdr_out_valid``)         ``hdr_out_valid``)         ``hdr_out_valid``)
hold at FF, func and bist           +11.3 ps                   +10.2 ps (collector entry  +10.8 ps (collector entry
                                                               2 to entry 5, scan input)  2 to entry 11, scan input)
hold at FF, shift and capture       +10.2 ps                   +10.2 ps (the same path)   +10.8 ps (the same path)
hold at SS, every mode              +30 ps                     +31.2 ps                   +38.5 ps
drop at 1x, sign-off                1.62% VSS, 1.47% VDD       1.70% VSS, 1.64% VDD       1.71% VSS, 1.54% VDD
                                    (103.40 mW)                (103.51 mW)                (103.31 mW)
drop at 1.25 times (scaled)         2.03% VSS                  2.12% VSS                  2.13% VSS
share of the 3% left to the chip    0.97 points                0.88 points                0.87 points
own functional drop, 1.25 times     1.53% VSS, 1.44% VDD       1.73% VSS, 1.64% VDD       1.84% VSS, 1.65% VDD
                                    (cells 18.54 mW, this      (cells 18.63 mW)           (cells 18.44 mW)
                                    window)
own shift drop, 1.25 times          0.47% VDD, 0.45% VSS       0.43% VDD, 0.43% VSS       0.39% VDD, 0.40% VSS
mean register arrival, SS / FF      ``clk`` 261 / 153 ps,      ``clk`` 250 / 147 ps,      ``clk`` 258 / 152 ps,
                                    ``hclk`` 152 / 88 ps       ``hclk`` 98 / 57 ps        ``hclk`` 99 / 58 ps
clock skew (sign-off's figure)      46 ps                      79 ps                      51 ps
SRAM pins against the registers'    -17 to +25 ps              -6 to +31 ps               -11 to +23 ps
mean, SS
standard-cell area                  9,107.4 um2                9,097.4 um2                9,107.0 um2
placed cells, spares included       58,030                     57,820                     58,017
hold cells                          3,844 (305.4 um2, 3.35%)   3,397 (265.3 um2, 2.92%)   3,778 (296.7 um2, 3.26%)
SLVT share                          2.32%                      2.56%                      1.08%
wire length                         759,789 um                 762,661 um                 757,110 um
global route, first / after repair  1 / 0 edges over           2 / 0 edges over           4 / 0 edges over
==================================  =========================  =========================  ===========================

The own functional drop check of release 1.3 is ``make func-ir`` with the
present bench and window on its layout. Against release 1.3 the functional
drop rose by 0.09 point at 1x in sign-off and by 0.3 point in the own check
at 1.25 times, with the worst cell the clock buffer of bank pair 2's match
memory, as in attempt 3; that was not traced further. Sign-off's clock skew
is 51 ps, against 46 ps in release 1.3 and 79 ps in attempt 3. The worst
setup path at SS is the ``hdr_out_ready`` port's budget into the
collector, as in release 1.3, at +40.2 ps against the goal of +30 ps; why
it binds lower than there was not traced.

9 Sign-off
==========

Run 88 is ``make signoff`` from a clean clone of commit 1b4598e with an
empty build folder. It synthesized the sources, built the layout to GDS and
its views (LEF and timing views equal to the committed ones), ran the whole
sign-off command with ``--record`` and the own checks, in 30 min 55 s. Its
lines:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  electrical   25 of 25 items passed, 486 s
   PASS  slack        84 of 84 items passed, 490 s
   PASS  bench        16 of 16 items passed, 534 s
   PASS  power        4 of 4 items passed, 780 s
   PASS  gatesim      24 of 24 items passed, 811 s
   PASS  drc          3 of 3 items passed, 896 s
   PASS  mutants      2 of 2 items passed, 910 s
   PASS  ir           2 of 2 items passed, 930 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS mau_cluster: 30 passed; not applicable: frozen, antenna, levels, record
   scan-sim       PASS  scan-sim PASS  build/layout/views/mau_cluster.v
   reset-xcheck   PASS  reset-xcheck PASS  RTL and build/layout/views/mau_cluster.v
   bist-sim       PASS  bist-sim PASS  13 macros on RTL and build/layout/views/mau_cluster.v
   vt-share       PASS  vt-share PASS  SLVT 625 of 58017 cells, 1.08%, limit 35%
   hold-buffers   PASS  hold-buffers PASS  3778 cells, 296.7 of 9107.0 um2 of cells, 3.26%, limit under 8%
   shift-ir       PASS  shift-ir PASS  VDD 0.39%, VSS 0.40% at 1.25 times the shift power, limit 3.0%
   func-ir        PASS  func-ir PASS  VDD 1.65%, VSS 1.84% at 1.25 times the workload power, limit 3.0%
   power-window   PASS  power-window PASS  one course on the RTL and build/layout/views/mau_cluster.v, steady traffic throughout 10450 12250 ns

The goals: ``period_ns`` 0.833 (at most 0.8334), ``setup_slack_ns`` 0.040
(at least 0.030), ``cell_power_mw`` and ``cell_power_held_mw`` 17.93 (at
most 23.36 and 18.38), the die area and 2.0 cycles a packet.
``runs/signoff.csv`` holds the run's figures.

Run 89 is the release run, ``signoff run signoff/mau_cluster.toml
--release`` at the release commit 20a9c2b on run 88's build (25 min 20 s):

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 21 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mau_cluster: 31 passed; not applicable: frozen, antenna, levels

At the same commit ``make check-faults``, on a copy of run 88's build, made
all 19 faulty inputs fail as they must (9 min 21 s), among them the power
windows over the BIST and the drain, the functional drop check's window
over the BIST and its run at 1.0 ns, and the late-synchronizer fault. CI
(``.ci/run`` on a clean clone of commit e505f2f, which adds only that
record, with an empty ``HOME``) passed its 4 steps in 6 min 54 s. The
synthesized netlist of run 88 equals, byte for byte, that of release 1.3
rebuilt at its release commit.

Attempt 3, the layout that release 1.4 had before attempt 6, stays
rebuildable: ``make signoff`` from a clean clone of commit 16c2e29 (run 85,
37 min 27 s) ended ``SIGNOFF PASS`` with 30 checks, goals 6 of 6 and the
own checks passed, and its 16 recorded figures equal run 78's. At its
earlier release commit bc85e1a the release run on run 78's build (run 80)
passed, 31 checks and record 18 of 18, ``make check-faults`` made all 19
faulty inputs fail as they must, and CI passed its 4 steps.

10 Not checked
==============

* Why the gated netlist placed the register block, schedule table and
  table engine in the north west was not traced, nor why the functional
  drop rose by 0.1 point in sign-off and 0.3 point in the own check.
* The flow gives slew to the nets behind ``test_mode`` only in the repair
  on the routed layout; the placement-time repairs still leave them out.
* Netlists are not run with a late synchronizer, and with the platform's
  register models Verilator gives both flops of a synchronizer new data at
  one edge.
* The pipeline run fails on its table plan at ``+seed=7``, outside the run
  list.
* The own functional drop check runs at the constraint's 0.833 ns, sign-off
  at 0.834 ns: the same course and window, with the first header in at
  10,351.274 ns against 10,351.191 ns.
