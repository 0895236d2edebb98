..
   ==========================================================================
   index.rst : layout runs from placement to sign-off
   ==========================================================================

=================
Layout runs
=================

Runs 1 to 7 take the synthesized netlist through floorplan, scan swap,
power grid, global placement and chain stitching. Timing is the placer's
estimate at global placement, before the clock tree, with the slow corner's
Liberty and the platform's wire values. Hold, detailed routing and DRC are
not reached there, so those columns are empty. Figures that rest on the
macros' typical-only Liberty are estimates, in every run.

Runs 8 on take the design on through the clock tree, global and detailed
routing, fill, extraction and the GDS merge. Their timing is at both
corners, setup at the slow one and hold at the fast one, each after the
stage's own repair. Up to global routing it rests on wire estimates, and
after it on extracted parasitics. Overflow counts the gcell edges over the
router's adjusted capacity, and DRC the detailed router's own violations.
Each of these runs synthesized the working tree of its time, so the cell
count is given for each. Run 13 is the first one judged by the full sign-off
run, and runs 14 to 17 carry the flow's fixes for what it found. Run 18 is
the second full sign-off run, on run 17's layout, with sign-off's own
figures (setup at the slow corner, hold at the worst corner and mode), and
run 19 the third, on the same layout, which ends ``SIGNOFF PASS``.

Runs 20 on were made on a new machine, from synthesis each time. Run 20
rebuilds the flow of run 17 unchanged, and gives the same kind of layout
with the same overflow. Runs 21 and 22 carry the SRAM clock balance and the
move of processor 2's instruction memory, run 21a and the runs 22a to 22e
are trials judged at global route (22a to 22e give the slack after the
repair on global routes), and run 21b is one trial round of the ECO stage.
Run 23 is a whole sign-off run on run 22's layout in the working tree, and
run 24 is ``make signoff`` from a clean checkout of commit 26d9ee1, which
rebuilds the same layout, ends ``SIGNOFF PASS`` and passes the own checks.
Its overflow is that of its own global route stage. Run 25 is the release
run, ``signoff run --release`` at the release commit 0d21525 on run 24's
layout, which passes.

Runs 26 on make release 1.1. Run 26 adds the spare cell stage to run 24's
flow and runs it from that stage to the views, in a build of its own, after
the trials of global route that ``spare_cells`` gives. Run 27 is ``make
signoff`` from a clean checkout of commit 4e9bada, which builds the same
base layout and ends ``SIGNOFF PASS``. Runs 28 and 29 sign off the metal ECO
on that base: run 28 in the working tree, stopped in its timing checks for
memory, and run 29 as ``make signoff`` from a clean checkout of commit
48f5b4e, which ends ``SIGNOFF PASS``. Run 30 is the release run of the ECO
layout, ``signoff run signoff/mau_cluster_eco.toml --release`` at the
release commit 6e61a4b on run 29's build, which passes, and run 31 the
release run of that build's base layout with ``signoff/mau_cluster.toml``,
which passes too. The timing of runs 27 and 29 is
sign-off's, and their overflow that of the base layout's global route.

Runs 32 and 33 follow the fold of the BIST-end interrupt into the sources.
Run 32 is ``make final`` on those sources, which stops at global route, and
its timing is that of the stage before. Run 33 is the metal ECO stage with
an empty map on run 29's base layout, which writes that layout out
unchanged. Neither is signed off.

Runs 34 on make release 1.2, with the core clock at 0.833 ns in functional
and BIST mode. Run 34 is the first trial of the grade, read after the tree
for its worst paths and stopped at global route, and runs 35 to 43 are the
global route trials of ``speed_grade_layout``, each from the floorplan in a
build of its own. Their timing is the flow's after the tree and the scan
hold repair, and their overflow that of the first route and, where reached,
the route after repair. Run 43 goes on to the routed layout, with the
flow's own timing. Runs 44 and 45 are ``make signoff`` from clean checkouts
of commits 6205def and 4f66f92, which rebuild run 43's layout; run 44 fails
sign-off's crossings check and the own scan trace, and run 45 ends
``SIGNOFF PASS``. Run 46 is the release run at the release commit 777a50c
on run 45's build, which passes. Their timing is sign-off's, setup at SS and
hold at FF.

