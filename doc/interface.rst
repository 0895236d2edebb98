..
   ==========================================================================
   interface.rst : ports, registers and behaviour of mau_cluster
   ==========================================================================

=====================================
mau_cluster interface specification
=====================================

The cluster takes 256-bit packet header vectors from the parser, runs each one
through a compiled match-action schedule on one of its processors, and returns
the updated vectors in arrival order to the deparser. This document gives what
is seen at the ports and in the registers, precisely enough to verify the block
from it. Times are in cycles of ``clk`` unless ``hclk`` is named. ``N`` is the
processor count, ``NUM_PROCESSORS``, which is 5 in this design. The RTL
that this document specifies is frozen, and a later change to it needs a
reason from a report, a review or a failing test.

1 Ports
=======

All ports are listed in Table 1. Every output is driven from a register or
from a register gated with the core reset, so no output depends
combinationally on an input.

Table 1. Ports

=================  =====  =====  ==============  ==========================================
Port               Dir    Bits   Clock           Function
=================  =====  =====  ==============  ==========================================
clk                in     1      \-              core clock, 0.833 ns (1.2 GHz) in
                                                 functional and BIST mode, 1.0 ns in test
                                                 mode
rst_n              in     1      async           core reset, active low
hclk               in     1      \-              fabric clock, 250 MHz, asynchronous to clk
hdr_in_valid       in     1      clk             header beat offered
hdr_in_ready       out    1      clk             header beat accepted when valid and ready
hdr_in_last        in     1      clk             beat 1 of a header
hdr_in_data        in     128    clk             header words of the beat
hdr_out_valid      out    1      clk             header beat offered
hdr_out_ready      in     1      clk             deparser takes the beat
hdr_out_last       out    1      clk             beat 1 of a header
hdr_out_data       out    128    clk             header words of the beat
ahb_hresetn        in     1      hclk            fabric reset, active low, synchronous
ahb_hsel           in     1      hclk            AHB-Lite slave select
ahb_haddr          in     12     hclk            byte address
ahb_htrans         in     2      hclk            transfer type
ahb_hwrite         in     1      hclk            write when high
ahb_hsize          in     3      hclk            transfer size, only 3'b010 (word) allowed
ahb_hburst         in     3      hclk            burst type, ignored
ahb_hprot          in     4      hclk            protection, ignored
ahb_hwdata         in     32     hclk            write data
ahb_hready         in     1      hclk            previous transfer done on the bus
ahb_hrdata         out    32     hclk            read data
ahb_hreadyout      out    1      hclk            transfer done
ahb_hresp          out    1      hclk            0 OKAY, 1 ERROR
ahb_irq            out    1      hclk            interrupt, active high, level
test_mode          in     1      static          scan and test clocking
scan_en            in     1      scan_clk0       scan shift enable
scan_in            in     16     scan_clk0..3    chain inputs, chains 4k to 4k+3 in group k
scan_out           out    16     scan_clk0..3    chain outputs
scan_phase         out    1      scan_clk0       toggles at every rising edge of scan_clk0
                                                 in test mode, low otherwise
=================  =====  =====  ==============  ==========================================

2 Header streams
================

2.1 Header vector
-----------------

A header vector holds sixteen 16-bit words. Word ``i`` is bits
``16i+15:16i`` of the vector. Beat 0 carries words 0 to 7 and beat 1 carries
words 8 to 15, with word ``8b+j`` on ``hdr_in_data[16j+15:16j]`` of beat ``b``.
The output stream uses the same layout.

2.2 Input
---------

A beat is accepted at a rising edge of ``clk`` where ``hdr_in_valid`` and
``hdr_in_ready`` are both high. The cluster accepts one beat in every cycle at
the sustained rate of one header every two cycles. ``hdr_in_ready`` can fall
at any time, and the parser must then hold its beat.

The distributor pairs accepted beats with the state machine of Table 2. A
header is formed only by a beat with ``hdr_in_last`` low followed by a beat
with ``hdr_in_last`` high.

