..
   ==========================================================================
   power_recovery.rst : functional power of the 1.2 GHz grade
   ==========================================================================

=========================================
Functional power of the 1.2 GHz grade
=========================================

Release 1.3 lowers the functional power of release 1.2's block at the same
clock, on the same outline and pins. This record gives the power window,
the baseline, each step's budget against its measurement, the clock tree,
the pins and the routing of the gated layout, and the results. Runs 47 to
54 were made on an earlier machine, whose build folders are gone; their
figures are quoted as they were written down at the time. Runs 55 on were made on
the present machine.

1 The power window
==================

Sign-off's power averages the activity of the bench's ``workload`` run,
which begins with the memory BIST and the schedule and table loading, unless
a window is set. The first window, 10,450 to 12,300 ns, was read from the
workload run in the project's simulator, where steady traffic lasts from
10,375 to 12,375 ns. Run 47 (``signoff run --only power,ir`` with that
window on release 1.2's layout) gave 101.16 mW, 1 mW less than the
whole-run average, and run 55 repeated its power on this machine with the
same result. Sign-off's activity of run 55 showed why: ``hdr_in_valid``
and ``hdr_out_valid`` never toggled in the window, ``key_valid`` stayed low
in every processor, and the banks' chip enables were active in 0.05% of the
window. Sign-off runs the bench in Verilator, and there the same run
reaches steady traffic at 19,350 ns.

The bench passes several random draws as the arguments of one call (an
instruction's fields, a schedule row's fields), and the language leaves
their order of evaluation open. A three-argument call printed ``1 2 3`` in
the project's simulator and ``3 2 1`` in Verilator, so the two load other
schedules, tables and programs from the same seed (86 against 206 table
commands), and reach traffic at different times. Both runs pass. The bench
is locked, so this stays, and is listed in the README.

The window is therefore read from sign-off's run. Sign-off's own counts of
run 55's build over trial windows gave ``hdr_in_valid`` high from 19,350.5
to 21,352 ns and every match and action bank's chip enable active from
19,355 to 21,357 ns. The configuration now sets 19,450 to 21,250 ns
(1,800 ns, 2,158 cycles of 0.834 ns), about 95 ns after the first bank read
and 107 ns before the last.

``make power-window`` checks the window on the workload run as sign-off
makes it: Verilator, 1 ps steps, seed 1, with ``tests/power/steady_window.sv``
bound into the bench. It runs the RTL with two-state models of the five
cells that the RTL instantiates (``tests/power/window_cells.sv``), and that
run takes sign-off's course exactly: first processor 2, 206 table commands,
first header in at 19,350.468 ns, end at 21,620.199 ns (sign-off: "the
run's 21620.2"). The final netlist with the platform's cell models, and the
RTL with those models, both took another course in Verilator (first
processor 3, 180 table commands, end at 17 us), which was not traced
further; the check does not use them. On the window it found 2,158 cycles,
1,079 headers out with no gap over one cycle, and 2,158 reads of each bank,
and passed in 58 s. It failed as it must on windows from 2,000 ns (BIST
and loading: a gap of 20,828 cycles) and to 21,500 ns (drain: a gap of 154
cycles).

The functional drop check runs the workload on the final netlist in the
project's simulator, where traffic comes at another time. It takes the same
span of steady traffic in its own run, 10,450 to 12,250 ns (2,160 cycles,
1,080 headers, every bank read in every cycle, which it checks), and fails
otherwise (fault ``func-ir-window``, 2,000 to 12,250 ns). Its window is not
the same in ns as sign-off's, which the release notes state.

2 Baseline
==========

Run 59 is ``signoff run --only power,ir`` with the new window on release
1.2's layout, rebuilt at commit 258652e (its LEF and both timing views equal
the committed ones byte for byte). Table 1 gives sign-off's figures beside
run 45's whole-run average and the idle window of run 47.

Table 1. Release 1.2 over three spans of the workload run (mW)

=============================  ============  =================  ==================
Figure                         Run 45,       Run 47, 10,450 to  Run 59, 19,450 to
                               whole run     12,300 ns (idle)   21,250 ns (traffic)
=============================  ============  =================  ==================
``power_mw``                   102.20        101.16             112.69
``macro_power_mw``             83.95         83.82              85.17
cells                          18.24         17.34              27.52
clock                          5.27          5.22               5.77
sequential                     9.61          9.32               12.90
combinational                  3.36          2.80               8.85
leakage (in the above)         1.71          1.71               1.71
``ir_drop_pct`` (1x)           1.70          1.68               1.82
=============================  ============  =================  ==================

Over steady traffic sign-off prices release 1.2 at 112.69 mW and 1.82% of
drop (12.76 mV) at 1x, 2.28% at 1.25 times, which leaves the chip 0.72
points of the 3%. Release 1.2's notes gave 102.2 mW and 0.88 points, from
the whole-run average. The own functional drop check gave the cells
28.07 mW on the same layout over its own steady traffic, close to
sign-off's 27.52 mW.

``scripts/power_by_unit.py`` sums sign-off's per-instance power
(``power/instances.tsv``) by unit and class and by register group. It gives
each unnamed logic cell to the unit of the nearest named register or macro
that it drives. Its class sums equal sign-off's figures. Its macro column
holds the macros' Liberty power alone, 44.97 mW; sign-off adds the
configured read power to ``macro_power_mw``. Table 2 gives the cells by unit
in run 59 and, for release 1.3, run 60 (section 8).

Table 2. Cells' power by unit over the window (mW)

===============  ==========================  ==========================
Unit             Release 1.2, run 59         Release 1.3, run 60
===============  ==========================  ==========================
clock tree       5.65                        3.41
processors 0-4   13.99 (seq. 8.67)           8.16 (seq. 3.75)
collector        2.81                        2.55
distributor      1.14                        1.14
bank pairs       1.36                        1.34
match crossbar   0.52                        0.47
hold cells       0.49                        0.38
schedule table   0.36                        0.02
register block   0.35                        0.03
port buffers     0.28                        0.29
table engine     0.26                        0.10
other            0.30                        0.28
all cells        27.52                       18.16
===============  ==========================  ==========================

3 Budget
========

Each step was budgeted before it was made, first from run 47's idle window
(the only figures then at hand) and again from run 59. Table 3 gives both
and what run 60 measured.

Table 3. Steps, budget against measurement (cells, mW over the window)

==================================  ==========  ==========  ============  ===========================================
Step                                Budget,     Budget,     Measured,     Basis
                                    run 47      run 59      run 60
==================================  ==========  ==========  ============  ===========================================
stage gates in the processors       4.5         5.4         4.75          3,800 registers valid in 2 cycles of 10
                                                                          (7.04 mW in run 59), less the gates
gates on command-only groups        0.85        0.85        0.85          600 registers that load on a command
                                                                          (0.88 mW in run 59), less the gates
clock tree without the padding      0.6         0.6         2.24 with     174 buffers (18%) and 10% of the wire
level                                                       the gates     fewer on release 1.2's netlist
hold cells on scan paths            0.01        0.14        not made      3,348 cells, 0.14 mW in run 59
LVT and SLVT data cells to RVT      0.04        0.05        not made      their internal power 0.55 mW, 5 to 12%
                                                                          over RVT's, and 0.015 mW of leakage
==================================  ==========  ==========  ============  ===========================================

The gated registers' measured saving is their own power less that of
them and their gates in release 1.3 (section 4). The clock tree's fall of 2.24 mW holds both the
tree change and the gates: the gated registers' clock pins now hang behind
35 stage gates and 15 command gates that open in about a fifth of the
cycles, and no run separates the two. Logic behind the gated registers also
toggles less, since their outputs hold while their stage is empty, and the
combinational power fell by 1.55 mW, which no step was budgeted for.

Steps 4 and 5 were not made. Each would save at most 0.14 and 0.05 mW,
under 1% of the cells' 18.16 mW, and step 5 would need the exclusions of
finding P4 and a hold check at FF in every mode after the swap. Release
1.3 has 3,129 hold cells on scan paths, drawing 0.140 mW in the window
(``scripts/hold_paths.py``), against 3,348 in release 1.2.

4 Clock gates
=============

Sign-off's activity of run 59 gives the share of cycles in which each
processor stage holds a lookup: ``row_lookup``, ``key_valid``,
``req_valid``, ``fetch_valid`` and ``instruction_valid`` are high in 20.0%
of the cycles, and each bit of the decode and operand write enables in 16
to 18%. The command-only groups load only on a register access or a table
command, which come seldom in the window. Every group of 16 bits or more below a
quarter of the cycles was gated through ``clock_gate``, with ``scan_en`` as
test enable. Table 4 lists them, with each group's registers and gates in
the netlist and its power in runs 59 and 60, the gates' own power included
in release 1.3's figure. The stage groups together fall from 7.04 to
2.29 mW and the command-only groups from 0.88 to 0.03 mW.

Table 4. Register groups gated

=========================  =========  =====  ================================  =======  =======
Group                      Registers  Gates  Enable                            1.2 mW   1.3 mW
=========================  =========  =====  ================================  =======  =======
row stage                  120        5      ``next_lookup``                   0.22     0.09
key stage                  360        5      ``row_lookup & young_valid``      0.66     0.26
request stage              400        5      ``key_valid``                     0.70     0.26
fetch stage                640        5      ``fetch_valid``                   1.38     0.46
decode stage               1,100      5      ``instruction_valid``             1.78     0.46
operand stage              780        5      any decode write enable           1.50     0.50
result stage               400        5      any operand write enable          0.80     0.27
schedule rows              250        10     the row's write or reset          0.36     0.02
counters                   64         2      a write or event, or reset        0.09     0.00
``TBL_DATA``               128        1      a table read, a write, or reset   0.19     0.00
read data                  32         1      ``core_req``                      0.05     0.00
table engine entry         128        1      a command or read data landing    0.19     0.00
=========================  =========  =====  ================================  =======  =======

Every core flip-flop has a synchronous reset, so a gate opened only by its
load condition would stop the clock in reset. Each gate in front of
registers with a reset also opens from ``reset_open``, a local registered
copy of the core reset (finding P5). ``core_reset`` passes on the RTL and
in sign-off's gate-level runs of the synthesized and final netlists, and
the bench fault ``gate_without_reset`` (schedule row gates without that
term) fails ``core_reset``, as ``make bench-faults`` shows with 7 of 7
faults caught. The gate enables are timed in every mode by sign-off (clock
gating checks at SS in run 61's slack report).

5 Clock tree
============

Release 1.2's tree arrived 80 ps later than release 1.1's (309 against
229 ps mean register arrival at SS). A study of release 1.2's tree stage
found that the tree builder keeps 43 to 47 ps back for what legalizing and
routing may add, and that ``-max_skew 30`` lay below that, so it padded the
tree by a whole level: 44 ps of insertion delay and 172 to 174 buffers. With
the bound at 54 ps the same netlist's tree arrived at 271.4 ps instead of
315.5 ps at SS and 161.5 instead of 187.6 ps at FF, with 771 buffers
instead of 945 (134.4 against 160.5 um2) and 2,679 hold cells at that stage
instead of 2,992. The rest of the 80 ps lay in the shorter period (18 to
22 ps), the clock pin's place on the
south edge (11 ps, from x 141.6 to 78.4 um between releases 1.1 and 1.2),
the placement of the collector and processors (about 25 ps) and the spare
islands' legalization (8 to 38 ps). The pin stays where release 1.2 has it
(section 6), and the rest serves the layout.

Table 5 gives the insertion delay that the timing views give the chip
(``scripts/tree_insertion.py``, rising arcs at the smallest input slew).

Table 5. Clock insertion delay of the timing views (ps)

=====  ======  ====================  ====================  ============
Clock  Corner  Release 1.2, min/max  Release 1.3, min/max  Change
=====  ======  ====================  ====================  ============
clk    SS      274.6 / 344.7         224.8 / 285.3         -49.8 / -59.4
clk    FF      165.4 / 201.7         132.1 / 171.8         -33.3 / -29.9
hclk   SS      102.2 / 109.2         144.8 / 152.1         +42.6 / +42.9
hclk   FF      61.2 / 65.3           82.9 / 90.6           +21.7 / +25.3
=====  ======  ====================  ====================  ============

Every change is over 10 ps, so the chip must balance its trees to these
views again (integration notes, section 1.3). The later ``hclk`` arrival
comes from the fabric registers' placement, not from the tree's structure:
from the ``hclk`` pin the path to a fabric register has the same four cells
in both releases (root buffer, the test clock mux, two tree buffers), but
the AHB slave's 135 cells now lie at a mean of (54, 62) um, up to y 102 um,
against (84, 10) um in release 1.2, next to their south-edge pins, so the
fabric tree's root buffer stands at (67, 44) um and its wires are longer.
Why the placer moved the slave away from its pins was not traced; the AHB
ports meet their budgets at the 4 ns fabric clock. The port budgets follow each clock's mean
arrival on the routed tree, so the ports' timing holds with the new
figures.

6 Pins
======

The floorplan placed the signal pins with ``place_pins`` from the netlist,
so the gated netlist moved 393 of the 395 signal pins along their edges
against release 1.2's abstract (run 56, stopped in sign-off when this was
seen). ``flow/settings/pins.tcl``, generated by ``scripts/pin_positions.py``
from release 1.2's LEF, now places each pin where that abstract had it. A
port without a position, or a position off its planned edge or layer, stops
the floorplan, as it did with ``clk`` moved 5 um into the die. Run 57, the
layout with the pins held, gave a LEF equal to release 1.2's byte for byte,
and its flow report gave +60 ps of setup and +12 ps of hold, against +42
and +12 ps with the pins moved.

7 Global route
==============

With the stage gates the first trial (run 48) stopped at global route with
4 gcell edges one track over at match bank 1's south-west corner (x 61 um,
y 76, 95 and 105 um) and at (116, 64) um. Bank 0's read data pass east under
match bank 1 to the crossbar, and over the banks M6 is the only east-west
layer. Keeping 5% of M7 back changed nothing (run 49, byte for byte). The
first global route now only feeds repair's parasitics and reports its
overflow, and the whole route after repair is judged (run 50: 2 edges),
M6 keeps nothing back (run 51: 1 then 2), the tree bound moved cells
(run 52: 1 edge at the same corner), and keep-outs at the far corners of
the match banks cleared it (run 53: 0 edges, no DRC). The runs on this
machine (57, 58 and 61) routed with 1 edge over after the first route and
none after the last.