Runs 47 on make release 1.3, which lowers the power of the 1.2 GHz grade
(record ``power_recovery``). Runs 47 to 54 were made on an earlier machine
and their build folders are gone. Run 47 is sign-off's power and drop with a
first power window on run 45's layout, which held no traffic in sign-off's
run. Runs 48 to 53 are global route trials of the clock-gated netlist, each
from synthesis in a build of its own, with the flow's timing after the tree
and the scan hold repair; run 53 goes on to the routed layout. Run 54, the
whole sign-off of run 53's layout, was cut off when its machine stopped.
Runs 55 on were made on the present machine. Run 55 repeats run 47's power
on release 1.2's layout rebuilt at commit 258652e. Run 56 is ``make
signoff`` from a clean checkout of commit e790c61, which rebuilt run 53's
layout (the same views) and was stopped in sign-off when the moved pins
were seen; its timing is the flow's, as for runs 53 and 57. Run 57 is ``make final`` with the pins held at
release 1.2's positions. Run 58 is ``make signoff`` from a clean checkout of
commit c20c507, which ends ``SIGNOFF PASS`` with its power over the first,
idle window. Run 59 is sign-off's power and drop with the window over
steady traffic on release 1.2's layout, run 60 sign-off's power with that
window on run 58's layout, and run 61 ``make signoff`` from a clean
checkout of commit 06445ad, which rebuilds run 58's layout, ends ``SIGNOFF
PASS`` with every goal met and passes the own checks. Run 62 is sign-off's
lock check alone at release 1.2's release commit 777a50c, and run 63 the
release run at the release commit 73a33d3 on run 61's build, which passes.
Runs 64 and 71 are sign-off's design, bench, coverage and mutant checks on
the bench of commits ccc6a0d and 30ee873. Runs 65, 66 and 70 are sign-off's
power alone with the new window on release 1.2's and release 1.3's layouts,
rebuilt at their release commits, run 70 after the later bench change, and
run 79 sign-off's power and drop on release 1.3's layout. Runs 67 to 69 are
the lock check alone at the release commits of releases 1.1, 1.2 and 1.3.
Runs 72 to 74 and 77 are the four placement attempts for the AHB-Lite
slave, each from synthesis in a build of its own, with the flow's timing
for run 74; runs 72, 73 and 77 stopped at global route. Run 75 is
sign-off's power alone and run 76 the whole sign-off on run 74's build,
stopped by hand when run 78 started. Its first 13 checks had ended, and all
passed but the rebuilt check, since the new views were not yet committed.
Run 78 is ``make signoff`` from a clean checkout of commit 530788c, which
rebuilds run 74's layout (the same DEF), ends ``SIGNOFF PASS`` with every
goal met, and passes the own checks. Run 80 is the release run at the
release commit bc85e1a on run 78's build, which passes. Runs 81 and 82 are
the fifth placement attempt, every other cell held during the region's pass
and the match banks' pin-corner keep-outs raised, by 3 um in run 81, which
stopped at global route, and by 1.08 um in run 82, which went on to the
views, with sign-off's timing and clock checks. Run 83 is ``make signoff``
from a clean checkout of commit 3389ca9, which rebuilds run 82's layout and
ends ``SIGNOFF FAIL`` on the electrical check alone (11 pins over the slew
limit at SS); commit af3de17 took that attempt back for a time. Run 84 is
sign-off's electrical check alone on run 83's layout built again, which
gave the same 11 pins, and run 85 ``make signoff`` from a clean checkout of
commit 16c2e29, which rebuilds run 78's layout and ends ``SIGNOFF PASS``
with run 78's figures. Runs 86 and 87 are the sixth attempt, the fifth with
the repair of ``test_mode``'s nets: lifted in every repair stage, run 86
stopped at global route; lifted in the routed layout's repair alone, run 87
went on to the views, with sign-off's electrical check alone. Run 88 is
``make signoff`` from a clean checkout of commit 1b4598e, which rebuilds
run 87's layout and ends ``SIGNOFF PASS`` with every goal met, and run 89
the release run at the release commit 20a9c2b on run 88's build, which
passes; runs 88 and 89 are release 1.4's. Overflow gives the first global
route and the route after repair where both were read.

