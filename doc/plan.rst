..
   ==========================================================================
   plan.rst : implementation plan of mau_cluster
   ==========================================================================

==========================
mau_cluster implementation
==========================

The cluster is one of the 80 match-action processor clusters of a 12.8 Tb/s
switch, 40 in each direction. It takes 256-bit packet header vectors from
the parser, runs each through a compiled match-action schedule on one of
five processors, and returns the updated vectors in order to the deparser.
Packet bodies bypass it. The block is one flat ASAP7 layout with about
50,000 standard cells and thirteen SRAM macros. Release 1.1 was signed off
with a 1.0 GHz core clock. Release 1.2 lays out the same block, on the same
outline and pins, as a 1.2 GHz speed grade, with the core clock at 0.833 ns
in functional and BIST mode. Release 1.3 is the same grade on the same
outline, pins and clock, with the processors' stage registers and the
command-only registers behind clock gates, for a third less power in the
cells over steady traffic (section 6.1). Release 1.4 keeps that grade and
puts the AHB-Lite slave back at its pins, release 1.5 adds a compact
derivative of the same netlist on a smaller outline (section 9), and
release 1.6 mends the core reset in test mode and its assertion (section
4.3). The
block's behaviour at the ports and registers is given in the interface
specification. This plan gives the structure, the clocking, the floorplan
and the budgets from which the layout is built.

The match-action organisation follows "dRMT: Disaggregated Programmable
Switching" (the slides "dRMT Architecture", "Match-Action Processor" and
"Crossbar choices"): processors replay a compiled schedule and reach shared
match and action memories through a one-to-many segment crossbar, instead of
owning a pipeline stage each.

1 Structure
===========

1.1 Units
---------

The RTL has one module per file. Table 1 lists the units in data-flow
order.

Table 1. Units

=================  =====  ==========================================================
Unit               Count  Function
=================  =====  ==========================================================
distributor        1      frames beats, admits headers against output-buffer credits,
                          loads the processor whose slot comes next
processor          5      two 256-bit contexts behind clock gates, key crossbar,
                          hash, lookup request, instruction memory, operand
                          crossbar, four 16-bit ALUs, writeback crossbar
schedule_table     1      ten rows, read by every processor two cycles apart
match_crossbar     1      one lookup a cycle to all four banks, lowest processor
                          wins, result and action data of the lowest hit way back
bank_pair          4      exact-match way (256x128) and its action bank (256x64)
                          with the compare and the action read
collector          1      output buffer of twelve headers, in-order send in two beats
register_block     1      core registers, counters, table command control
table_engine       1      table reads and writes in free macro cycles
ahb_slave          1      AHB-Lite slave on the fabric clock and its crossing
mbist              1      March C- over all thirteen macros
clock_reset        1      reset synchronizers, group clock gates and phase counter,
                          scan enable copies, fabric test clock multiplexer
=================  =====  ==========================================================

Kit cells appear only in the wrappers: ``clock_gate``, ``clock_mux``,
``sync_2ff``, ``sram_match``, ``sram_action`` and ``sram_instr``. Each SRAM
wrapper holds its macro and the one input multiplexer through which the
BIST, the lookups and the table commands reach it, with that priority.

1.2 Processor count
-------------------

``NUM_PROCESSORS`` sets the size, and the RTL accepts only 4 and 5. With a
schedule window of ``4N`` cycles and a writeback at ``r + 11``, rows 0 to
``4N - 12`` can hold lookups. One even and one odd row are needed to issue a
lookup in every cycle, which three processors cannot give. The count was
chosen at the first synthesis of the whole top as the one nearer 50,000
cells. Table 2 gives both counts, from the same RTL and synthesis script.

Table 2. Processor count at the first synthesis

==============  ======  ==========  ===========  ==================
Processors      Cells   Registers   Area (um2)   Macros
==============  ======  ==========  ===========  ==================
4               37,076  9,549       \-           12
5               46,605  11,433      17,122       13
==============  ======  ==========  ===========  ==================

Five processors stand nearer 50,000 cells, so ``NUM_PROCESSORS`` is 5. The
fifth processor adds a thirteenth macro (its instruction memory), a fifth
column in the south band and two output-buffer entries. The schedule table
has ten rows, and rows 0 to 8 can hold lookups.

2 Pipeline
==========

Table 3 gives the registers of a lookup issued at row ``r``. Edges count from
the edge that loads the packet (its step 0). The match latency (key register
to result register) is 4 and the action latency (result register to header
write) is 6, and neither can change, because compiled schedules depend on
them.

Table 3. Lookup pipeline

=====  =====================================================  ================
Edge   Register                                               Unit
=====  =====================================================  ================
r+1    key register (key crossbar output, table ID)           processor
r+2    request register (hash index, table ID, key)           processor
r+3    match SRAM input, compare registers                    bank pair
r+4    bank result (hit, pointers), action SRAM input         bank pair
r+5    result register (hit, instruction pointer)             processor
r+6    instruction memory input, action data of the hit way   processor, xbar
r+7    instruction word, action data                          processor
r+8    decoded selects and write enables                      processor
r+9    operands A and B                                       processor
r+10   ALU results                                            processor
r+11   header words written                                   processor
=====  =====================================================  ================

The crossbar picks the winning request in cycle ``r + 2`` and the lowest hit
way in cycle ``r + 4`` with shallow logic, so each of these cycles has most of
its period for the wires between the bank band and the processor row.

3 Memories
==========

Table 4 lists the macros. All are the ASAP7 platform's fakeram views, whose
Liberty is typical only (218 ps clock to output, 50 ps setup and hold), so
sign-off derates them by 10% and every figure that rests on them is an
estimate. The project has its own behavioural model of each, because the kit's
either lacks one or ORs the written data into the word.

The specification gives each macro's read power at 1.0 GHz. A read takes
the same energy at any clock, so the power of a macro read in every cycle
scales with the clock, and Table 4 gives it at 1.2 GHz. The shift power is
that of the 250 MHz group clocks, which the grade does not change.

Table 4. Macros

=================  =====  ====================  =============  ===========  ===========  ======
Macro              Count  Role                  Size (um)      Read energy  At 1.2 GHz   Shift
=================  =====  ====================  =============  ===========  ===========  ======
fakeram_256x128    4      exact-match way       16.72 x 84.0   4.0 pJ       4.8 mW       0.2 mW
fakeram_256x64     4      action bank           16.72 x 42.0   2.5 pJ       3.0 mW       0.2 mW
fakeram7_128x64    5      instruction memory    16.72 x 21.6   1.5 pJ       1.8 mW       0.2 mW
=================  =====  ====================  =============  ===========  ===========  ======