Table 2. Beat framing

==========  ===============  ======================================  ==========
State       hdr_in_last      Action                                  Next state
==========  ===============  ======================================  ==========
EXPECT0     0                keep as beat 0                          EXPECT1
EXPECT0     1                discard the beat, count one drop        EXPECT0
EXPECT1     1                header complete                         EXPECT0
EXPECT1     0                discard both beats, count one drop      SKIP
SKIP        0                discard the beat                        SKIP
SKIP        1                discard the beat                        EXPECT0
==========  ===============  ======================================  ==========

The core reset returns the state to EXPECT0. A beat 1 that the parser still
holds after a core reset is therefore discarded and counted, and the next
header is framed correctly. ``DROP_COUNT`` counts the discarded frames.

2.3 Admission and loading
-------------------------

A complete header is admitted only while ``CTRL.RUN`` is set and an entry of
the output buffer is free for it. The buffer holds ``2N + 2`` = 12
headers. An entry is taken when a header is loaded into a processor and given
back when its beat 1 leaves on ``hdr_out_``. While no entry is free, or while
``CTRL.RUN`` is clear, complete headers wait in the distributor and
``hdr_in_ready`` falls once it is full. The distributor holds one complete
header and the beat 0 of the next. A stop of ``hdr_out_ready`` never loses a
header.

The cluster counts cycles ``t`` from the release of the core reset, modulo
``8N`` wherever a count is needed. Processor ``p`` owns the load slots at the
cycles with ``(t - 2p) mod 2N = 0``, so one slot comes every two cycles and the
processors take them in turn. An admitted header is written into the context
of the processor whose slot comes next, at the rising edge that opens step 0
of that processor. In cycle ``t`` processor ``p`` is at step
``s = (t - 2p) mod 2N`` of the context that it loaded last (the young packet)
and at step ``s + 2N`` of its other context (the old packet), so its two
contexts are loaded in turn and each packet stays ``4N`` cycles.
A slot with no complete header stays empty, and that context then issues no
lookups and gives no output.

The distributor also leaves a slot empty while a table command to a match or
action bank is pending (section 4.3).

2.4 Output
----------

Each header is captured from its context at the edge that closes its step
``4N - 1``, which is the edge of the next load into that context, and sent as
beat 0 followed by beat 1 (``hdr_out_last`` high). Headers leave in the order
in which they were accepted. ``hdr_out_valid`` stays high and the beat stays
unchanged until ``hdr_out_ready`` takes it. With ``hdr_out_ready`` high and
the input stream continuous, one header leaves every two cycles.

The latency from the accepting edge of beat 1 to the first rising edge of
``clk`` at which ``hdr_out_valid`` is high with beat 0 is between ``4N + 2``
and ``4N + 5`` cycles with no output stall.

2.5 Throughput
--------------

With a continuous input stream and ``hdr_out_ready`` held high, the mean
interval between headers at ``hdr_out_`` is 2.0 cycles, whatever the
schedule, including the case with one lookup in every cycle. At the
functional clock of 1.2 GHz this is 600 million headers a second.

3 Processing
============

3.1 Schedule
------------

The schedule table has ``2N`` rows (``SCHED0`` to ``SCHED(2N-1)``).
Processor ``p`` reads row ``s mod 2N`` at step ``s`` of its contexts, and a
lookup applies to the young packet, which is the one in steps 0 to
``2N - 1``. A row holds the fields of Table 3.

Table 3. Schedule row

======  =========  =================================================
Bits    Field      Meaning
======  =========  =================================================
3:0     SEL0       header word for key bits 15:0
7:4     SEL1       header word for key bits 31:16
11:8    SEL2       header word for key bits 47:32
15:12   SEL3       header word for key bits 63:48
23:16   TABLE_ID   table identifier compared with the entry
31      LOOKUP     a lookup is issued at this row
======  =========  =================================================