Runs 90 on make release 1.5, each from synthesis in a build of its own
with the flow's timing. Runs 90 to 93 are the base level: ``test_mode``
free in every repair, which stopped at global route, then the match banks
and the instruction memories on the router's gcell grid and the sizing of
late clock branches. Runs 94 to 102 are the compact level's attempts, in
the order of the run record's Table 4. Runs 103 and 104 are ``make
signoff`` from a clean checkout of commit ad220ca, which builds both
levels: the base ends ``SIGNOFF PASS`` with every goal met and the own
checks passed, and its layout is run 93's byte for byte; the compact ends
``SIGNOFF FAIL`` on the deck's M7 width rule (36 markers) and on its cells'
power. Run 105 is ``make signoff-level LEVEL=mau_cluster_compact`` from a
clean checkout of commit 7fc1c8e with the views of commit 3e37ffb, which
ends ``SIGNOFF FAIL`` on its VDD drop (1.91%) and its cells' power (18.37
mW), and whose own functional drop check fails (2.68% VDD at 1.25 times);
run 106 is the base's flow at commit 7fc1c8e, whose DEF and views equal run
103's. Run 107 is the base's release run at the release commit 4616ede on run
103's build, which passes; the compact's was not made, since the release
bar takes no open item. Run 108 is the compact's flow at commit 72115f9
with the core's M5 straps offset to 3.0 um, and sign-off's drop, power and
DRC checks alone on it. Run 109 is the compact's flow with the core's M5
straps at 5.4 um, with sign-off's power and drop checks alone on it, and
run 110 the same with threshold-voltage swaps in place on the routed
layout, with the whole sign-off command, which fails only on the compact
views, not yet committed, and on two pending rows that no longer fail.
Runs 111 and 112 are ``make signoff`` from a clean checkout of commit
4a7296f: both levels end ``SIGNOFF PASS`` with every goal met and pass
their own checks; run 111's layout is run 103's and run 112's is run
110's, byte for byte. Runs 113 and 114 are the release runs of both
levels at the release commit 788df92 on that build, which pass. Run 104's
DRC column gives the deck's markers.

Runs 115 on make release 1.6, which mends the core reset (record
``core_reset``), each from synthesis in a build of its own with the flow's
timing. Runs 115 to 120 are the compact level's attempts with the mended
netlist, in the order of the record's Table 2; run 117 is both levels with
the spares held in the legalization after the tree, the base as 117a and
the compact as 117b. Runs 121 and 122 are ``make signoff`` from a clean
checkout of commit 39e4786: the base ends ``SIGNOFF PASS`` and passes its
own checks, and the compact ends ``SIGNOFF FAIL`` on its cells' power
(18.71 mW against 18.29 mW). Run 125 rebuilds release 1.5's two levels at
060b69e, with sign-off's power alone on the compact. Runs 126 to 133 are the
compact's power attempts of the record's Table 4, with sign-off's timing
and power alone for run 128. Runs 134 to 161 lay both levels out again
with the netlists of the record's section 6, each in a build of its own;
where the stage is power or slack, sign-off ran those checks alone on the
run's final layout. Run 156 is ``make signoff-level`` of the base from a
clean checkout of commit d0aebdc, and run 162 that of the compact at
commit 13eb8b8, followed by its own checks. Runs 163, 164, 168 and 169 are
the compact's clock leaf buffer trials of the record's section 7, runs 165
and 166 ``make signoff-level`` of both levels from clean checkouts of commit
52f7c99, run 167 that of the compact at commit 37a2512, stopped once
``hclk``'s insertion delay was found over its cap, and run 170 that of the
compact at commit 1895778.

Table 1 lists the runs. Run 7 is the whole ``make ci-place`` from synthesis
on, with the functional SDC, in 177 s; it stops only on the scan group
balance. Area is standard-cell area at the run's last stage, without taps,
fill and macros. For runs 1 to 7 overflow is that of the trial global route
after its congestion passes.