8 Results
=========

Run 60 is sign-off's power alone with the window on run 58's layout, the
layout built from a clean checkout of commit c20c507. Run 61 is ``make
signoff`` from a clean checkout of commit 06445ad, which rebuilt that
layout (section 9). Table 6 compares the classes.

Table 6. Release 1.2 against release 1.3 over the window (mW)

================  =====================  =====================  ================
Figure            Release 1.2, run 59    Release 1.3, run 60    Change
================  =====================  =====================  ================
``power_mw``      112.69                 103.31                 -9.38
macros            85.17                  85.15                  -0.02
cells             27.52                  18.16                  -9.36 (-34.0%)
clock             5.77                   3.74                   -2.03
sequential        12.90                  7.12                   -5.78
combinational     8.85                   7.30                   -1.55
leakage           1.71                   1.71                   0.00
================  =====================  =====================  ================

Sign-off's figures of run 61 equal run 60's. Over steady traffic the
cells draw 18.16 mW, 34.0% less than release 1.2's 27.52 mW, against the
goal's 23.39 mW; the block draws 103.31 mW against 112.69 mW. The macros'
power stays. By unit (Table 2) the processors fall from 13.99 to 8.16 mW,
the schedule table, register block and table engine from 0.97 to 0.14 mW,
and the clock tree from 5.65 to 3.41 mW. Table 7 gives the other figures of
the two layouts.

