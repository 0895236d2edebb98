..
   ==========================================================================
   bench_clock_ratios.rst : testbench at other clock ratios
   ==========================================================================

=================================
Testbench at other clock ratios
=================================

1 Cause
=======

Release 1.1's bench passed every run at clk 1.0 ns and hclk 4.0 ns. Built
once and started at other periods, it failed two runs. In a Verilator
build of the bench with the sign-off command's cell models, 100 of the 108
runs of the twelve-run list at the nine pairs of periods of Table 1
passed. ``pipeline`` failed at clk 0.833 ns with hclk 4.0 ns (and at 0.832
and 0.834 ns, but not at 0.81, 0.82 or 0.85 ns), and ``bist_irq`` at every
pair but the two whole ratios:

.. code-block:: text

   BENCH FAIL: at 58914308: bench: 219 of 240 lookups of the select sweep hit
   BENCH FAIL: at 2262308: bench: test bist_irq needs an hclk period of whole clk periods
   BENCH FAIL: at 3026308: bench: address phase 43.217 clk cycles after the BIST start

A copy of the bench that printed each entry ``plan_entry`` could not place
gave, at clk 0.833 ns, ``no free way at index 230 for key eaf7de5c003bef69
table c4 row 0``. Table ``c4`` belongs to row 0 of the select sweep, so one
of its six keys had no entry, and the 21 lookups of it missed among the 240
that the sweep expected to hit. At clk 1.0 ns the same copy left out two
second copies of duplicated keys elsewhere in the run, which no check
depends on. The table fills over the run, and the clock periods move the
random draws, so the verdict followed the draws. The second cause is the
one the message gives: ``bist_irq`` counted offsets in whole clk periods
between address phases and refused any other ratio.

In the four-state simulator, ``make bench-ratios`` on the same bench
(commit f5ddc3b) gave 127 of 135 runs. There ``pipeline`` failed at clk
1.0 ns with hclk 4.04 ns rather than at 0.833 ns, since the two simulators
draw at different times, and ``bist_irq`` failed at every pair but the two
whole ratios (1.0 and 4.0 ns, 0.8 and 4.0 ns).

A third weakness showed at clk 0.833 ns only, once the first two were
fixed. ``signoff run --only design,bench,coverage,mutants`` on a copy of
those sources whose ``design.json`` set the core clock to 0.833 ns left one
mutant alive:

.. code-block:: text

   note: survivor 15 (all): rtl/ahb_slave.sv:140: the value after 'launched_next = 1'b1;'
   stuck at 1 in 'hreadyout_next = 1'b1;', in the logic of u_ahb_slave.launched_next

It marks a write whose launch is held back by a request from before a
fabric reset as launched, so the write is dropped. At 1.0 ns the fabric
reset run caught it (``CTRL written after the fabric reset reads
0x00000001, expected 0x00000003``) because its table command was still open
when the CTRL write after the reset wanted to launch. At 0.833 ns the
command had ended by then.

A first local build of the bench with the platform's own cell models in
Verilator also failed ``core_reset`` at hclk 3.96 and 4.04 ns. In that
build the two flops of each synchronizer took new data at one edge. With
the sign-off command's cell models, and in the four-state simulator, the
run passes, so that failure is the models' and nothing was changed for it.

2 Fix
=====

Section 6 of ``tb/README.rst`` lists every change with what the run checked
before and after. In short:

* The select sweep draws a key again when its index has no free way and
  sends only keys whose entry was written, and ``plan_tables`` takes back a
  template whose entries do not all fit. Both fail by name after 16 draws.
* The interface specification now gives the crossing of a core transfer:
  the fourth or the fifth ``clk`` edge after the ``hclk`` edge that launches
  it, the fourth in a simulation with ideal clocks. The bench counts ``clk``
  edges before each launching edge, places a transfer by stretching one low
  phase of ``hclk``, and checks BIST_BUSY, BIST_END, a start and the W1C of
  BIST_END in the exact cycles around the first cycle of DONE.
* The conflict run checks the same-cycle rules of CONFLICT and of
  CONFLICT_COUNT with pairs of headers that lose one lookup in a fixed
  cycle.
* The fabric reset run sends its table command to a match bank under
  lookups in rows 7 and 8, so the command is still open after the reset at
  every period tried.
* ``design.json`` runs conflict at hclk 3.96 ns and bist_irq at 4.04 ns.

A run of the bench with a probe on the register block's request (not
committed) saw every placed transfer of ``bist_irq`` taken at the fourth
``clk`` edge after its launching edge, reads and writes alike, at clk 1.0
and 0.833 ns with hclk 4.0 ns and at 1.0 ns with 4.04 ns.

