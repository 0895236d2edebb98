..
   ==========================================================================
   design_review.rst : review findings on the plan and their cover
   ==========================================================================

======================
Design review findings
======================

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it. A second reading of the plan and the
requirements later gave six more cases, the plan of the 1.2 GHz speed grade
was reviewed against the requirements and release 1.1, the plan of the power
recovery of release 1.3 against release 1.2, and the plans of the
integration drop and of the compact derivative against releases 1.3 and 1.4.
Each finding below was shown with a failing case. The plan and the interface
specification carry every fix, and each row names the bench run
(``+test=NAME`` of the top-level testbench), the flow step or the script
that covers it.

1 First review
==============

Table 1 lists the findings of the first review.

Table 1. First review

====  ==========================================  ========  ==========================================  ==========================================
ID    Failing case                                Severity  Fix                                         Cover
====  ==========================================  ========  ==========================================  ==========================================
R1    With lookups in rows 0 and 1 every match    serious   A pending command to a match or action      ``tables``: commands to every match and
      and action bank is read on every edge, so             bank makes the distributor load no          action bank and instruction memory under
      a table command never finds a free cycle              context until it completes, so the banks    the workload's traffic, wait within the
      and holds the bus, and the run bit cannot             free up within about 14 cycles; register    bound, no header lost or reordered, later
      be cleared                                            accesses never wait on a macro              packets see the new entry; ``workload``
                                                                                                        still gives 2.0 cycles per packet
R2    Three processors leave one lookup row,      serious   The RTL accepts 4 and 5 and stops           Elaboration stops at 3 and 6 (checked in
      which falls only in even cycles, so no                elaboration otherwise; the count is the     Verilator and synthesis); ``workload``
      lookup can issue every cycle                          one nearer 50,000 cells (5)                 issues one lookup every cycle at N = 5
R3    With the fabric reset synchronized inside   serious   The fabric domain takes ``ahb_hresetn``     ``fabric_reset``: a transfer in the first
      the fabric domain, a transfer in the first            directly as a synchronous reset; only its   ``hclk`` cycle after the reset, and a
      ``hclk`` cycle after reset ends OKAY and              copy into the core is synchronized          reset in mid-traffic with a table command
      is dropped                                                                                        in flight
R4    Scan groups by whole unit cannot balance    serious   Groups are assigned by register slice:      Scan balance in the floorplan and scan
      within 5%, since the output buffer alone              output-buffer entries and context gates     check on the synthesized and the stitched
      exceeds a group                                       spread over the four group clocks           netlists
R5    The grid had no budget; scaled drop at      serious   Bumps fixed at (25 + 50i, 25 + 50j) um,     Static drop estimate on the floorplan
      1.25 times 3 W/mm2 is about 3.25%                     straps on M8 and M9 sized from the trial    database with the grid and bump sources,
                                                            netlist's power, 0.2% for M1 to M7          then sign-off's drop check
R6    The first outline gave 58.9% and the        serious   Core about 221 x 158 um from the first      Utilization and region densities in the
      south band 71% before the clock tree                  synthesis, fixed at RTL freeze; pockets     floorplan check on the placed design;
                                                            below the action banks take bank logic      congestion at global placement
R7    Group gates opened by ``scan_en`` shift     serious   Group gate test enables tied low, enable    ``scan``: ``scan_phase`` toggles once in
      every chain at 1 GHz; a phase counter                 (not ``test_mode``) or (phase = k); the     four ``clk`` cycles; netlist scan shift
      behind a group gate stops                             counter runs on the ungated clock           simulation counts the group pulses
R8    The load and capture edges were stated      minor     Load at the edge that opens step 0,         ``pipeline``: back-to-back packets into
      two ways, so a row-0 lookup could key on              capture at the edge that closes step        one context with rows 0 and 4 and
      the previous packet                                   ``4N - 1``                                  different key words
====  ==========================================  ========  ==========================================  ==========================================

2 Second review
===============

Table 2 lists the cases of the second reading.

Table 2. Second review

====  ==========================================  ========  ==========================================  ==========================================
ID    Failing case                                Severity  Fix                                         Cover
====  ==========================================  ========  ==========================================  ==========================================
S1    ``scan_en`` has a 1 ns window between       serious   One registered copy of ``scan_en`` a        Capture-mode timing of the copies and
      group 3's last shift edge and group 0's               group, each taken at its own group's        their fan-out; netlist scan shift
      capture edge, narrower than its port                  edge from the previous group's copy         simulation with a shift-to-capture
      budget and fan-out tree                                                                           change