Table 7. Release 1.2 (run 45, and run 59 for power and drop) against
release 1.3 (run 61)

==================================  ===================================  ===================================
Figure                              Release 1.2                          Release 1.3
==================================  ===================================  ===================================
setup at SS, func and bist          +63.4 ps (``hdr_out_ready``)         +74.0 ps (``hdr_out_ready`` into
                                                                         ``u_collector.offered``)
setup at SS, shift and capture      +224 ps                              +193.8 ps (core reset synchronizer
                                                                         to ``hdr_out_valid``)
hold at FF, func and bist           +10.2 ps                             +11.3 ps (a collector entry's scan
                                                                         input)
hold at FF, shift and capture       +10.2 ps                             +10.2 ps (``ahb_hresetn`` into
                                                                         ``u_ahb_slave.launched``)
drop at 1x, sign-off                1.82% VSS (112.69 mW)                1.62% VSS, 1.48% VDD (103.31 mW)
drop at 1.25 times                  2.28% VSS (sign-off's, scaled)       2.03% VSS (sign-off's, scaled)
share of the 3% left to the chip    0.72 points                          0.97 points
own functional drop, 1.25 times     1.86% VSS (cells 28.07 mW)           1.53% VSS, 1.42% VDD (cells
                                                                         18.33 mW)