3 Results
=========

``make bench-ratios`` runs every run of the list and the random run at
seeds 3, 4 and 5 at each pair of periods, with a run's own hclk period
replaced by the pair's. Table 1 gives the result at commit 337d184, where
all 135 runs pass. The same 135 runs in the Verilator build with the
sign-off command's cell models, built from the same sources, also passed.

Table 1. Verdicts of make bench-ratios, clk and hclk period in ns

==================  ========  =======  ========  ==========  =========  ==========  ========  =======  ========
run                 1.0/3.96  1.0/4.0  1.0/4.04  0.833/3.96  0.833/4.0  0.833/4.04  0.8/3.96  0.8/4.0  0.8/4.04
==================  ========  =======  ========  ==========  =========  ==========  ========  =======  ========
test=workload       PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=random,seed=1  PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=random,seed=2  PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=tables         PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=conflict       PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=pipeline       PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=core_reset     PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=fabric_reset   PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=registers      PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=bist           PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=scan           PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=bist_irq       PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=random,seed=3  PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=random,seed=4  PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
test=random,seed=5  PASS      PASS     PASS      PASS        PASS       PASS        PASS      PASS     PASS
==================  ========  =======  ========  ==========  =========  ==========  ========  =======  ========

Table 2 gives the sign-off command's function checks, ``signoff run
signoff/mau_cluster.toml --only design,bench,coverage,mutants``, on release
1.1's bench (run 29, on the patched copy of the sources) and on the present
sources, with ``design.json`` as committed (clk 1.0 ns) and on a copy whose
``design.json`` sets the core clock to 0.833 ns.

Table 2. Function checks before and after

================  ====================  ====================  ====================
Check             release 1.1, 1.0 ns   present, 1.0 ns       present, 0.833 ns
================  ====================  ====================  ====================
design            pass                  14 of 14              14 of 14
bench             16 of 16              16 of 16              16 of 16
lines             99.68% (614 of 616)   99.68% (614 of 616)   99.68% (614 of 616)
branches          99.65% (286 of 287)   99.65% (286 of 287)   99.65% (286 of 287)
mutants           30 of 30              30 of 30              30 of 30
control mutants   20 of 20              20 of 20              20 of 20
================  ====================  ====================  ====================

Before the fabric reset change the present bench gave 29 of 30 at
0.833 ns (section 1). ``make bench-faults`` plants five faults in a copy of
the RTL (a W1C of CONFLICT or of BIST_END that wins over its event, a lost
lookup that wins over a write to CONFLICT_COUNT, BIST_END set a cycle late,
and a held write taken as launched) and runs, at clk 0.833 ns and hclk
4.04 ns, the run that must fail on each. All five fail:

.. code-block:: text

   conflict_w1c_wins: conflict failed as it must  BENCH FAIL: ... STATUS 0x0000000a and CONFLICT_COUNT 1 after a W1C at pair offset 6, expected 0x0000000b and 1
   count_event_wins: conflict failed as it must  BENCH FAIL: ... STATUS 0x0000000b and CONFLICT_COUNT 1 after a write of 0 at pair offset 6
   launch_held_write: fabric_reset failed as it must  BENCH FAIL: ... 0x010 CTRL written after the fabric reset reads 0x00000001, expected 0x00000003
   bist_end_w1c_wins: bist_irq failed as it must  BENCH FAIL: ... 0x014 STATUS after the run reads 0x00000002, expected 0x0000000a
   bist_end_late: bist_irq failed as it must  BENCH FAIL: ... STATUS 0x00000002 in the cycle after DONE rises, expected 0x0000000a
   bench-faults PASS  5 planted faults caught

4 Not checked
=============

The bench's clk at 0.833 ns runs at 0.834 ns, since its half period is
rounded to the 1 ps time precision, as sign-off's bench check reports
(``the runs applied 0.834 ns``). The twelve runs also passed on the netlist that run 32 synthesized from
the present RTL, in the four-state simulator from an unknown start, at clk
1.0 ns with hclk 4.0 ns and at 0.833 ns with 4.04 ns. No final netlist of
the present sources exists, so sign-off's gate-level runs (both netlists,
random starts) were not run with the new bench. The bench takes
the fourth edge of the crossing window for every transfer and compares
transfers only with each other. No run models a synchronizer that resolves
a cycle late. The same-cycle rule of DROP_COUNT is checked by no run. The
random run was tried at seeds 1 to 5 only.
