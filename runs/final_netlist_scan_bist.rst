..
   ==========================================================================
   final_netlist_scan_bist.rst : scan shift and memory BIST, final netlist
   ==========================================================================

======================================
Scan and BIST on the final netlist
======================================

1 Runs
======

Both simulations ran on the netlist of the views of run 24
(``build/layout/views/mau_cluster.v``, ``make signoff`` from a clean
checkout of commit 26d9ee1), with the
platform's cell models, the macro models of ``models/`` and no timing. The
scan run holds the chains to the stitch table of the same layout. Both are
part of the own checks of the routed layout, whose logs are in
``build/checks/routed``.

.. code-block:: text

   make own-checks-final
   make check-faults
   signoff run signoff/mau_cluster.toml --only faults --out build/test_faults

``bist-sim`` starts the BIST over AHB-Lite on the RTL and on the netlist,
polls ``BIST_STATUS`` until ``DONE``, and prints one line for each macro. A
macro passes when its ``BIST_STATUS.FAIL`` bit is clear, every word of its
model was written and read at least five times while the BIST ran, and
every word is zero at the end. The counts and the array are read by a
probe that the testbench binds into each macro model, so the models are
unchanged.

2 Results
=========

Table 1 gives both verdicts.

.. table:: Table 1. Final netlist

   ========  ==================================================  ========
   Check     Result                                              Verdict
   ========  ==================================================  ========
   scan-sim  16 chains of 695 to 724 flops, 1,578                PASS
             windows, one capture
   bist-sim  13 of 13 macros, ``DONE`` 2,564 cycles after        PASS
             the start (at most 3,000)
   ========  ==================================================  ========

Every group clock rose every 4 ns, group ``k`` at ``k`` ns after group 0.
Group 0's chains took the fall of ``scan_en`` at its first edge after the
port changed, and each later group one group edge after the one before, so
all four groups shifted the same number of times around one capture edge:

.. code-block:: text

   scan_en  port low from 3188.000 to 3192.000 ns
   group 0  edges 1578  shift 789 before capture, 788 after  capture 1 at 3194.500 ns
   group 0  period 4.000 to 4.000 ns  0.000 to 0.000 ns after group 0  scan_en low at its chains from 3190.510 to 3194.510 ns
   group 1  period 4.000 to 4.000 ns  1.000 to 1.000 ns after group 0  scan_en low at its chains from 3191.510 to 3195.510 ns
   group 2  period 4.000 to 4.000 ns  2.000 to 2.000 ns after group 0  scan_en low at its chains from 3192.510 to 3196.510 ns
   group 3  period 4.000 to 4.000 ns  3.000 to 3.000 ns after group 0  scan_en low at its chains from 3193.510 to 3197.510 ns
   scan-shift PASS  16 chains of 695 to 724 flops, 1578 windows, one capture

Each chain carried a random pattern in and out, with both values compared
at ``scan_out``:

.. code-block:: text

   chain  0  group 0  flops 713  inverts odd  1578 bits in, 153 out compared (79 ones), 0 wrong
   chain  5  group 1  flops 724  inverts even  1578 bits in, 131 out compared (69 ones), 0 wrong
   chain  8  group 2  flops 722  inverts even  1578 bits in, 135 out compared (78 ones), 0 wrong
   chain 12  group 3  flops 695  inverts odd  1578 bits in, 189 out compared (97 ones), 0 wrong
   (the other twelve chains alike, 0 wrong)

The BIST lines of the netlist:

.. code-block:: text

   macro    bit  instance                                    words  writes/reads  array         bist  result
   match0   16   g_bank_pair[0].u_bank_pair.u_match.u_ram    256    5/5           zero          pass  PASS
   action2  22   g_bank_pair[2].u_bank_pair.u_action.u_ram   256    5/5           zero          pass  PASS
   imem4    28   g_processor[4].u_processor.u_imem.u_ram     128    5/5           zero          pass  PASS
   (the other ten macros alike, PASS)
   bist-macros PASS  13 macros, DONE seen 2564 cycles after the start
   bist-sim PASS  13 macros on RTL and build/layout/views/mau_cluster.v

3 Planted fault
===============

``tests/cases/bist_stuck_bit.patch`` holds bit 5 of word 37 at 1 in the
model of action bank 2 alone. The four action banks share one model, so
the patch compares the instance name at the start of the run. The BIST
fails that macro alone, on the RTL and on the netlist:

.. code-block:: text

   action2  22   g_bank_pair[2].u_bank_pair.u_action.u_ram   256    5/5           1 word set    fail  FAIL
   ERROR: tests/cases/bist_macros_tb.sv:397: bist-macros FAIL  failing macros: action2
   bist-sim FAIL  RTL or build/layout/views/mau_cluster.v, logs in build/checks/bist, failing macros: action2 (1 of 13)

``make check-faults`` applies the patch to a copy of the models
(``bist-stuck-bit: failed as it must``), and the sign-off configuration
lists it as a fault whose command is ``make bist-sim``:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 12 s
   the command exited with 2 and printed 'failing macros: action2 (1 of 13)'

A missing netlist also makes ``bist-sim`` fail.

4 Not checked
=============

* Timing. Both simulations run without delays, and the scan run gives
  register outputs 10 ps so that data follow the clock tree.
* The captured values. Windows whose pattern crosses the capture edge are
  not compared.
* A BIST run after traffic or table writes. The models start unknown and
  the BIST writes them first.
* Faults other than one stuck-at-1 cell. March C- also covers stuck-at-0,
  transition and coupling faults, but none of those was planted.