Only rows 0 to ``4N - 12`` (0 to 8) can enable a lookup, because its header
writes must land by step ``4N - 1``. A write that sets LOOKUP in a higher row
gets an ERROR response and changes nothing. The table is written only while
``CTRL.RUN`` is clear. A write while it is set gets an ERROR response and
changes nothing. Reads are always allowed. A row written while packets are still in the
processors takes effect at its next read, so software stops the header
input after a beat 1 and waits for ``STATUS.IDLE`` before it clears
``CTRL.RUN`` and changes the schedule.

3.2 Lookup
----------

A lookup issued at row ``r`` builds the key
``{word[SEL3], word[SEL2], word[SEL1], word[SEL0]}`` from the young packet
and reads entry ``index`` of all four exact-match banks, where

    ``index = TABLE_ID ^ key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^
    key[39:32] ^ key[47:40] ^ key[55:48] ^ key[63:56]``.

Way ``w`` (bank ``w``) hits when its entry is valid, its table ID equals
TABLE_ID and its key equals the key. With several hits the lowest way is
used. On a hit the action bank ``w`` is read at the entry's action pointer
and the instruction memory of the issuing processor at the entry's
instruction pointer, and the instruction is executed (section 3.3). On a miss
the packet is unchanged by that row.

Keys are always taken from the header as loaded, because no header write can
land before step 11.

3.3 Actions
-----------

An instruction has four 16-bit slots, one for each ALU. Slot ``i`` is bits
``16i+15:16i`` of the instruction word, with the fields of Table 4.

Table 4. ALU slot

======  =======  ==========================================================
Bits    Field    Meaning
======  =======  ==========================================================
3:0     SRC_B    operand B select, with bit 4 below
4       B_ACT    0: B is header word SRC_B; 1: B is action word SRC_B[1:0],
                 and SRC_B[3:2] must be 0, else B is 0
8:5     SRC_A    operand A is header word SRC_A
12:9    DEST     header word written with the result
15:13   OP       operation, Table 5
======  =======  ==========================================================

Action word ``j`` is bits ``16j+15:16j`` of the 64-bit action entry.

Table 5. ALU operations

====  =====  ===================================
OP    Name   Result
====  =====  ===================================
0     NOP    nothing is written
1     MOV    B
2     ADD    (A + B) mod 2^16
3     SUB    (A - B) mod 2^16
4     AND    A & B
5     OR     A | B
6     XOR    A ^ B
7     SHL    (A << B[3:0]) mod 2^16
====  =====  ===================================

The pipeline fixes three edges for a lookup issued at row ``r``, counted from
the edge that opens the packet's step 0:

* the result register holds hit and instruction pointer at edge ``r + 5``
  (match latency 4 from the key register at ``r + 1``);
* operands A and B are captured at edge ``r + 9`` and see exactly the header
  writes made at earlier edges, so an action of row ``r`` sees the results of
  rows ``r - 3`` and lower;
* results are written at edge ``r + 11`` (action latency 6).

When several ALUs of one instruction write the same header word, the lowest
numbered ALU wins. Two rows never write at the same edge.

3.4 Bank conflicts
------------------

The match crossbar serves one lookup in each cycle. A schedule is correct
when at most one processor enables a lookup in any cycle. When several
processors issue a lookup in the same cycle, the lowest numbered processor
proceeds, and each other lookup completes as a miss. Each lost lookup adds
one to ``CONFLICT_COUNT`` (saturating at 2^32 - 1) and sets ``STATUS.CONFLICT``.
``ahb_irq`` is high while ``STATUS.CONFLICT`` and ``CTRL.IRQ_EN`` are both set
(section 5.5).

4 Tables
========

4.1 Entry formats
-----------------

A table entry is written and read through ``TBL_DATA0`` to ``TBL_DATA3``.
Table 6 gives the layout. The match bank stores all 128 bits and the action
bank and instruction memory store ``{TBL_DATA1, TBL_DATA0}``. Unused bits of a
match entry are stored and read back unchanged.

Table 6. Entry layout