The read power is the specification's at 1.0 GHz with each macro read in
every cycle, so 4.0, 2.5 and 1.5 pJ per read. The drop estimate of
``make ir`` and the own check ``func-ir`` take that energy once in every
period of ``clk`` in the functional constraints. The shift power is the
specification's own figure for shift mode.

A table command waits for a cycle in which no lookup uses its macro. A lookup
holds the match banks for one cycle and the action banks for the next, so a
schedule with a lookup in every cycle leaves no free cycle. While a command to
a match or action bank is pending, the distributor loads no context. The
packets already loaded issue their last lookup within eight cycles, and the
banks are free three cycles later, so the command finishes within about 14
``clk`` cycles of reaching the core, whatever the schedule. An instruction
memory is read at most twice in eight cycles and needs no such hold.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The core clock runs at 1.2 GHz in the func and bist modes. In shift and
capture the tester drives ``clk`` at 1.0 GHz, and the scan group clocks are
derived from it, so they keep the 4 ns period and the 1 ns stagger of
release 1.1. Release 1.1 ran ``clk`` at 1.0 ns in every mode. The constraints
take the core period of each mode from one setting of the clock file, and
every bound written as one core period follows it. Table 5 lists the clocks
by mode. Their names are those of the specification's limits.

Table 5. Clocks

=====================  =================================  =============  ======================
Clock                  Source                             func, bist     shift, capture
=====================  =================================  =============  ======================
clk                    port clk                           0.833 ns       1.0 ns, from the
                                                                         tester
hclk                   port hclk, asynchronous to clk     4.0 ns         4.0 ns, clocks nothing
scan_clk0..scan_clk3   group clock gate k, from clk       \-             4.0 ns, rising edge
                                                                         at k ns
=====================  =================================  =============  ======================

Every flip-flop on a chain belongs to one of four scan groups, fixed in the
RTL by the group clock that reaches it. Each group clock comes from its own
clock gate at the root of the core tree. The gate of group ``k`` is enabled by
(not ``test_mode``) or (phase = ``k``) and its test enable is tied low, so
``scan_en`` never opens it. A two-bit phase counter on the ungated ``clk``
steps the phase in test mode. The synchronized core reset clears it in func
and bist only. In test mode it keeps counting through a core reset, so that
every group gets the edges at which it takes the reset, and the groups keep
their sequence against the tester's cycle. ``scan_phase`` toggles at every
group 0 edge in test mode and shows the tester which edge is group 0's. It
has no reset, since it is held low outside test mode. The fabric flops take
group 2's clock through the test clock multiplexer.

4.2 Scan enable
---------------

``scan_en`` reaches the flip-flops through one registered copy for each
group. Group 0's copy samples the port at group 0's edge, and group ``k``'s
copy samples group ``k - 1``'s at group ``k``'s edge, 1 ns later. A change of
``scan_en`` thus reaches each group just after its own edge, and every group
sees the same number of shift edges. Without the copies, a port change would
have to fall in the 1 ns between group 3's edge and group 0's next edge, with
its whole fan-out tree inside it. The copy-to-copy paths and the paths from
each copy to its group are timed in capture mode, where ``scan_en`` is left
free.

4.3 Resets
----------

``rst_n`` passes a two-flop synchronizer on ``clk`` for both its assertion
and its release, so the core flip-flops take the reset at one clock edge, two
or three edges after the port changes. Only the gates of ``hdr_in_ready`` and
``hdr_out_valid`` take ``rst_n`` itself, so that both ports fall within a
cycle of it. Every core flip-flop has a synchronous reset, because ASAP7's
scan flip-flops have no asynchronous one. A reset that reached them between
clock edges could be taken by two flip-flops at different edges, and the
error flag of the bus handshake, whose reset action depends on the
acknowledge toggle, would then end a waiting transfer with OKAY.
``ahb_hresetn`` is released by the system synchronously to ``hclk``, as AHB
requires, so the fabric domain uses it directly as a synchronous reset and
can accept a transfer in the first ``hclk`` cycle after it. Each reset reaches the other domain only through a
two-flop synchronizer. In test mode both come straight from their ports and
act as synchronous resets at the next edge of every group clock, and the
tester holds them for at least four edges of each group. The core reset's
select between its synchronizer and the port is an instantiated AND-OR
pair, as the fabric clock's is: the header port gates read ``rst_n`` as
well, and synthesis otherwise may build one gate for both whose redundant
term leaves ``rst_n`` on the core reset net while ``test_mode`` holds it
off, which timing and the crossing check then read as ``rst_n`` reaching
every core register in functional mode.

4.4 Modes
---------

Table 6 gives the four modes. Each has its own constraint file.

Table 6. Modes

=======  ===========  =========  ===========================  ==========================
Mode     test_mode    scan_en    Clocks                       Activity
=======  ===========  =========  ===========================  ==========================
func     0            0          clk, hclk                    traffic and table loads
shift    1            1          scan_clk0..3                 chains shift, macros idle
capture  1            free       scan_clk0..3                 one capture pulse a group
bist     0            0          clk, hclk                    BIST owns every macro
=======  ===========  =========  ===========================  ==========================

4.5 Clock tree
--------------

The core tree is built once for all modes, with the four group clock gates on
its root net so that their branches are balanced with every gate open, as in
the functional mode. Its buffers are LVT ``BUFx4`` to ``BUFx12``, its wires
are estimated on M5, where it is routed, and its skew is bounded at 54 ps
(30 ps up to release 1.2). On the compact derivative the buffers that drive
the clock pins of ``clk``'s registers then take the RVT flavour in place,
which draws less power for each edge and arrives later; the fabric
registers' leaves stay LVT. The thirteen SRAM clock pins are kept off the
tree builder, which would give them a tree of their own clocked well before
the registers, and each is hung after it on the register tree by a buffer
beside its pin. That buffer is fed from the leaf's parent net or the net
above it, and sized, to bring the pin nearest the registers' mean arrival.
Table 7 gives the tree of the final layouts of release 1.0 (run 24),
release 1.1 (run 29), release 1.2 (run 45), release 1.3 (run 61) and
release 1.4 (run 88):
arrival, skew, slew and power from sign-off's reports, and the SRAM pins
read with the slow corner's extracted parasitics (``make sram-offsets``).
They were not read on the layout of release 1.1. The spare islands moved the
cells that the tree builder clusters, and its tree of release 1.1 arrives
35 ps earlier.