=====  ==========================  ============  ========  =======  ======  ========  =====  ==========  =============================
Run    Netlist                     Stage         WNS (ns)  TNS      Hold    Overflow  DRC    Area (um2)  Record
=====  ==========================  ============  ========  =======  ======  ========  =====  ==========  =============================
1      4 processors, 37,076 cells  5_place       \-        \-       \-      0         \-     6,785       floorplan_five_processors
2      5 processors, 46,605 cells  1_floorplan   \-        \-       \-      \-        \-     \-          floorplan_five_processors
3      5 processors, 46,605 cells  5_place       +0.054    0        \-      0         \-     8,292       floorplan_five_processors
4      5 processors, 46,605 cells  5_place       -0.174    \-       \-      0         \-     8,373       placement_density
5      5 processors, 46,605 cells  3_pdn + ir    \-        \-       \-      \-        \-     \-          grid_sizing
6      5 processors, func.sdc      5_place       \-        \-       \-      \-        \-     \-          scan_input_constraints
7      5 processors, 46,471 cells  ci-place      +0.031    0        \-      0         \-     8,310       floorplan_five_processors
8      5 processors, 46,380 cells  6_cts         +0.019    0        +0.015  \-        \-     8,880       clock_tree_sram_clocks
9      5 processors, 46,380 cells  6_cts         +0.050    0        +0.015  \-        \-     8,731       clock_tree_sram_clocks
10     5 processors, 46,380 cells  7_groute      +0.131    0        +0.011  758       \-     8,816       global_route_adjustments
11     5 processors, 48,479 cells  7_groute      +0.079    0        +0.011  4         \-     9,009       global_route_adjustments
12     5 processors, 48,479 cells  final         +0.113    0        +0.010  1         0      9,014       global_route_adjustments
13     5 processors, 46,563 cells  final         +0.135    0        +0.008  8         0      8,770       signoff_first_run
14     5 processors, 46,563 cells  final         +0.104    0        +0.012  7         0      8,745       signoff_first_run
15     5 processors, 46,563 cells  final         +0.136    0        +0.010  5         0      8,762       signoff_first_run
16     5 processors, 46,563 cells  final         +0.144    0        +0.012  2         0      8,772       signoff_first_run
17     5 processors, 46,563 cells  final         +0.123    0        +0.008  4         0      8,767       signoff_first_run
18     5 processors, 46,563 cells  sign-off      +0.131    0        +0.011  \-        0      8,767       signoff_second_run
19     5 processors, 46,563 cells  sign-off      +0.131    0        +0.011  \-        0      8,767       signoff_second_run
20     5 processors, 46,563 cells  final         +0.123    0        +0.008  4         0      8,767       sram_clock_balance
21     5 processors, 46,563 cells  final         +0.129    0        +0.013  4         0      8,757       sram_clock_balance
21a    5 processors, 46,563 cells  final         +0.107    0        +0.012  9         0      8,766       sram_clock_balance
21b    5 processors, 46,563 cells  8_eco         +0.129    0        +0.014  0         0      \-          eco_stage
22a    5 processors, 46,563 cells  7_groute      +0.108    0        +0.013  4         \-     \-          global_route_overflow
22b    5 processors, 46,563 cells  7_groute      +0.065    0        +0.013  5         \-     \-          global_route_overflow
22c    5 processors, 46,563 cells  7_groute      +0.120    0        +0.013  2         \-     \-          global_route_overflow
22d    5 processors, 46,563 cells  7_groute      +0.093    0        +0.012  2         \-     \-          global_route_overflow
22e    5 processors, 46,563 cells  7_groute      +0.128    0        +0.012  0         \-     \-          global_route_overflow
22     5 processors, 46,563 cells  final         +0.141    0        +0.012  0         0      8,792       global_route_overflow
23     5 processors, 46,563 cells  sign-off      +0.136    0        +0.012  \-        0      8,792       signoff_clean_checkout
24     5 processors, 46,563 cells  sign-off      +0.136    0        +0.012  0         0      8,792       signoff_clean_checkout
25     5 processors, 46,563 cells  release       +0.136    0        +0.012  \-        0      8,792       signoff_clean_checkout
26     5 processors, 46,563 cells  final         +0.126    0        +0.013  0         0      8,909       spare_cells
27     5 processors, 46,563 cells  sign-off      +0.142    0        +0.006  0         0      8,909       signoff_base_spares
28     metal ECO on run 27's base  sign-off      \-        \-       \-      \-        0      8,909       metal_eco
29     metal ECO on run 27's base  sign-off      +0.144    0        +0.006  0         0      8,909       metal_eco
30     metal ECO on run 27's base  release       +0.144    0        +0.006  \-        0      8,909       metal_eco
31     5 processors, 46,563 cells  release       +0.142    0        +0.006  \-        0      8,909       metal_eco
32     5 processors, 46,768 cells  7_groute      +0.132    0        +0.015  3         \-     8,916       folded_sources
33     empty map on run 29's base  metal_eco     \-        \-       \-      \-        0      8,909       folded_sources
34     5 processors, 46,932 cells  7_groute      +0.016    0        +0.015  7         \-     \-          speed_grade_layout
35     5 processors, 46,932 cells  7_groute      +0.033    0        \-      2         \-     \-          speed_grade_layout
36     5 processors, 46,932 cells  7_groute      +0.016    0        \-      4         \-     \-          speed_grade_layout
37     5 processors, 47,815 cells  7_groute      +0.025    0        +0.015  1         \-     \-          speed_grade_layout
38     5 processors, 47,815 cells  7_groute      \-        \-       \-      6         \-     \-          speed_grade_layout
39     5 processors, 47,815 cells  7_groute      \-        \-       \-      2         \-     \-          speed_grade_layout
40     5 processors, 47,815 cells  7_groute      +0.039    0        +0.015  0, 2      \-     \-          speed_grade_layout
41     5 processors, 47,815 cells  7_groute      +0.026    0        +0.015  0, 6      \-     \-          speed_grade_layout
42     5 processors, 47,815 cells  7_groute      +0.027    0        +0.015  3         \-     \-          speed_grade_layout
43     5 processors, 47,815 cells  final         +0.055    0        +0.012  0, 0      0      \-          speed_grade_layout
44     5 processors, 47,815 cells  sign-off      +0.063    0        +0.010  0, 0      0      9,194       speed_grade_layout
45     5 processors, 47,815 cells  sign-off      +0.063    0        +0.010  0, 0      0      9,194       speed_grade_layout
46     5 processors, 47,815 cells  release       +0.063    0        +0.010  \-        0      9,194       speed_grade_layout
47     release 1.2, run 45         power, ir     \-        \-       \-      \-        \-     9,194       power_recovery
48     gated, 47,828 cells         7_groute      \-        \-       \-      4         \-     \-          power_recovery
49     gated, 47,828 cells         7_groute      \-        \-       \-      4         \-     \-          power_recovery
50     gated, 47,828 cells         7_groute      \-        \-       \-      \-, 2     \-     \-          power_recovery
51     gated, 47,828 cells         7_groute      \-        \-       \-      1, 2      \-     \-          power_recovery
52     gated, 47,828 cells         7_groute      \-        \-       \-      \-, 1     \-     \-          power_recovery
53     gated, 47,828 cells         final         +0.042    0        +0.012  1, 0      0      \-          power_recovery
54     gated, run 53               sign-off      \-        \-       \-      \-        \-     \-          power_recovery
55     release 1.2, 47,815 cells   power         \-        \-       \-      \-        \-     9,194       power_recovery
56     gated, 47,828 cells         sign-off      +0.042    0        +0.012  1, 0      0      \-          power_recovery
57     gated, 47,828 cells         final         +0.060    0        +0.012  1, 0      0      \-          power_recovery
58     gated, 47,828 cells         sign-off      +0.074    0        +0.010  1, 0      0      9,107       power_recovery
59     release 1.2, 47,815 cells   power, ir     \-        \-       \-      \-        \-     9,194       power_recovery
60     gated, run 58               power         \-        \-       \-      \-        \-     9,107       power_recovery
61     gated, 47,828 cells         sign-off      +0.074    0        +0.010  1, 0      0      9,107       power_recovery
62     release 1.2 at 777a50c      lock          \-        \-       \-      \-        \-     \-          power_recovery
63     gated, run 61               release       +0.074    0        +0.010  \-        0      9,107       power_recovery
64     release 1.3 sources         bench         \-        \-       \-      \-        \-     \-          integration_drop
65     release 1.2 at 777a50c      power         \-        \-       \-      \-        \-     9,194       integration_drop
66     release 1.3 at 73a33d3      power         \-        \-       \-      \-        \-     9,107       integration_drop
67     release 1.1 at 6e61a4b      lock          \-        \-       \-      \-        \-     \-          integration_drop
68     release 1.2 at 777a50c      lock          \-        \-       \-      \-        \-     \-          integration_drop
69     release 1.3 at 73a33d3      lock          \-        \-       \-      \-        \-     \-          integration_drop
70     release 1.3, run 66         power         \-        \-       \-      \-        \-     9,107       integration_drop
71     release 1.3 sources         bench         \-        \-       \-      \-        \-     \-          integration_drop
72     slave region, 47,815 cells  7_groute      \-        \-       \-      \-, 2     \-     \-          integration_drop
73     slave region, 47,815 cells  7_groute      \-        \-       \-      \-, 2     \-     \-          integration_drop
74     slave region, 47,815 cells  final         +0.065    0        +0.010  2, 0      0      9,097       integration_drop
75     run 74                      power         \-        \-       \-      \-        \-     9,097       integration_drop
76     run 74                      sign-off      \-        \-       \-      \-        \-     9,097       integration_drop
77     slave region, 47,815 cells  7_groute      \-        \-       \-      \-, 1     \-     \-          integration_drop
78     slave region, 47,815 cells  sign-off      +0.065    0        +0.010  2, 0      0      9,097       integration_drop
79     release 1.3 at 73a33d3      power, ir     \-        \-       \-      \-        \-     9,107       integration_drop
80     run 78                      release       +0.065    0        +0.010  \-        0      9,097       integration_drop
81     slave region, cells held    7_groute      \-        \-       \-      \-, 1     \-     \-          integration_drop
82     slave region, cells held    final         +0.040    0        +0.011  4, 0      0      \-          integration_drop
83     slave region, cells held    sign-off      +0.040    0        +0.011  4, 0      0      9,107       integration_drop
84     run 83 at 3389ca9           electrical    \-        \-       \-      \-        \-     9,107       integration_drop
85     slave region, 47,815 cells  sign-off      +0.065    0        +0.010  2, 0      0      9,097       integration_drop
86     test_mode free, all stages  7_groute      \-        \-       \-      1, 2      \-     \-          integration_drop
87     test_mode free, routed      final         +0.033    0        +0.012  4, 0      0      9,107       integration_drop
88     test_mode free, routed      sign-off      +0.040    0        +0.011  4, 0      0      9,107       integration_drop
89     run 88                      release       +0.040    0        +0.011  \-        0      9,107       integration_drop
90     test_mode free everywhere   7_groute      \-        \-       \-      0, 2      \-     \-          compact_derivative
91     match banks on gcells       final         +0.043    0        +0.012  0, 0      0      \-          compact_derivative
92     late branches, BUFx4        final         +0.037    0        +0.012  0, 0      0      \-          compact_derivative
93     memories on gcells          final         +0.044    0        +0.013  2, 0      0      \-          compact_derivative
94     compact, first floorplan    4_place       \-        \-       \-      \-        \-     \-          compact_derivative
95     compact, region rule        final         +0.019    0        +0.013  25, 0     0      \-          compact_derivative
96     compact, late branches      7_groute      \-        \-       \-      36, 37    \-     \-          compact_derivative
97     compact, M6 0.288, M7 1.6   7_groute      \-        \-       \-      30, 27    \-     \-          compact_derivative
98     compact, memories 10 um up  7_groute      \-        \-       \-      40, 46    \-     \-          compact_derivative
99     compact, macro straps       7_groute      \-        \-       \-      9, 16     \-     \-          compact_derivative
100    compact, core M5 10.8 um    7_groute      \-        \-       \-      1, 3      \-     \-          compact_derivative
101    compact, stacks, annealing  final         +0.039    0        +0.011  2, 0      0      \-          compact_derivative
102    compact, late margin 20     final         +0.046    0        +0.010  0, 0      0      \-          compact_derivative
103    base at ad220ca             sign-off      +0.041    0        +0.012  2, 0      0      9,097       compact_derivative
104    compact at ad220ca          sign-off      +0.038    0        +0.009  0, 0      36     9,181       compact_derivative
105    compact at 3e37ffb          sign-off      +0.036    0        +0.008  2, 0      0      9,198       compact_derivative
106    base at 7fc1c8e             final         +0.044    0        +0.013  2, 0      0      \-          compact_derivative
107    run 103 at 4616ede          release       +0.041    0        +0.012  \-        0      9,097       compact_derivative
108    compact, core M5 at 3.0 um  drop, power   \-        \-       \-      2, 0      0      \-          compact_derivative
109    compact, core M5 at 5.4 um  power, ir     +0.058    0        +0.010  3, 0      0      \-          compact_derivative
110    compact, Vt swaps in place  sign-off      +0.040    0        +0.009  3, 0      0      9,123       compact_derivative
111    base at 4a7296f             sign-off      +0.041    0        +0.012  2, 0      0      9,097       compact_derivative
112    compact at 4a7296f          sign-off      +0.040    0        +0.009  3, 0      0      9,123       compact_derivative
113    run 111 at 788df92          release       +0.041    0        +0.012  \-        0      9,097       compact_derivative
114    run 112 at 788df92          release       +0.040    0        +0.009  \-        0      9,123       compact_derivative
115    compact, release 1.5 flow   7_groute      \-        \-       \-      \-, 2     \-     \-          core_reset
116    compact, far corners up     9_finish      \-        \-       \-      4, 0      \-     \-          core_reset
117a   base, spares held in DPL    7_groute      \-        \-       \-      \-, 1     \-     \-          core_reset
117b   compact, as 117a            9_finish      \-        \-       \-      \-, 0     \-     \-          core_reset
118    compact, spares held, CTS   7_groute      \-        \-       \-      3, 6      \-     \-          core_reset
119    compact, M2 at 0.15         7_groute      \-        \-       \-      3, 2      \-     \-          core_reset
120    compact, M2 and M3 at 0.15  final         +0.049    0        +0.010  2, 0      0      9,144       core_reset
121    base at 39e4786             sign-off      +0.037    0        +0.011  1, 0      0      9,125       core_reset
122    compact at 39e4786          sign-off      +0.061    0        +0.009  2, 0      0      9,144       core_reset
125    release 1.5 at 060b69e      final, power  +0.040    0        +0.009  \-        0      9,123       core_reset
126    compact, spares free, CTS   6_cts         \-        \-       \-      \-        \-     \-          core_reset
127    compact, placement at 0.20  7_groute      \-        \-       \-      4, 2      \-     \-          core_reset
128    as 127, recovery at 30 ps   power         +0.048    0        +0.011  4, 0      0      \-          core_reset
129    run 120, recovery at 30 ps  7_groute      \-        \-       \-      2, 2      \-     \-          core_reset
130    run 128, swaps at 32, 30    final         \-        \-       \-      \-        \-     \-          core_reset
131    run 128, clock slew 45, 42  7_groute      \-        \-       \-      \-        \-     \-          core_reset
132    run 128, clock slew 56, 52  final         \-        \-       \-      1, 0      \-     \-          core_reset
133    run 128, recovery at 25 ps  7_groute      \-        \-       \-      4, 2      \-     \-          core_reset
134    base, high-effort build     7_groute      \-        \-       \-      5, 3      \-     \-          core_reset
135    134, annealing passes       7_groute      \-        \-       \-      5, 6      \-     \-          core_reset
136    134, rail stacks on tracks  power         +0.043    0        +0.011  0, 0      0      \-          core_reset
137    compact, high-effort build  power         +0.045    0        +0.011  1, 0      0      \-          core_reset
138    137, routed swap at 30 ps   final         \-        \-       \-      \-        \-     \-          core_reset
139    137, recovery at 30 ps      power         +0.047    0        +0.006  \-        0      \-          core_reset
140    137, port capture early     power         +0.051    0        -0.002  \-        0      \-          core_reset
141    137, release 1.5 routing    7_groute      \-        \-       \-      2, 3      \-     \-          core_reset
142    137, HB1 to HB4, all        7_groute      \-        \-       \-      0, 2      \-     \-          core_reset
143    137, HB1 to HB4, tree       7_groute      \-        \-       \-      0, 1      \-     \-          core_reset
144    137, HB1 and HB2, tree      power         +0.053    0        +0.007  \-        0      \-          core_reset
145    144, HB in global route     7_groute      \-        \-       \-      2, 2      \-     \-          core_reset
146    base at 778c03e             sign-off      +0.043    0        +0.011  0, 0      0      \-          core_reset
147    base, reset select cells    power         -0.116    \-       +0.012  0, 0      0      \-          core_reset
148    compact, as 147             power         +0.003    0        +0.007  0, 0      0      \-          core_reset
149    base, header gate apart     7_groute      \-        \-       \-      2, 1      \-     \-          core_reset
150    149, annealing passes       power         +0.030    0        +0.008  2, 0      0      \-          core_reset
151    compact, as 149             7_groute      \-        \-       \-      0, 2      \-     \-          core_reset
152    151, HB in global route     7_groute      \-        \-       \-      0, 3      \-     \-          core_reset
153    151, far keep-out raised    7_groute      \-        \-       \-      2, 1      \-     \-          core_reset
154    151, M3 keeps back 0.10     slack         \-        \-       -0.008  4, 0      0      \-          core_reset
155    153, far keep-out widened   final         \-        \-       \-      1, 0      0      \-          core_reset
156    base at d0aebdc             sign-off      +0.030    0        +0.008  2, 0      0      9,064       core_reset
157    154, routed hold at 8 ps    8_eco         \-        \-       \-      \-        \-     \-          core_reset
158    154, port buffers held      power         +0.040    0        +0.011  1, 0      0      \-          core_reset
159    158, HB in global route     power         +0.041    0        +0.008  1, 0      0      \-          core_reset
160    159, recovery at 35 ps      power         +0.044    0        +0.009  \-        0      \-          core_reset
161    159, no recovery            7_groute      \-        \-       \-      1, 2      \-     \-          core_reset
162    compact at 13eb8b8          sign-off      +0.041    0        +0.008  1, 0      0      9,073       core_reset
163    159, RVT tree sink buffers  power         +0.041    0        +0.012  \-, 0     1      \-          core_reset
164    159, leaf buffers to RVT    power         +0.032    0        +0.010  0, 0      0      \-          core_reset
165    base at 52f7c99             sign-off      +0.030    0        +0.008  2, 0      0      9,064       core_reset
166    compact at 52f7c99          sign-off      +0.032    0        +0.010  0, 0      0      9,099       core_reset
167    compact at 37a2512          sign-off      \-        \-       \-      0, 0      0      \-          core_reset
168    164, clk's leaves alone     slack         +0.034    0        -0.002  1, 0      0      \-          core_reset
169    168, test-mode hold routed  8_eco         \-        \-       \-      1, 0      0      \-          core_reset
170    compact at 1895778          sign-off      +0.034    0        +0.009  1, 0      0      9,076       core_reset
=====  ==========================  ============  ========  =======  ======  ========  =====  ==========  =============================

Table 2 lists the records of changes that are not layout runs, each with the
run or commit that its figures come from.

=============================  ===============================================================  ==================
Record                         Change                                                           Figures from
=============================  ===============================================================  ==================
constraint_reader              every mode's constraints read through the flow's query check     run 22
content_stamps                 stages redone when their inputs' content changes                 stand-in tools
tool_presence                  the tool check behind the make include                           CI at 26d9ee1
utilization                    the layout's own utilization figure                              runs 22 and 24
drop_maps                      shared drop code, functional and shift drop at 1.25x             run 22
final_netlist_scan_bist        scan shift and memory BIST on the final netlist, planted fault   run 24
bench_clock_ratios             the bench at nine clock-period pairs, same-cycle rules, faults   make bench-ratios at 337d184
integration_drop               one workload course, window, bench holes, late synchronizers     runs 64 to 71, bench-ratios at ce50811
=============================  ===============================================================  ==================