=============  =====================  ========================================
Entry          Register and bits      Field
=============  =====================  ========================================
match          TBL_DATA0[31:0]        key[31:0]
match          TBL_DATA1[31:0]        key[63:32]
match          TBL_DATA2[7:0]         table ID
match          TBL_DATA2[15:8]        action pointer
match          TBL_DATA2[22:16]       instruction pointer
match          TBL_DATA2[31]          valid
action         TBL_DATA1, TBL_DATA0   action words 3 to 0
instruction    TBL_DATA1, TBL_DATA0   ALU slots 3 to 0
=============  =====================  ========================================

4.2 Table commands
------------------

A write to ``TBL_CMD`` starts a table command with the fields of Table 7. A
write command copies ``TBL_DATA0`` to ``TBL_DATA3`` into the entry in one
macro cycle, so a lookup sees the whole old entry or the whole new one. A read
command copies the whole entry into ``TBL_DATA0`` to ``TBL_DATA3`` (bits that
the macro lacks read 0). The data phase of the ``TBL_CMD`` write is held with
``ahb_hreadyout`` low until the command is done, so the next transfer sees its
result.

Table 7. TBL_CMD

======  ========  ==================================================
Bits    Field     Meaning
======  ========  ==================================================
7:0     INDEX     entry (bit 7 must be 0 for an instruction memory)
11:8    TARGET    0-3 match bank 0-3, 4-7 action bank 0-3,
                  8 to 7+N: instruction memory of processor 0 to N-1
16      WRITE     1 write, 0 read
======  ========  ==================================================

A command with TARGET 8+N to 15, or INDEX bit 7 set for an instruction memory,
or while the BIST is busy, gets an ERROR response and does nothing.

4.3 Table commands under traffic
--------------------------------

A command uses its macro only in a cycle in which no lookup or instruction
read uses it. An instruction memory is read at most twice in ``2N`` cycles. A
lookup uses all four match banks in its match cycle and all four action banks
in the next cycle. While a command to a match or action bank is pending, the
distributor loads no context, so the lookups of the packets already in the
processors end and the banks become free. This holds for any schedule,
including one with conflicts.

A packet loaded after the command's data phase ends sees the new entry. A
lookup of a packet that is in a processor while the command is pending sees
either the whole old entry or the whole new entry, and which one is free,
but a later lookup never sees an older entry than an earlier one. No packet
is lost or reordered.

The data phase of a ``TBL_CMD`` write lasts at most 16 ``hclk`` cycles,
with the core running and ``ahb_hresetn`` high.

5 Registers
===========

5.1 Transfers
-------------

The cluster is an AHB-Lite slave. Only single 32-bit transfers (``HSIZE``
word, address aligned) are supported. A transfer of another size, to an
unaligned address or to an unmapped address gets a two-cycle ERROR response.
A write to a read-only register is ignored with OKAY, and a read of a
write-only register returns 0.
``HTRANS`` IDLE and BUSY get an OKAY response with no wait. ``ID`` and
``FABRIC_STATUS`` answer with no wait state, and every core register transfer
has wait states while it crosses to the core clock. Reserved bits read 0 and
are ignored on write.

A core register transfer crosses to ``clk`` through a two-flop synchronizer
and is taken by the core at one rising edge of ``clk``. A write changes the
register at that edge, together with the events of the cycle that the edge
ends, and a read returns the value that the register holds in that cycle.
The edge is the fourth or the fifth rising edge of ``clk`` after the rising
edge of ``hclk`` that launches the transfer, which is the last edge of the
address phase for a read, and the next edge, at which HWDATA is sampled, for
a write.
Which of the two it is depends on the phase of the clocks at the
synchronizer. In a simulation with ideal clocks it is the fourth, unless the
two edges coincide.

5.2 Reset of each domain
------------------------

Table 8 gives what each reset clears. A reset of one domain alone leaves the
other running.

Table 8. Resets