Release 1.2's tree arrived 80 ps later than release 1.1's. The tree builder
keeps 43 to 47 ps of the skew bound back for what legalizing and routing
may add, and at 30 ps it padded the whole tree by one level, 44 ps and
about 174 buffers, for a skew that routing and the derates undo anyway. The
bound is now 54 ps, above that reserve. The rest of the 80 ps lies in the
shorter period, the placement of the collector and processors, the spare
islands' legalization and the clock pin, which moved from x 141.6 to
78.4 um between releases 1.1 and 1.2 and stays there (section 5.4). The
chip balances its trees to the block's insertion delay, so a change of it
is stated for the chip (integration notes, section 1.3).

Table 7. Core clock tree, final layouts

=====================================  ===================  ===================  ===================  ===================  ===================
Figure                                 Release 1.0, run 24  Release 1.1, run 29  Release 1.2, run 45  Release 1.3, run 61  Release 1.4, run 88
=====================================  ===================  ===================  ===================  ===================  ===================
mean register arrival, SS / FF         264 ps / 155 ps      229 ps / 134 ps      309 ps / 182 ps      261 ps / 153 ps      258 ps / 152 ps
skew (sign-off's figure)               52 ps                54 ps                56 ps                46 ps                51 ps
clock slew, worst                      26 ps                29 ps                26 ps                27 ps                32 ps
SRAM pins against the registers' mean  -22 to +12 ps (SS)   \-                   -15 to +16 ps (SS)   -17 to +25 ps (SS)   -11 to +23 ps (SS)
clock tree power (sign-off)            4.2 mW               4.0 mW               5.3 mW               3.7 mW               3.6 mW
=====================================  ===================  ===================  ===================  ===================  ===================

The tree power of releases 1.0 to 1.2 is the average over the whole
workload run, and that of releases 1.3 and 1.4 over steady traffic alone
(section 6.1), where release 1.2's tree draws 5.8 mW. In release 1.4 the
AHB-Lite slave is placed beside its pins again (section 5.2), which brings
``hclk``'s mean arrival from 152 to 99 ps at SS. Every other cell is held
where the first placement put it during the slave's placement pass, so the
``clk`` tree spans 219 to 283 ps at SS in the timing views, within 10 ps of
release 1.3's 225 to 285 ps; left free, those cells moved by a mean of
7.2 um and the tree spanned 212 to 307 ps (integration notes, section 1.3).

In release 1.0 the SRAM paths kept at least 185 ps of setup at SS both ways,
so no offset of the SRAM clocks is kept as deliberate skew, and the hold
time of the SRAM inputs (50 ps in their Liberty) was met by 6 hold cells in
all. At 0.833 ns the first trial of release 1.2 kept 18 ps of setup out of
the SRAMs (into a BIST compare flag) and 47 ps into them, after the tree.

4.6 Scan chains
---------------

The 11,420 scan flip-flops form sixteen chains, four in each scan group.
The groups are set by the group clock that reaches each flop, so their
sizes follow the RTL (2,780 to 2,897 flops). The chains of one group are
balanced to within one flop and stitched by location after global
placement. The three registers of the BIST-end interrupt, which release 1.1
built in metal from spare flops off the chains, are on chain 6. Table 8
gives the chains of release 1.2 (run 45).

Table 8. Scan chains, final layout

=======  ========  ==========  ==========
Group    Chains    Flops       Per chain
=======  ========  ==========  ==========
0        0 to 3    2,852       713
1        4 to 7    2,897       724 to 725
2        8 to 11   2,891       722 to 723
3        12 to 15  2,780       695
=======  ========  ==========  ==========

The longest chain (725) is 4.3% longer than the shortest (695), inside the
specification's 5%. A shift takes 725 cycles of 4 ns, 2.9 us. No chain ends
on a synchronizer's first stage.

4.7 Crossings
-------------

``clk`` and ``hclk`` meet only at two-flop synchronizers and at words that a
synchronized handshake holds still. Each crossing path and each asynchronous
reset input is bounded by a maximum delay without clock latency and has no
hold check. A bound of one core period means the core period of the mode,
so it is 0.833 ns in func and bist. A held word thus settles within one core
period of the toggle that qualifies it, and the receiving side takes the
word only after that toggle has passed both stages of its synchronizer. The
fabric reset keeps its 2.2 ns outside the block, so its bound into the core
is 2.2 ns plus one core period. Table 9 gives the bounds by mode.

Table 9. Crossing bounds

=========================================  =======================  =============================
Path                                       func, bist               shift, capture
=========================================  =======================  =============================
clk to hclk and hclk to clk                0.833 ns                 not timed, since hclk clocks
                                                                    nothing
rst_n into the core                        0.833 ns                 1.0 ns
ahb_hresetn into the core clocks           3.033 ns (2.2 + 0.833)   3.2 ns (2.2 + 1.0)
scan_in, scan_out and scan_phase, idle     0.833 ns                 \- (2 ns port budget)
=========================================  =======================  =============================

``rst_n`` and the synchronized core reset both gate ``hdr_in_ready`` and
``hdr_out_valid`` at the ports. ``rst_n`` takes both low within the bound on
it, ahead of the clock edge at which the core takes the reset. The
synchronized reset falls only while ``rst_n`` already holds both ports low,
and its release cannot reach either port, because the registers behind both
gates are still low in the cycle after it. The assertions beside the gates
check both in every bench run, so the path from the synchronizer's second
flop to the two ports is false in func and bist.

4.8 Synchronizers
-----------------

Every synchronizer is a ``sync_2ff`` of two ``DFFHQNx1`` cells, instantiated
in LVT, the core reset's included. On the final layouts of release 1.6
(runs 156 and 162) timing repair left the core reset's first stage in RVT on
both levels and its second in SLVT on the base and LVT on the compact. The
fabric reset copy in ``clock_reset`` drives nothing and is left out. Table
10 lists the synchronizers by the clock that samples them.

Table 10. Synchronizers

=================================  ======================================  ======  ===========
Instance                           Crossing                                Clock   Cell
=================================  ======================================  ======  ===========
u_ahb_slave.u_request_sync         request toggle of a core transfer       clk     DFFHQNx1
u_ahb_slave.u_fabric_reset_sync    ahb_hresetn                             clk     DFFHQNx1
u_clock_reset.u_reset_sync         rst_n, both edges                       clk     DFFHQNx1
u_ahb_slave.u_acknowledge_sync     acknowledge toggle of a core transfer   hclk    DFFHQNx1
u_ahb_slave.u_irq_sync             interrupt level                         hclk    DFFHQNx1
u_clock_reset.u_core_reset_sync    core reset, to the fabric               hclk    DFFHQNx1
=================================  ======================================  ======  ===========

The first flop of a synchronizer has one period of its clock to resolve,
less its own clock-to-QN, the setup of the second flop and the 30 ps setup
uncertainty. Table 11 reads the two cell figures from the SS Liberty of the
kit (``asap7sc7p5t_SEQ_*_SS_nldm_220123.lib`` of each cell's Vt, 0.63 V,
100 C). Each is
the larger of the rise and fall entries at 20 ps of clock and data
transition and 2.88 fF of load, the third index of each table, which stands
for a first flop driving the second one beside it. The clock slew of the
final layouts is at most 29 ps (Table 7), and the entries at 40 ps of clock
transition add less than 4 ps to either sum. The 5% late derate adds about
4 ps more to the clock-to-QN, which the table leaves out.

Table 11. Resolution time of the core-clock synchronizers

=======================================  =================================  ==========  ====================
Figure                                   Liberty entry                      DFFHQNx1,   DFFHQNx1, RVT
                                                                            LVT         first, SLVT second
=======================================  =================================  ==========  ====================
clock-to-QN of the first flop            CLK to QN, cell_fall and           71.4 ps     95.8 ps
                                         cell_rise at 20 ps, 2.88 fF
setup of D of the second flop            setup_rising, D and CLK at 20 ps   12.2 ps     8.1 ps
resolution time at 1.0 ns                1,000 ps less the three figures    886 ps      866 ps
resolution time at 0.833 ns              833 ps less the three figures      719 ps      699 ps
=======================================  =================================  ==========  ====================

On both levels hold repair put a buffer between the two stages of the core
reset and request synchronizers, whose delay and the clock skew between the
stages also come off the resolution time. On the routed layouts of runs 121 and 122 the path from
the core reset synchronizer's first stage to its second had 687.8 ps (base)
and 683.9 ps (compact) of setup slack at SS and 0.833 ns, with a BUFx2 of
35.0 and 30.6 ps between them, by the router's timer; it was not measured
on the relaid layouts of runs 156 and 162.

The grade thus takes 167 ps from the resolution time of every synchronizer
on ``clk``. The synchronizers on ``hclk`` keep a 4.0 ns period in every mode
and 3,886 ps to resolve.

The kit gives no metastability time constant, so no MTBF is claimed for the
block. For one synchronizer the MTBF is exp(t\ :sub:`r` / tau) /
(T\ :sub:`w` f\ :sub:`clk` f\ :sub:`data`). Two assumptions are made here:
the window T\ :sub:`w` is 30 ps, the setup of 12.2 ps and the hold of
18.0 ps at the same entry, and the data changes at most once in two ``hclk``
cycles (125 MHz), far more often than a core transfer or a reset does. An
MTBF of 10,000 years, a yardstick and not a limit of the specification,
then needs tau of at most 17.2 ps at 0.833 ns, against 21.3 ps at 1.0 ns.
Whatever tau is, the grade divides the MTBF of each synchronizer on ``clk``
by 1.2 exp(167 ps / tau), which is about 2 x 10\ :sup:`7` at tau = 10 ps.

4.9 Port budgets
----------------

The port budgets stay in nanoseconds, because the delays of the parser, the
deparser and the fabric do not shrink with this block's clock. Each budget
counts from the mean clock arrival at the block's registers. At 0.833 ns
the header ports therefore take a larger share of the period, as Table 12
gives.

Table 12. Port budgets as a share of the period

============  ======  ==============================  ==========  ============
Interface     Budget  Clock in func and bist          Share       At 1.0 ns
============  ======  ==============================  ==========  ============
header in     400 ps  clk, 0.833 ns                   48%         40%
header out    450 ps  clk, 0.833 ns                   54%         45%
AHB-Lite      2.2 ns  hclk, 4.0 ns                    55%         55%
scan          2 ns    scan group clock, 4.0 ns        50%         50%
                      (shift and capture)
============  ======  ==============================  ==========  ============

After the 30 ps uncertainty, a header input has 403 ps from the west pins to
the setup of its first register, and a header output 353 ps from its last
register's clock to the east pins. In shift and capture the header ports
are timed against ``clk`` at 1.0 ns, as in release 1.1.

5 Floorplan
===========

5.1 Outline
-----------

The outline is a rectangle of 1.4:1, sized so that standard cells and macros
fill 56% of the core. The thirteen macros take 10,233 um2. The first
synthesis gave 6,890 um2 of standard cells. The scan flip-flops, the clock
tree, timing repair and hold buffers were expected to add about 35% on the
way to the final layout, which gives 9,300 um2 of cells and 19,530 um2 in
all. That needs 34,900 um2 of core, about 221 x 158 um. The RTL is frozen,
and the outline with it. Table 13 gives the outline.

Table 13. Outline at RTL freeze

===========  =========  ==========  ===========
Outline      Width      Height      Area
===========  =========  ==========  ===========
die          227.07 um  162.27 um   36,847 um2
core         221.02 um  157.95 um   34,910 um2
===========  =========  ==========  ===========

The core margin is eight rows (2.16 um) at the top and bottom and 56 sites
(3.02 um) at the sides, which keeps the die at the core's ratio. The final
layout of release 1.2 (run 45) has 9,194 um2 of standard cells, spare cells
included, 33% more than the first synthesis, so cells and macros fill 55.6%
of the core, and 56.2% with the taps, which is sign-off's figure. That is
0.2 points over the target and inside the band of 2 points. Fill and decap
take the remaining 12,215 um2. Release 1.1 had 8,909 um2, 54.8% and 55.3%,
and release 1.0 8,792 um2, 54.5% and 55.0%; section 5.5 compares those two.

5.2 Regions
-----------

The units are placed from the data flow, as Table 14 gives.

Table 14. Regions

================  =============================================================
Region            Contents
================  =============================================================
north band        the four bank pairs, bank 0 to 3 from west to east, flush with
                  the north edge; the match bank is mirrored with its pins east
                  and the action bank faces it with its pins west, across a
                  channel that holds the compare and the action read; the pocket
                  below each action bank holds the bank side of the crossbar,
                  the table write path and the BIST comparators
middle channel    the match crossbar
south band        processors 0 to 4 from west to east, under the bank pairs,
                  each with its instruction memory in its column, pins facing
                  the column's logic: processors 0 and 1 at the west side with
                  pins east, processors 2 to 4 at the east side with pins west
west edge         the distributor, beside the hdr_in pins
east edge         the collector and its output buffer, beside the hdr_out pins
south centre      register block, AHB-Lite slave, BIST, clock and reset control
================  =============================================================

The AHB-Lite slave is a chain of two-pin nets from its south pins to about
520 registers of the register block, schedule table and table engine, and
the placer puts it wherever those go. After the first global placement,
the slave, the other ``hclk`` registers and the logic that feeds only them
are therefore held in a region of about 180 um2 at the south centre, from
8 um west of the westmost AHB pin to the clock pins and 12 um deep, for an
incremental pass. The placer keeps every other cell out of a region, so a
window of 9 x 8 um at the ``clk``, ``hclk`` and ``rst_n`` pins has a region
of its own for the fabric clock mux and the group clock gates. Every other
cell is held FIRM during that pass, so that the ``clk`` tree is built on
the first placement's cells, and the pass leaves the netlist alone. Both
regions are removed after the placement that follows scan stitching.

5.3 Channels
------------

Table 15 gives the channels that the macro places leave. Each bank pair
takes 2 x 16.72 um of macros and an 11.5 um channel between their pin
edges, which holds the compare and the action read. The three gaps between
the pairs share the rest of the core width.

Table 15. Macro channels

=============================  ==========  ==================================
Channel                        Size        Holds
=============================  ==========  ==================================
match to action bank, a pair   11.5 um     compare and action read
between bank pairs             13.75 um    bank side of the crossbar
under an action bank           42.0 um     crossbar, table write, BIST
middle channel                 34.3 um     match crossbar (y 41.8 to 76.1 um)
processor column               44.2 um     one processor and its memory
instruction memory to row 0    18.0 um     control logic at the south pins
=============================  ==========  ==================================

Every channel is at least 10 um, which leaves room for the hold buffers at
the SRAM inputs. No region is over 60% full before the clock tree. The
crossbar channel is the congestion risk on M2 to M5. With processor 2's
memory at the west side of its column, the header and crossbar wires that
cross the south band converged over that memory and left 4 to 8 gcell edges
one track over capacity. At the east side the centre of the south band is
open from x 66 to 117 um, and global routing ends with no overflow. Its
tightest area is still 122% of what detailed routing can fill, and 4.5% of
the die is above 100%. Signals route on M2 to M7, and M8 and M9 carry only
power.

At the 1.2 GHz grade the repaired netlist has more cells in the middle
channel, and the first trial left 7 horizontal gcell edges one track over,
under the pin corner of match bank 2 and over that of instruction memory 2,
where the rd_out wires leave the macros. Three changes clear the first
route, and a second route of the whole design after the repair on global
routes clears the last edges that the incremental route left (run record
"First layouts at the 1.2 GHz core clock", section 2). Soft placement
blockages keep cells out of the corner where each match bank's pin edge
meets the middle channel (10 x 8 um, reaching 1.08 um above the macro's
lower edge) and where each instruction memory's does (8 x 6 um). The placer takes the router's layer adjustments, so that
it spreads cells where the router is short of tracks. The router keeps back
20% of M2, whose tracks also give the rows their pin access, and 5% of M4
and M6, which hold no cell pins. The edges that remained lay in the columns
of the M5 straps, whose via stacks down to the rails take M2 and M4 tracks
at every row.

From release 1.5 the match banks' lower edge and the instruction memories'
upper edge stand on the global router's gcell grid (0.57 um from the die's
origin), and the row left above the match banks is blocked. A gcell half
covered by a bank keeps 17 horizontal tracks where a free one keeps 27, and
at match bank 1's pin corner such a gcell took the wires that turn round
the corner and ended one or two edges over whenever the cells nearby moved.