S2    The tester cannot know which ``clk`` edge   serious   Output ``scan_phase`` toggles at every      ``scan``; netlist scan shift simulation
      is group 0's, since the release of                    ``scan_clk0`` edge in test mode; the        starts from ``scan_phase``
      ``rst_n`` fixes the phase only to one                 phase counter is cleared by the
      cycle                                                 synchronized reset outside test mode
                                                            only
S3    Two dependent actions (rows 0 and 3) give   serious   Operands are captured at ``r + 9`` and see  ``pipeline``: rows 0 and 3, the second
      either result depending on an unstated                exactly the writes of earlier edges         action reads the first one's result
      operand edge
S4    A lookup can see a half-written entry       serious   Entries are written whole from              ``tables``: entries replaced under
      while software writes it word by word                 ``TBL_DATA0`` to ``TBL_DATA3`` by one       traffic, each packet sees the old or the
                                                            ``TBL_CMD``                                 new entry whole
S5    A core reset between two header beats       serious   A beat with ``hdr_in_last`` high is         ``core_reset``: the parser holds beat 1
      pairs the held beat 1 with the next                   discarded when beat 0 is expected; the      across the reset, it is dropped and the
      header's beat 0 forever                               next beat on ``hdr_out_`` after a reset     next header is correct
                                                            is a beat 0
S6    With lookups in rows 0 to 3 one empty       serious   The distributor loads nothing while a       ``conflict``: a table command under the
      slot frees no bank cycle, so a table                  match or action command is pending, for     conflicting schedule completes within
      command waits forever                                 any schedule                                the bound
====  ==========================================  ========  ==========================================  ==========================================

3 Speed grade review
====================

The review of the 1.2 GHz speed grade found three faults in the documents,
the own checks and the sign-off configuration. Table 3 lists them.

Table 3. Speed grade review

====  ==========================================  ========  ==========================================  ==========================================
ID    Failing case                                Severity  Fix                                         Cover
====  ==========================================  ========  ==========================================  ==========================================
G1    The integration notes state the block's     serious   The notes give release 1.1's share as       Own ``func-ir`` and sign-off's ``ir`` on
      share of the chip's 3% drop from 1.0 GHz              1.1's and take release 1.2's from the 1.2   run 45's layout (1.86% at 1.25 times;
      figures, at least 1.2 points left to the              release run, and their clock table by       1.70% at 102.2 mW, 2.12% at 1.25 times,
      chip. At 1.2 GHz the power scales from 85             mode says that the tester drives ``clk``    0.88 points left to the chip)
      to about 102 mW and the drop at 1.25                  at 1.0 GHz in shift and capture
      times to about 2.1%, which leaves about
      0.9 points
G2    The own functional drop check runs the      moderate  The check passes the design's core period   ``make func-ir``, whose log gives the
      workload bench at its default 1.0 ns, so              to the workload run, scales each macro's    period used, and the fault
      the cells' activity stays that of 1.0 GHz             read power from its energy per read, and    ``func-ir-period`` of ``make
      and the drop is under-reported at 1.2 GHz             prints the period in its log                check-faults`` (the workload at 1.0 ns),
                                                                                                        on which ``func-ir`` must fail
G3    A goal takes no reason key, and an          minor     The reason of the period goal is a comment  ``signoff validate
      unknown key ends the run SIGNOFF ERROR,               above it in ``signoff/mau_cluster.toml``    signoff/mau_cluster.toml``
      so the period goal cannot carry its                   (commit aa52d75)
      reason as a key
====  ==========================================  ========  ==========================================  ==========================================

4 Power recovery review
=======================

The review of release 1.3's plan, which lowers the functional power of the
1.2 GHz grade on the same outline, pins and clock, found five faults.
Table 4 lists them. The run record "Functional power of the 1.2 GHz grade"
gives the runs.

Table 4. Power recovery review

====  ==========================================  ========  ==========================================  ==========================================
ID    Failing case                                Severity  Fix                                         Cover
====  ==========================================  ========  ==========================================  ==========================================
P1    Sign-off's 102.2 mW averages the whole      serious   Sign-off's power window is set to steady    ``make power-window`` (sign-off's run in
      workload run, BIST and loading included.              traffic in sign-off's own run, 19,450 to    Verilator: 2,158 cycles, 1,079 headers,
      The own check gives the cells 28.0 mW                 21,250 ns; the own drop check takes the     every bank read in every cycle), failing
      over steady traffic against sign-off's                same span of steady traffic in its own      on windows over the BIST and the drain;
      18.2 mW, so traffic is nearer 112 mW and              run. A first window read from the           ``func-ir`` and its fault
      the chip keeps about 0.67 points, not                 project's simulator held no traffic in      ``func-ir-window``; run 59: release 1.2
      0.88                                                  sign-off's run (runs 47 and 55), since      at 112.69 mW, 1.82% at 1x, 0.72 points
                                                            the two simulators draw the bench's         left to the chip
                                                            tables in another order