own shift drop, 1.25 times          0.43% VDD, 0.38% VSS                 0.47% VDD, 0.45% VSS
standard-cell area                  9,193.8 um2                          9,107.4 um2
placed cells, spares included       59,072                               58,030
synthesized cells (synthesis)       47,815                               47,828
clock gates added                   \-                                   50 (35 stage, 15 command)
LVT / SLVT share                    4.4% / 2.92%                         4.1% / 2.32%
hold cells                          4,291 (356.0 um2, 3.87%)             3,844 (305.4 um2, 3.35%)
hold cells on scan paths            3,348                                3,129
wire length                         793,471 um                           759,789 um
==================================  ===================================  ===================================

The own functional drop check prices the macros at the specification's
read energy (40.2 mW) and its cells from its own run's steady traffic; its
cells came to 18.33 mW (clock tree 3.83, registers 7.04, logic 7.46 mW),
within 1% of sign-off's. In shift the own check's power at 1.25 times fell
from 25.8 to 25.1 mW, and its drop rose by 0.04 points on VDD and 0.07 on
VSS, which was not traced further; both stay far below the 3%.

9 Sign-off
==========

Run 61 is ``make signoff`` from a clean clone of commit 06445ad with an
empty build folder. It synthesized the sources, built the layout to GDS and
its views (LEF and timing views equal to the committed ones), ran the whole
sign-off command with ``--record`` and the own checks, in 29 min 40 s. Its
lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  bench        16 of 16 items passed, 193 s
   PASS  slack        84 of 84 items passed, 414 s
   PASS  power        4 of 4 items passed, 740 s
   PASS  ir           2 of 2 items passed, 1051 s
   PASS  mutants      2 of 2 items passed, 1084 s
   PASS  goals        5 of 5 items passed, 0 s
         cell_power_mw | 18.16 (at most 23.39)
         setup_slack_ns | 0.073992 (at least 0.03)
   SIGNOFF PASS mau_cluster: 30 passed; not applicable: frozen, antenna, levels, record
   scan-sim       PASS  scan-sim PASS  build/layout/views/mau_cluster.v
   reset-xcheck   PASS  reset-xcheck PASS  RTL and build/layout/views/mau_cluster.v
   bist-sim       PASS  bist-sim PASS  13 macros on RTL and build/layout/views/mau_cluster.v
   vt-share       PASS  vt-share PASS  SLVT 1349 of 58030 cells, 2.32%, limit 35%
   hold-buffers   PASS  hold-buffers PASS  3844 cells, 305.4 of 9107.4 um2 of cells, 3.35%, limit under 8%
   shift-ir       PASS  shift-ir PASS  VDD 0.47%, VSS 0.45% at 1.25 times the shift power, limit 3.0%
   func-ir        PASS  func-ir PASS  VDD 1.42%, VSS 1.53% at 1.25 times the workload power, limit 3.0%
   power-window   PASS  power-window PASS  steady traffic throughout 19450 21250 ns

The mutant check caught 30 of 30 mutants and 20 of 20 control mutants; one
more, a gate's test enable held at 0, was proved equivalent, since
``scan_en`` is low in the functional mode. No mutant of a gate enable
survived. ``runs/signoff.csv`` holds the run's figures.

Run 63 is the release run, ``signoff run signoff/mau_cluster.toml
--release`` at the release commit 73a33d3 on run 61's build (28 min):

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 10 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mau_cluster: 31 passed; not applicable: frozen, antenna, levels

At the same commit ``make check-faults`` made all 18 faulty inputs fail as
they must, among them the power windows from 2,000 ns and to 21,500 ns, the
functional drop check's window over the BIST and its run at 1.0 ns, which
failed on its period (167 ps off). CI (``.ci/run`` on a clean clone with an
empty ``HOME``) passed its 4 steps in 658 s.