5.4 Pins
--------

Header inputs are on the west edge and header outputs on the east edge,
each spread over y 6 to 64 um so that the first and last registers sit
beside them. AHB-Lite, clocks, resets and test ports are on the south edge,
over x 70 to 150 um. Pins are on M4 at the sides and on M5 at the south.
From release 1.3 each signal pin stands where release 1.2's abstract has it
(``flow/settings/pins.tcl``, generated by ``scripts/pin_positions.py`` from
that LEF), so that a release is a drop-in for the chip's routing and for
the parser and deparser that abut the block. Up to release 1.2 the pins
were placed from the netlist within those spans, and moved between
releases.

5.5 Spare cells
---------------

The base layers hold islands of spare cells, so that a late fix can be made
by a change of the metal and via layers alone. The islands are placed by
their own stage (``5_spares``), after the scan chains are stitched and
before the clock tree, and every later stage keeps them. Every island
contains the cells of Table 16. The kit has no 2:1 multiplexer, so an
``AO22`` with one of the inverters stands in for one. All cells are RVT
(``_ASAP7_75t_R``), like 94.5% of the cells of the layout, which is also
the flavour of least leakage. The flops are the kind that the registers
use.

Table 16. Cells of one island

===========================  ======================  =======  ==========
Kind                         Cell                    Count    Inputs
===========================  ======================  =======  ==========
scan flop                    SDFHx1                  2        4 each
NAND2, NOR2                  NAND2x1, NOR2x1         1 each   2
AND2, OR2                    AND2x2, OR2x2           1 each   2
XOR2                         XOR2x2                  1        2
AOI21, OAI21, AO21, OA21     AOI21x1, OAI21x1,       1 each   3
                             AO21x1, OA21x2
