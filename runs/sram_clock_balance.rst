..
   ==========================================================================
   sram_clock_balance.rst : SRAM clock pins brought to the registers' mean
   ==========================================================================

===================================
SRAM clocks balanced to the registers
===================================

1 Cause
=======

Since run 9 each SRAM clock pin is driven by a buffer of its own beside the
pin, fed from the parent net of the nearest register's leaf buffer. For the
banks that register stands 50 to 90 um away, so the parent net must reach
that far, and its wire and the buffer's slow input edge made the SRAM pins
late. Run 20 (the flow of commit 9603aee, rebuilt from synthesis) showed
this on the routed layout, read with the slow corner's parasitics:

.. code-block:: text

   registers slow: 11360, mean 257.4 ps, min 242.7, max 303.4
   SRAM g_bank_pair[2].u_bank_pair.u_match.u_ram      303.4 ps
   SRAM g_bank_pair[2].u_bank_pair.u_action.u_ram     293.4 ps
   SRAM g_processor[0].u_processor.u_imem.u_ram       264.2 ps

All thirteen pins were late, by 6.8 to 46.0 ps. A late SRAM clock eats the
hold margin of the paths into the SRAM, and 47 hold cells stood on them.
Most of the other hold cells sit on the scan paths between neighbouring
flops (2,373 of the tree stage's 2,646 end on an SI pin), which the SRAM
clocks do not touch.

2 Fix
=====

The clock tree stage (commit f6106bc) now tries each SRAM's buffer on the
leaf's parent net and on the net one level above it, in three sizes (BUFx8,
BUFx12, BUFx16f), estimates the arrival at the SRAM pin after each try, and
keeps the one nearest the registers' mean arrival at the slow corner. The
stage prints the choice:

.. code-block:: text

   macro clock arrival, registers' mean 260.5 ps at the slow corner:
     g_bank_pair[0].u_bank_pair.u_match.u_ram       +41.7 ps ->   -4.3 ps  from clknet_1_0_0__012520_   BUFx8_ASAP7_75t_L
     g_bank_pair[2].u_bank_pair.u_match.u_ram       +45.6 ps ->  +24.0 ps  from clknet_3_2_0__012521_   BUFx16f_ASAP7_75t_L
     g_processor[0].u_processor.u_imem.u_ram         +5.2 ps ->   +0.1 ps  from clknet_4_3__f__012520_  BUFx12_ASAP7_75t_L

No offset is kept as deliberate skew. The SRAM paths have room both ways
(at SS, 182 ps of setup into the SRAMs and 167 ps out of them in run 20), so
the mean is the plain target. A trial that also allowed two levels above
the parent (run 21a) changed none of the bank pair 1 and 2 choices, and
ended with more hold cells (3,217) and 9 gcell edges over capacity, so one
level is kept.

3 Results
=========

Table 1 compares run 20 with run 21, which differs only by this change.
SRAM arrivals are read on the routed layout with the slow corner's
extracted parasitics, against the mean over the 11,360 registers of clk.

.. table:: Table 1. SRAM clock arrival and hold cells

   ================================  ==================  ==================
   Figure                            Run 20              Run 21
   ================================  ==================  ==================
   register mean arrival (SS)        257.4 ps            258.8 ps
   SRAM pins against that mean       +6.8 to +46.0 ps    -12.1 to +15.7 ps
   mean SRAM offset                  +24.3 ps            +0.1 ps
   spread over the 13 SRAM pins      39.2 ps             27.8 ps
   hold cells, all stages            3,220               3,168
   hold cell area (share)            249.7 um2 (2.85%)   242.7 um2 (2.77%)
   hold cells ending at SRAM inputs  47                  27
   setup SS / hold FF (final)        +123.3 / +8.2 ps    +128.9 / +13.4 ps
   ================================  ==================  ==================

On the final layout (run 22, rebuilt as run 24), read the same way, the
registers' mean is 265.7 ps and the SRAM pins lie from -21.9 to +12.3 ps of
it (mean -6.4 ps, spread 34.2 ps). Six hold cells end at SRAM inputs, the
worst hold slack into an SRAM at FF is 19.0 ps, and setup keeps 198.6 ps
into the SRAMs and 185.5 ps out of them at SS.

Bank pairs 1 and 2 stay 16 to 24 ps late at the placement estimate: their
nearest registers of the same group clock are far, and neither tap brings
them closer. Run 22 moved processor 2's instruction memory
(``global_route_overflow``), which changed the tree, and its hold cells rose
to 3,485 (3.13%); Table 1 compares runs on one floorplan.