============================  ==================================================
Reset                         Effect
============================  ==================================================
core (rst_n low)              clears contexts, pipelines, distributor, collector,
                              output buffer, schedule table and core registers;
                              keeps SRAM contents; ``hdr_in_ready`` and
                              ``hdr_out_valid`` are low while it lasts; core
                              transfers on AHB get ERROR
fabric (ahb_hresetn low)      clears the AHB slave; traffic keeps running; a
                              table command in flight is either completed or
                              dropped, and which one is free; a write that is
                              dropped leaves the entry unchanged
============================  ==================================================

Core reset. ``rst_n`` can fall at any time. ``hdr_in_ready`` and
``hdr_out_valid`` fall within one ``clk`` cycle of ``rst_n`` falling. The
core enters reset two or three ``clk`` edges after ``rst_n`` falls, and
leaves it two or three ``clk`` edges after ``rst_n`` rises. A beat
offered in the first cycle in which ``hdr_in_ready`` is high again is
accepted normally. A header that the reset cut short on ``hdr_out_`` is not
finished, and the next beat on ``hdr_out_`` after the reset is a beat 0, so a
deparser that sees two beats 0 in a row discards the first. ``FABRIC_STATUS.
CORE_READY`` reads 0 from at most four ``hclk`` cycles after ``rst_n`` falls,
and 1 at most four ``hclk`` cycles after the core leaves reset, because the
core's reset state reaches the fabric through a two-flop synchronizer. It
therefore rises no earlier than the second rising edge of ``hclk`` after the
core leaves reset. A core
transfer gets ERROR when ``CORE_READY`` reads 0 in its address
phase, and OKAY otherwise. A core transfer that is waiting when the core enters
reset ends with ERROR, and a table command in it may have been done. One that
the core had already answered before its reset can still end OKAY.

Fabric reset. ``ahb_hresetn`` is a synchronous reset of the fabric domain.
A transfer whose address phase is in the first ``hclk`` cycle after
``ahb_hresetn`` rises is accepted and completes normally. A register write
in flight when the fabric reset asserts is either done or dropped, as a table
command is.

Each reset is held low for at least four cycles of each clock, so that its
copy in the other domain is seen.

5.3 Register map
----------------

Table 9 lists the registers. The fabric registers answer during a core reset.
The core registers get ERROR while the core is in reset.

Table 9. Register map

=======  =====================  ======  ======  ======================================
Offset   Name                   Access  Domain  Reset value
=======  =====================  ======  ======  ======================================
0x000    ID                     R       fabric  0x4D41_5505 (low byte is N)
0x004    FABRIC_STATUS          R       fabric  bit 0 CORE_READY
0x010    CTRL                   RW      core    0
0x014    STATUS                 R/W1C   core    0x2 (IDLE)
0x018    CONFLICT_COUNT         R/W     core    0
0x01C    DROP_COUNT             R/W     core    0
0x040    SCHED0 to SCHED(2N-1)  RW      core    0, at 0x040 + 4 x row
0x080    TBL_DATA0..3           RW      core    0, at 0x080 + 4 x word
0x090    TBL_CMD                W       core    \-
0x0A0    BIST_CTRL              W       core    \-
0x0A4    BIST_STATUS            R       core    0
=======  =====================  ======  ======  ======================================

The fields are given in Table 10.

Table 10. Register fields

==============  ======  ============  ===================================================
Register        Bits    Field         Meaning
==============  ======  ============  ===================================================
CTRL            0       RUN           admit headers
CTRL            1       IRQ_EN        let STATUS.CONFLICT drive ahb_irq
CTRL            2       BIST_IRQ_EN   let STATUS.BIST_END drive ahb_irq
STATUS          0       CONFLICT      a lookup was lost to a bank conflict; write 1 clears
STATUS          1       IDLE          no header, nor a beat 0 waiting for its beat 1,
                                      in the distributor, processors or buffer