AOI22, OAI22, AO22, OA22     AOI22x1, OAI22x1,       1 each   4
                             AO22x1, OA22x2
inverter                     INVx2, INVx4            1 each   1
buffer                       BUFx2, BUFx4            1 each   1
tie high (spare)             TIEHIx1                 1        none
tie low (holds the inputs)   TIELOx1                 2        none
===========================  ======================  =======  ==========

An island thus has 22 cells of 2.68 um2 and 50 inputs. Every input, the
flops' clock, data, scan input and scan enable included, is held low by one
of the island's two tie cells, 25 inputs each, and every output is open.
The kit gives the tie cells no fanout or load limit and the SDC sets none,
so the stage only keeps each tie net under 32 pins. Sign-off's electrical
check passes with them. The spare flops take no clock and draw no clock
power, and since no clock reaches their tie net, the tree builder never
meets them. They are on no scan chain, and the scan chain trace counts them
apart by their names.

Twelve islands go to the units where late fixes are most likely: the
registers that software sees, the bus and its crossing, the BIST control,
and the admission and send control of the header stream. They are set at
the centres of k-means clusters of each unit's registers, found by their
instance names. The register block gets four, and the AHB-Lite slave, the
BIST controller and the control of the distributor and of the collector two
each. The header data registers of the distributor and the collector are
left out of the clusters. The islands already placed count as fixed
centres, so the AHB-Lite slave, whose registers lie in the same column as
the register block's, gets its two islands where the register block's four
serve it least. The other islands spread over the standard-cell area. One
goes to the centroid of the cells of each bin of 22.1 x 22.6 um that holds
at least 20 um2 of cells and no unit island, and one more wherever a cell
would still be farther than 30 um from every island. Each island then
takes the emptiest 5 um tile (cells, macros and halos counted) within 6 um
of its place, to stay out of the full channels. The legalizer moves the
island's cells into the free sites around it, and every cell ends within
2.6 um of its island's centroid.