P2    Gating only registers with a load enable    serious   The processors' stage registers are gated   Run 60: the gated groups fall from 7.92
      reaches about 600 flip-flops, at most                 by their stage's valid bit (20% of the      to 2.32 mW with their gates, and the
      about 1.55 mW, short of the target                    cycles in steady traffic), besides the      cells from 27.52 to 18.16 mW (-34%);
                                                            command-only groups: 4,400 registers        goal ``cell_power_mw`` at most 23.39 mW
                                                            behind 50 gates                             in run 61
P3    The chip balances its trees to the          serious   The changes are stated in the integration   ``scripts/tree_insertion.py`` on the
      block's insertion delay. Shortened by                 and release notes as ones that the chip     views against release 1.2's; port
      80 ps, the block's registers would clock              must rebalance to, with the views'          budgets follow the routed tree's mean
      80 ps early at the chip, and the header               figures against release 1.2's (``clk``      arrival, and setup at SS in run 61
      ports fall to about -15 ps with the                   50 to 59 ps earlier at SS, ``hclk`` 43 ps
      neighbours' full budgets                              later)
P4    A slack rule for RVT also catches cells     moderate  No Vt swap was made: its budget was at      \- (no swap, so no exclusion list or hold
      that are LVT by design: synchronizer                  most 0.05 mW (run 60). A later swap must    check after it)
      flops, clock buffers and gates, where                 leave out clock-network cells, clock
      three swapped buffers add 10 to 19 ps at              gates, synchronizer flops and spare cells
      FF against +10 ps of hold                             by name, and check hold at FF in every
                                                            mode
P5    Every core flip-flop has a synchronous      moderate  Each gate in front of registers with a      ``core_reset`` on the RTL and in sign-off's
      reset, so a gate opened only by its load              reset also opens from ``reset_open``, a     gate-level runs; bench fault
      condition stops the clock in reset, and               local registered copy of the core reset;    ``gate_without_reset`` caught by
      the reset never reaches the schedule rows             the gate enables are timed in every mode    ``core_reset``; every gate's ``ENA`` a
      and counters                                                                                      timed endpoint in all four modes of run
                                                                                                        61's timing audit
====  ==========================================  ========  ==========================================  ==========================================

5 Integration drop review
=========================

The review of release 1.4's plan, which keeps release 1.3's RTL, outline,
pins and clocks, gives the workload one course, closes two bench holes and
puts the fabric interface back at its pins, found five faults. Table 5
lists them. The run record "Integration drop of the clock-gated grade"
gives the runs. For I5, the fifth placement attempt held every other cell
during the region's pass and brought ``clk`` within 10 ps, but its
sign-off failed on the slew of ``test_mode``'s tree (run 83), which the
flow's timer did not see while the constraints held the port constant. The
sixth attempt repairs that tree on the routed layout with the port free,
and is the release (run 88).

Table 5. Integration drop review