STATUS          2       BIST_BUSY     the BIST is running
STATUS          3       BIST_END      a BIST run has ended; write 1 clears
CONFLICT_COUNT  31:0    COUNT         lost lookups; any write clears
DROP_COUNT      31:0    COUNT         discarded input frames; any write clears
BIST_CTRL       0       START         1 starts the BIST
BIST_STATUS     0       DONE          the last BIST run has ended, cleared when a run
                                      starts
BIST_STATUS     1       PASS          it ended with no failing macro
BIST_STATUS     28:16   FAIL          one bit a macro: 0-3 match banks, 4-7 action banks,
                                      8-12 instruction memories
==============  ======  ============  ===================================================

``CTRL.BIST_IRQ_EN`` and ``STATUS.BIST_END`` are added in release 1.1. In
release 1.0 both read 0 and ignore writes.

CONFLICT_COUNT and DROP_COUNT saturate. When an event and a write to the same
counter meet in one cycle, the write wins. When a conflict and a write of 1 to
``STATUS.CONFLICT`` meet in one cycle, the conflict wins and the bit stays
set. Likewise, when the end of a BIST run and a write of 1 to
``STATUS.BIST_END`` meet in one cycle, the end wins and the bit stays set.

5.4 Memory BIST
---------------

Writing ``BIST_CTRL.START`` with ``CTRL.RUN`` clear and ``STATUS.IDLE`` set
starts March C- over all thirteen macros at the core clock of 1.2 GHz, with
a solid background (all zeros, then all ones). A start while ``CTRL.RUN`` is
set, while the cluster is not idle or while the BIST runs gets an ERROR
response.
The run ends within 3,000 ``clk`` cycles of the end of the ``BIST_CTRL``
write and sets ``BIST_STATUS.DONE``, with ``PASS`` or the failing macros.
In the next ``clk`` cycle it sets ``STATUS.BIST_END``, which stays set until
software writes 1 to it, so that the end of a run can raise ``ahb_irq``
(section 5.5) in place of polling ``BIST_STATUS``.
``BIST_STATUS.FAIL`` reads 0 until ``DONE`` is set. The run leaves every word
of every macro zero, so all entries are invalid afterwards. During the run
table commands get ERROR, and ``STATUS.IDLE`` stays set, since no header is
in the cluster. ``CTRL.RUN`` must stay clear until ``DONE`` is set.

5.5 Interrupt
-------------

``ahb_irq`` is the fabric-clock copy of ``(STATUS.CONFLICT and CTRL.IRQ_EN)
or (STATUS.BIST_END and CTRL.BIST_IRQ_EN)`` and follows it within four
``hclk`` cycles of the core cycle in which any of the four bits changes. The
two sources share the one output; software reads ``STATUS`` to tell them
apart, and clears each by writing 1 to its bit. A fabric reset does not
change ``ahb_irq``.

6 Test
======

``test_mode`` high selects the test clocking, and the tester then drives
``clk`` at 1.0 GHz. A two-bit phase counter on the ungated ``clk`` opens the
gate of scan group ``k`` in one cycle of four, so group ``k`` is clocked by
``scan_clkk`` at 250 MHz with its rising edge ``k`` ns after group 0's. ``scan_phase`` toggles at each rising edge of
``scan_clk0``, which tells the tester the phase. Group ``k`` takes ``scan_en``
one group edge after group ``k - 1``, starting with group 0 at its first edge
after the port changes, so every group gets the same number of shift edges.
Chains ``4k`` to ``4k + 3`` belong to group ``k``. Each chain inverts its data
an odd or even number of times, as the scan report of the final netlist gives.
Outside test mode the core reset clears the phase counter, so that in test
mode after it group 0 takes the rising edges of ``clk`` numbered 4m + 1
after the edge at which the core leaves reset, and group ``k`` those
numbered 4m + k + 1. In test mode the counter runs on through a core reset.
In test mode both resets come straight from their ports, and
``CORE_READY`` follows ``rst_n`` with no synchronizer. The fabric flops are
clocked by ``scan_clk2``, so in test mode the AHB-Lite ports are sampled and
driven at the rising edges of ``scan_clk2`` and ``hclk`` is not used.