The base layout with spares (runs 26 and 27) has 58 islands and 1,276 spare
cells of 155.6 um2, which is 1.75% of its standard-cell area. Every logic
cell of the placed design lies within 28.9 um of an island (Manhattan
distance to the island's centroid), 95% of them within 18.6 um, and each
island holds every kind. On the final layout the 95th percentile is the
same, and only 8 cells lie farther than 30 um. They are four SRAM clock
buffers at the north edge and four hold and repair buffers, all added after
the spare stage. Each register of the register block lies within 14.1 um of
an island, of the AHB-Lite slave within 18.3 um and of the BIST controller
within 10.8 um.

Every spare and tie net is under ``set_dont_touch``, so that no repair
resizes, removes or rewires it. The flops are held too, since the tree
builder never reaches them. The spares stay movable, because with the same
islands fixed the timing repair after the tree once gave up its whole
result. Later legalization moved 67 of them, by at most 0.65 um. The finish stage checks
every spare against the stage's listing and fails if one is missing, has
another cell, has moved more than 2 um, or has an input off its island's
tie nets or an output in use. Fill and decap take only the sites around
them.

A spare is named ``spare_iNN_KIND_N``, for example ``spare_i07_nand2_0``,
and its island's tie cells and nets ``spare_iNN_tielo_N`` and
``spare_iNN_tie_N``. The stage lists every spare with its cell and place in
``build/layout/spares.txt``, and every island with its centroid and the
unit's registers that it serves in ``build/layout/spare_islands.txt``.
Table 17 compares the final layout of release 1.0 (run 24) with the base
layout with spares (run 26, the same layout as run 27).

Table 17. Final layout without and with spares

========================================  ==============  ==============
Figure                                    Run 24          With spares
========================================  ==============  ==============
standard cells (placed)                   54,932          55,728
standard-cell area                        8,792.2 um2     8,908.6 um2
hold buffers (share of cell area)         3.13%           2.69%
utilization, cells and macros             54.5%           54.8%
utilization with taps (sign-off's)        55.0%           55.3%
========================================  ==============  ==============

The spares move utilization 0.3 points toward the target of 56%.

6 Power
=======

The grid has M1 and M2 rails along the rows and straps on M5 to M9, fed by
flip-chip bumps at a 50 um pitch over the block, alternating VDD and VSS.
The bumps stand at (25 + 50i, 25 + 50j) um from the block's lower-left corner,
which places the block on the chip's bump grid, and each feeds the M9 straps
under its pad. The macros' M4 pins join the grid through straps over them.
Table 18 gives the straps.

Table 18. Power straps

=====  ========  =========  =========================================
Layer  Width     Pitch      Role
=====  ========  =========  =========================================
M5     0.120 um  5.4 um     down to the rails through M2
M6     0.288 um  5.4 um     across the M5 straps
M7     0.544 um  10.8 um    spreads the current under M8
M8     2.0 um    6.0 um     mesh under the bump pads
M9     3.0 um    8.0 um     the bump pads' straps, the block's pins
=====  ========  =========  =========================================

6.1 Functional power
--------------------

The functional workload is the sustained traffic, so sign-off's power is
taken over steady traffic alone, 10,450 to 12,250 ns of its workload run
(the power window of ``signoff/mau_cluster.common.toml``, checked by ``make
power-window`` on the RTL and the final netlist). The bench's workload run
takes one course in every simulator. Over that window release 1.2's layout
draws 112.75 mW, 85.26 mW of it in the macros and 27.49 mW in the cells
(run 65), release 1.3's 103.40 mW with 18.03 mW in the cells (run 66), and
release 1.4's 103.31 mW with 17.93 mW in the cells (run 88). The goals hold
the cells to at most 85% of release 1.2's figure, 23.36 mW, and at most 2%
above release 1.3's, 18.38 mW. Table 18a gives the cells by class and unit
(``scripts/power_by_unit.py`` on sign-off's per-instance power).

Table 18a. Cells' power over steady traffic (mW)

=======================  ===================  ===================  ===================
Class or unit            Release 1.2, run 65  Release 1.3, run 66  Release 1.4, run 88
=======================  ===================  ===================  ===================
clock (tree and gates)   5.77                 3.74                 3.60
sequential               12.89                7.06                 7.02
combinational            8.82                 7.23                 7.31
processors 0 to 4        13.95                8.02                 8.08
collector                2.81                 2.55                 2.48
distributor              1.14                 1.14                 1.12
clock tree unit          5.65                 3.41                 3.24
command-only units       0.98                 0.15                 0.15
other                    2.96                 2.76                 2.86
=======================  ===================  ===================  ===================

The processors' stage registers hold a lookup in a fifth of the cycles of
steady traffic, yet loaded in every cycle. Each stage (row, key, request,
fetch, decode, operand, result) is now clocked through ``clock_gate`` when
its valid bit or write enable says that its data will be used, and the
schedule rows, the register block's counters, ``TBL_DATA`` and read data,
and the table engine's entry, which change only on a command, are clocked
only then. ``scan_en`` is every gate's test enable. Table 18b lists the
groups. Gates in front of registers with a synchronous reset also open
from ``reset_open``, a registered copy of the core reset in the unit, or
the reset would never reach them. The run record "Functional power of the
1.2 GHz grade" gives each step's budget against its measured saving.

Table 18b. Clock gates of release 1.3

==========================  =========  =====  =============================  ===================
Group                       Registers  Gates  Enable                         Power, 1.2 to 1.3
==========================  =========  =====  =============================  ===================
processor stages            3,800      35     stage valid or write enable    7.04 to 2.29 mW
schedule rows               250        10     row write or reset             0.36 to 0.02 mW
counters, ``TBL_DATA``,     352        5      write, event, table read,      0.52 to 0.01 mW
read data, table entry                        request or command, or reset
==========================  =========  =====  =============================  ===================

6.2 Static drop
---------------

The specification allows 3% of static drop on each rail at 1.25 times each
mode's power. The drop of a resistive grid scales with the current, so the
functional workload is held to 2.4% at its own power, which is sign-off's
bar. Table 19 gives the figures of release 1.4's final layout (run 88) and
release 1.3's (run 79 and the own checks on its layout), over the same
window of steady traffic, with the core clock at 1.2 GHz. Sign-off's figure
is at 1x, and the project's own checks at 1.25x, with the activity of the
bench's workload run and with the shift fill. The own functional check
runs the workload in the project's simulator, on the same course and over
the same window as sign-off (10,450 to 12,250 ns). It runs at the ``clk``
period of ``design.json``, which the check holds to the period of ``clk``
in the functional constraints, and the macros' read power is taken at that
period. All rest on the SRAMs' typical-only views and are estimates.

Table 19. Static drop, final layouts

=================================  =======================  =======================  ==================
Workload                           Release 1.4, run 88      Release 1.3              Source
=================================  =======================  =======================  ==================
functional, 1x                     1.71% VSS, 103.31 mW     1.62% VSS, 103.40 mW     sign-off
functional, 1.25x                  1.84% VSS, 73.3 mW       1.53% VSS, 73.5 mW       own check
shift, 1.25x                       0.40% VSS, 25.0 mW       0.47% VDD, 25.1 mW       own check
=================================  =======================  =======================  ==================

In release 1.4 the worst figure, 1.71% at 1x against the 2.4% bar, is
2.13% at 1.25 times and leaves 0.87 points of the specification's 3%,
about 6 mV, against 0.97 points for release 1.3. That margin is the share
that the chip can spend on its own grid above the bumps, where the two drops add (integration notes,
section 5). Release 1.2 left 0.72 points over steady traffic of the
earlier window (run 59).

7 Verification
==============

The testbench is written from the interface specification by another author
than the RTL's, with a reference model. Its sustained-traffic run,
``workload``, keeps every processor full with one lookup in every cycle and
prints the mean interval between headers at ``hdr_out_`` as
``FIGURE cycles_per_packet``. The sign-off configuration is
``signoff/mau_cluster.toml``. The project's own scripts cover the scan shift
simulation and the memory BIST on the final netlist, the four-state reset
check, utilization and outline, pin sides, scan chain balance, the SLVT
share, hold buffers, the static drop of both workloads at 1.25 times
their power, and the power window on sign-off's workload run, on the RTL
and the final netlist. The workload takes one course from one seed in both
simulators. ``make late-sync`` runs the bench with each synchronizer of
Table 10 one destination edge late, on the RTL alone.

8 Metal-only changes
====================

8.1 Flow
--------

A change after the base layout is signed off can be made in metal alone.
The signed-off RTL, model and bench then stay as they are, so that make
rebuilds the base database, and the change stands as one or more patches in
``eco/``, whose README says how one is added. Make applies the patches in the
order of their names to a copy of the sources in ``build/eco`` and
synthesizes the copy's RTL. That netlist is the reference of the change's
equivalence check. The metal ECO stage (``flow/metal_eco.tcl``) then makes
the same logic on the base layout's spare cells, in a layout folder of its
own, ``build/eco/layout``, from which the GDS and the hand-off views are
built. It is not the post-route repair stage ``8_eco`` of the base flow,
which adds hold and setup buffers before fill.

The map from the change to spare cells is written by hand in
``flow/settings/metal_eco.tcl``, with each spare cell and the nets of its
pins. A base net is named by a pin of a synthesized cell or a register on
it, so that the map does not depend on the names that repair gave to
buffered nets. The stage releases each spare that it takes from the tie net
and the don't-touch mark of the base flow, moves the listed register pins to
the new logic, and clocks each new register from the leaf of the core tree
whose buffer is nearest. It then takes up the wires of every net whose pins
changed, the islands' tie nets among them, and routes them again on M2 to M7
by an incremental global route and a detailed route. While they are routed,
every other signal net is marked special, because the router otherwise moves
the wires of sound nets to make way. The stage stops if any cell was added,
removed, moved, resized or turned, if a new net lacks its driver or a load,
or if the global route overflows. Fill, decap and taps are not touched.

With no patch in ``eco/`` the copy equals the sources and the map is empty.
The stage then connects and routes nothing and writes the base database out
again, so the ECO layout is the base layout (run 33, on release 1.1's base).

8.2 Configuration and checks
----------------------------

The change is signed off with ``signoff/mau_cluster_eco.toml``. It holds the
same limits and settings as the base configuration
(``signoff/mau_cluster.common.toml``), a ``[frozen]`` table that keeps the
base layers, pins and outline of ``build/layout/final.def``, and goals of
its own. Table 20 gives the goals.

Table 20. Goals of the metal ECO

================  ===========  ======================================
Figure            No change    With a change
================  ===========  ======================================
cells_added       0            0
cells_removed     0            0
cells_moved       0            0
cells_resized     0            0
nets_rerouted     0            the count of nets that the stage lists
                               in ``metal_eco_nets.txt``
================  ===========  ======================================

Without a patch, ``make ci`` runs the lock, design, bench, coverage and
mutant checks on ``signoff/mau_cluster.toml`` alone and only reads the ECO's
configuration (``signoff validate``), and ``make signoff`` signs off the base
layout alone. ``make signoff-eco`` still builds the ECO layout and signs it
off against the goals of no change. With a patch, ``make ci`` also runs the
design, bench, coverage and mutant checks on the patched copy, and ``make
signoff`` follows the base layout's sign-off with ``make signoff-eco``:
the reference netlist, the ECO layout with its GDS and views, the whole
sign-off command on the ECO's configuration and the own checks on the ECO
layout (``make eco-own-checks``).

The committed LEF and timing views are held to the base layout by the
``[[rebuilt]]`` tables of ``signoff/mau_cluster.toml``. A release that
carries a change ships the ECO layout's views instead, so those tables move
to the ECO's configuration and ``make eco-views-commit`` copies the views.

8.3 Release 1.1
---------------

Release 1.1 made ``STATUS.BIST_END`` and ``CTRL.BIST_IRQ_EN`` in metal. Its
map took 3 spare flip-flops and 17 spare gates of six islands, moved the
data inputs of three registers and routed 46 nets again (release note,
section 5.3, and ``runs/metal_eco.rst``). The patch, map and goals of that change are kept in the
release commit 6e61a4b. The sources have since held the same logic in the
register block, where ``bist_irq_en``, ``bist_done_seen`` and ``bist_end``
are ordinary registers. Synthesis maps them to flip-flops like any other,
and the scan swap and stitch steps put them on the chains. In release 1.2
(run 45) they stand on chain 6 of group 1, and section 4.6 gives that
release's chains.


9 Compact derivative
====================

Release 1.5 adds a second level, ``mau_cluster_compact``: release 1.4's
netlist on a 1.4:1 outline at 65% utilization, with the same clocks, port
budgets, pin edges and order, layers, bump pitch, Vt and hold budgets,
spare cells, scan chains and modes. Its die is paid 80 times on the chip.
Both levels are built from one tree by the same scripts, each reading its
own settings file (``flow/settings/levels/``), and both go through the
whole sign-off, which both pass in release 1.5 (runs 111 and 112).
The cell keeps the name ``mau_cluster``; the level's build folder is
``build/compact`` and its committed views are in
``views/mau_cluster_compact``.

9.1 Outline and bands
---------------------

Release 1.4 holds 19,515 um2 of cells and macros, 55.9% of its core, so
65% needs 30,023 um2 of core. Table 20 gives the budgets of both levels.

Table 20. Outline and band budgets

============================  ============  ============  ==================================
Budget                        Base          Compact       Note
============================  ============  ============  ==================================
core                          220.99 x      204.98 x      1.4:1 on the site and row grid
                              157.95 um     146.34 um
die                           227.07 x      211.03 x      36,847 and 31,794 um2
                              162.27 um     150.66 um
cells and macros at the       56%           65%           19,515 um2 in both
target
pair channel                  11.50 um      10.25 um      compare and action read
gap between pairs             13.74 um      10.08 um      bank side of the crossbar
north band                    86 um         86 um         match banks 84 um tall
middle channel                34.3 um       30.8 um       match crossbar
instruction memory to row 0   18 um         10 um         fabric interface and clock root
fabric region depth           12 um         7.5 um        18 um west of the AHB pins,
                                                          against 8
============================  ============  ============  ==================================

The bank band keeps its depth, since the match banks are 84 um tall and
keep their orientation, so the middle channel and the south band lose all
of the height. At 14 um from row 0 to the memories the middle channel was
26.7 um deep, and the crossbar's east-west wires left 25 to 36 gcell edges
over at the first global route and 37 after repair in run 96. The match banks' lower edge and the instruction
memories' upper edge stand on the router's gcell grid on both levels
(section 5.3, and the run record "Compact derivative of the integration
drop", section 2). The floorplan check holds each level to its own utilization
target within 2 points, with the cell growth of 1.08 that release 1.4
measured from placement to the routed layout.

9.2 Placement
-------------

The units keep the regions of section 5.2. The fabric interface region is
shallower and reaches further west, and other cells inside a region are
left free during the region's pass where the region's own cells would fill
more than 60% of the room that they leave (90% on the compact outline,
53% on the base, which is unchanged by this). The pins keep release 1.2's
edges and order, each moved along its edge in proportion to the edge's
length and kept on its track pitch. At global placement the register
block, schedule table and table engine sit in the north west on both
outlines, beside the crossbar's registers in pair 1's pocket, and the four
bank pairs' compare registers at x 65 to 68 um; the cause was not traced.

9.3 Grid and bumps
------------------

Table 21 gives both grids. The compact's was derived on its floorplan from
release 1.4's per-instance power (sign-off's figures of run 88), with the
drop estimate of ``make ir IR_POWER=...``, which read 0.86 to 0.88 of
sign-off's figure on release 1.4's own placement.

Table 21. Power straps (width at pitch)

==========  ==========================  ==========================  ====================
Layer       Base                        Compact                     Direction
==========  ==========================  ==========================  ====================
M5          0.120 um at 5.4 um          0.120 um at 5.4 um, and     vertical
                                        0.120 um at 2.7 um over
                                        the macros
M6          0.288 um at 5.4 um          0.288 um at 5.4 um          horizontal
M7          0.544 um at 10.8 um         0.544 um at 5.4 um          vertical
M8          2.0 um at 6.0 um            2.0 um at 6.0 um            horizontal
M9          3.0 um at 8.0 um            3.0 um at 8.0 um            vertical
==========  ==========================  ==========================  ====================

The macros draw 85 mW of the block's 103 mW, so the action banks, whose M4
supply bars reach the grid only through the M5 straps over them, held the
worst drop on the base's grid. Straps over the macros alone at half the
core's pitch moved the worst drop off them. M7 carries twice the base's
straps at half its pitch, since a strap wider than 0.64 um breaks the
deck's M7 width rule. The core's M5 straps keep the base's pitch, and
their via stacks to the rails keep M3 and M4 at their least width on the
routing tracks, which leaves the middle channel's horizontal routing
enough room. At twice the pitch rows that end at a macro's halo were fed
from one strap up to 8 um away, and a clock buffer at the end of such rows
beside bank pair 1's match memory read 1.91% VDD in sign-off (run 105).
M6 keeps its pitch, which the instruction memories need: at twice the
pitch their drop rose to 2.55%.

The bumps keep the chip's 50 um grid and 16 um pads, alternating VDD and
VSS. On the compact die the first bump stands at (10.5, 25) um from the
lower-left corner, VDD where i + j is even, which gives five columns and
three rows. Every first bump from x 0 to 10.5 um and y 10.5 to 40.5 um
lands as much pad on its rail's M9 straps (``scripts/bump_offset.py``),
and of those the estimate gave the least drop at (10.5, 25) um. The east
column's VSS bump finds no VSS strap on the die, so VSS has six bumps and
VDD eight. On the floorplan, whose cells the estimate spreads without a
clock tree, it read 1.38% VDD and 1.29% VSS at 1x with the core's M5 at
10.8 um, and did not show the clock buffer of run 105. On the routed
layouts of runs 105 and 112, with their sign-off power, it reads 1.10 to
1.14 times sign-off, and it read 1.59% VDD and 1.61% VSS with the core's
M5 at 5.4 um on run 105's layout. Sign-off reads 1.28% VDD and 1.55% VSS at 1x on run 112's layout,
against the level's 1.84%.

9.4 Clock trees and repair
--------------------------

The tree stage sizes up, one step, every buffer on the clock path of a
register that arrives more than 25 ps after the registers' mean at SS. On
the compact outline the latest register stood 57 ps after the mean
without it. Every electrical repair runs with ``test_mode`` free, and the
routed-layout repair aims at the 30 ps setup goal. On the compact, the
repair on global routes sizes down the cells of paths with more than 40 ps
of setup slack for power, and an annealing pass for wire length and
routing room follows, at four times its usual moves, with the spare cells
and the clock trees' cells held, made up to four times while the route
after it is over. After detailed routing the routed-layout repair stage
moves the cells of paths with more than 34 ps of setup slack to a slower
threshold voltage in place, which keeps every wire: 1,871 cells on run
112, whose cells draw 18.09 mW against run 109's 18.16 mW without it. On
some later layouts it swapped none, because its last pass ended just under
its own margin and the router took every swap back (run 138); on run 162's
it kept 1,001. With the mended netlist the compact also
raises the far corners' keep-outs by four rows, holds its spares while the
clock tree is built, has M2 keep back 0.15 and M3 0.10 of their tracks,
and lets hold repair add the platform's HB1 and HB2 hold buffers, with the
port buffers held meanwhile; its cells then drew 18.305 mW (run 162),
over the goal of 18.29 mW. The tree stage therefore swaps the leaf buffers
of ``clk``'s registers to RVT in place (section 4.5), and the routed-layout
repair runs a second pass, in a session of its own, that repairs hold in
capture mode, where the core reset synchronizer's path into the fabric
otherwise missed hold by 2.3 ps at FF. The cells then draw 18.143 mW
(run 170).