====  ==========================================  ========  ==========================================  ==========================================
ID    Failing case                                Severity  Fix                                         Cover
====  ==========================================  ========  ==========================================  ==========================================
I1    Every bus transfer drew its burst and       serious   The course was traced first: six causes,    ``make power-window`` on the RTL and the
      protection fields from the table stream,              five in how Verilator ran the bench (the    final netlist, failing unless both take
      so the number of status polls moved every             seed without the test's name, a negative    one course; the course table of the run
      table, and the netlist with the                       literal, arguments and ``?:`` arms, a       record: 86 table commands and the first
      platform's cell models took a third                   queue that kept one entry) and the          header in at 10,351.191 ns in both
      course (180 table commands), so a window              platform's register models, which took      simulators, on the RTL and both
      check on the netlist would fail                       new data in both flops of a synchronizer    netlists; sign-off's activity run gives
                                                            at one edge. Each draw is a statement of    the same course (runs 66 and 70)
                                                            its own, bus fields draw from a stream of
                                                            their own, and the window is read again
                                                            from sign-off's counts, 10,450 to
                                                            12,250 ns
I2    A bench change and a placement change in    serious   The bench landed first. Both releases       Runs 65 and 66 (27.49 and 18.03 mW of
      one release fall in one 2% band of                    were measured again over the new window     cells); run 70 repeats run 66 to the last
      cells' power, and the goal rests on the               on their own layouts, the goals follow      digit after the DROP_COUNT and
      old workload                                          them (at most 23.36 and 18.38 mW), and      late-synchronizer changes; goals in the
                                                            each later bench change is followed by      sign-off run
                                                            sign-off's power alone on release 1.3's
                                                            layout
I3    A delay bound onto a synchronizer's first   serious   ``make late-sync`` runs the twelve runs     84 of 84 runs pass; planted fault
      flop has no instance in the flat                      with each of the seven synchronizers late   ``late_sync_read_window`` in ``make
      netlists, and six more runs in the list               in turn, on the RTL alone, outside          check-faults``; ``DROP_COUNT`` rule in
      would add half to CI's bench time                     sign-off and CI; the bench's notes say      the conflict run, planted fault
                                                            that netlists are not run with it           ``drop_event_wins`` in ``make
                                                                                                        bench-faults``
I4    With the bench and model out of the lock,   moderate  The lock check was run again at each        Runs 67 to 69: the lock check passes at
      the notes on the lock check at release                release commit                              6e61a4b (1.1), 777a50c (1.2) and
      1.1's and 1.2's commits go out of date                                                            73a33d3 (1.3)
I5    A region at the south centre sits on the    moderate  The slave's region leaves a window at the   ``scripts/tree_insertion.py`` on the
      clock pins and could push out the clock               clock pins with a region of its own for     views against releases 1.2 and 1.3;
      root and group gates, moving ``clk``'s                the fabric clock mux and the group gates,   sign-off's drop
      insertion delay; the drop share moves                 and both regions go after placement. The
      with the layout                                       other cells are held during the region's
                                                            pass. ``clk`` moves by -6.1 / -2.0 ps at
                                                            SS, within the 10 ps bound; ``hclk``'s
                                                            fall and the drop share (0.87 points) are
                                                            published
====  ==========================================  ========  ==========================================  ==========================================

6 Compact derivative review
===========================

The plan of the compact derivative keeps release 1.4's RTL, bench, clocks
and targets on a 1.4:1 outline at 65% utilization. It was reviewed against
its budgets by reading the requirements, the plan, both limits files, the
floorplan settings and checks, and release 1.4's records. Table 6 lists the
findings.

Table 6. Compact derivative review

====  ==========================================  ========  ==========================================  ==========================================
ID    Failing case                                Severity  Fix                                         Cover
====  ==========================================  ========  ==========================================  ==========================================
C1    Four bank pairs of 44.94 um on a 205 um     serious   The pair channel narrows to 10.25 um, so    The floorplan stage's macro check passes
      core leave three gaps of 8.4 um, under the            the gaps are 10.08 um and both stay over    on the compact outline; the floorplan
      10 um channel minimum, and a core wide                10 um on the site grid; the channels hold   check's region densities at global
      enough for 10 um gaps breaks the outline              the compare and action read, the pockets    placement (channels 35 to 38%, gaps 41%,
                                                            the bank side of the crossbar               pockets 49%, limit 60%); global route with
                                                                                                        no overflow after repair
C2    The floorplan check passes 56% alone, so    serious   The check reads the level's outline and     ``make check`` on both levels in CI;
      the compact's 65% fails CI on a correct               utilization target from its settings file   ``floorplan-other-level`` in ``make check-
      layout                                                                                            faults``, where the base layout against
                                                                                                        the compact's target fails on outline and
                                                                                                        utilization
C3    With 6 bumps a rail and no bump column      serious   The compact's limits hold its drop to       Drop estimate of both rails on the compact
      east of x 175 um, the drop scaled from the            1.84% at 1x. The bumps start at (10.5, 25)  floorplan and on routed layouts (the run
      base is near 2.0% at 1x, which leaves the             um for five columns, straps over the        record's Tables 3 and 3a); sign-off's drop
      chip 0.5 points; the estimate was of VSS              macros take the banks off the worst list,   (1.28% VDD, 1.55% VSS at 1x, run 112) and
      alone                                                 and both rails were estimated before the    the own functional and shift checks of
                                                            outline was fixed. The core's M5 straps     both rails on the compact layout
                                                            keep the base's 5.4 um pitch, so that rows
                                                            that end at a macro's halo reach a strap
C4    The spare reach of 25.4 um was release      moderate  Reach within the spare stage's own 30 um    The spare stage's reach figure on both
      1.4's figure, tighter than the stage's                                                            layouts
      rule of 30 um
C5    The insertion-delay caps were release       moderate  The latest register's insertion delay is    ``scripts/tree_insertion.py`` on both
      1.4's results, 1.5 to 20 ps under its own             at most 10 ps over release 1.4's at each    levels' views; the changes over 10 ps are
      targets, while the compact builds both                corner, and every change over 10 ps is      in the integration notes
      trees anew                                            published
====  ==========================================  ========  ==========================================  ==========================================
