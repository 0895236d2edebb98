..
   ==========================================================================
   integration.rst : notes for placing mau_cluster on the chip
   ==========================================================================

==============================
mau_cluster integration notes
==============================

The cluster is a hard block of 227.07 x 162.27 um, of which the chip places
80 copies, 40 in each direction. From release 1.5 it is also delivered on
a compact outline of 211.03 x 150.66 um (section 7). It is delivered with its GDS, a LEF
abstract, a timing view for each corner, the routed netlist with and without
its physical cells, the parasitics of each corner and the constraints of its
four modes. Ports and registers are specified in the interface
specification. These notes give what the chip must provide and respect.

1 Views
=======

1.1 Files
---------

``make final`` builds every view from the final database of the layout.
Table 1 lists them. The GDS is written to ``build/layout`` and the others to
``build/layout/views``. The LEF and the two timing views are also committed
in ``views/``, and the sign-off run fails when the committed copies differ
from the ones just built. ``make views-commit`` copies them there after a
final run. The committed views are those of release 1.6's base layout (run
156), and the compact level's are in ``views/mau_cluster_compact`` (run
170, section 7).
Release 1.1's were those of its metal ECO layout: ``make eco-final`` at its
release commit builds them in ``build/eco/layout``. A later release that
carries a metal ECO ships that layout's views in the same way (``make
eco-views-commit``).

Table 1. Hand-off views

===========================  ===============  ==========================================
File                         Corner or mode   Made by
===========================  ===============  ==========================================
``final.gds``                \-               the final DEF merged with the cells' GDS
                                              (``make gds``, ``flow/stream.py``)
``mau_cluster.lef``          \-               abstract of the final layout with pin
                                              notches (``flow/abstract.tcl``), read back
                                              by ``flow/lef_check.tcl``
``mau_cluster_slow.lib``     slow, func       timing model of a session with the slow
                                              corner alone (``flow/views.tcl``)
``mau_cluster_fast.lib``     fast, func       the same with the fast corner alone;
                                              both checked by ``flow/liberty_check.py``
``mau_cluster.v``            \-               routed netlist without taps, fill and
                                              decap (finish step)
``mau_cluster_physical.v``   \-               routed netlist of every cell, with supply
                                              pins (finish step)
``mau_cluster_slow.spef``    slow             extraction of the final layout (finish
                                              step)
``mau_cluster_fast.spef``    fast             the same extraction, since the kit has one
                                              set of rules
``mau_cluster_func.sdc``     func             the mode's constraints read on the final
                                              layout and written out again
                                              (``flow/mode_sdc.tcl``)
``mau_cluster_shift.sdc``    shift            as for func
``mau_cluster_capture.sdc``  capture          as for func
``mau_cluster_bist.sdc``     bist             as for func
===========================  ===============  ==========================================

The slow corner is SS at 0.63 V and 100 C, and the fast corner FF at 0.77 V
and 0 C.

1.2 Abstract
------------

The abstract has the die as its size, the signal pins at the die edges as
the floorplan places them, and VDD and VSS as the block's M9 straps. Table 2
gives the pins of the abstract of the final layout (runs 24 and 29 alike), as
``flow/lef_check.tcl`` counts them after reading it back.

Table 2. Abstract pins

=============  ========  =====  ====================================
Edge or net    Layer     Pins   Ports or shapes
=============  ========  =====  ====================================
west           M4        131    ``hdr_in_``
east           M4        131    ``hdr_out_``
south          M5        133    AHB-Lite, clocks, resets and test
VDD            M9        28     straps 3 um wide, 8 um apart
VSS            M9        28     straps between the VDD straps
=============  ========  =====  ====================================

Every metal from M1 to M9 is blocked over the whole die, so the chip can
route nothing across the block. The blockage of M4 and M5 leaves a notch
around each signal pin, two track pitches to each side and one pitch beyond
its inner end, because the router finds no access point on a pin under a
blockage of its own layer or one track from it. A wire that enters a notch
ends there. The check fails the build when a pin leaves its planned edge or
layer or differs from the layout, when a supply pin lies off M9, or when any
layer from M1 to M9 is open outside the notches.

1.3 Timing views
----------------

The timing views model the functional mode. Each is written in a session
that holds its own corner alone, so that the fast view carries the fast
clock-to-output, and from the functional constraints without their
``set_driving_cell`` lines, which would otherwise be counted into every arc.
Their arcs start and end at the block's flip-flops. No data port reaches a
macro without a flip-flop between them. Note the following:

* Each clock-to-output arc appears twice. The timing group with an
  ``sdf_cond`` holds the early delays and the other the late ones.
* ``clk`` and ``hclk`` carry the insertion delay of the block's trees
  (``min_clock_tree_path`` and ``max_clock_tree_path``), to which the chip's
  trees are balanced. Release 1.6's base moves ``clk``'s by more than 10
  ps against release 1.5, as Table 2a gives: 36.4 / 37.9 ps earlier at SS
  and 18.4 / 21.4 ps earlier at FF, and the chip must balance its ``clk``
  tree to release 1.6's views. ``hclk`` moves by less than 10 ps. Release
  1.4 changed ``hclk``'s by more than 10 ps against release 1.3, 53 ps
  earlier at SS and 30 to 32 ps earlier at FF, back below release 1.2's.
* ``test_mode`` and ``scan_en`` are held low in the functional mode and have
  no arc. Neither have ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``,
  which the slave does not read.
* The pins of release 1.6's base stand where release 1.2's abstract has
  them, and its LEF equals those of releases 1.2 to 1.5 byte for byte.
* Exceptions that end at a clock are left out of the model. ``ahb_hresetn``
  therefore has setup and hold arcs to ``clk`` besides those to ``hclk``. It
  reaches the core only through a synchronizer, so the chip times it against
  ``hclk`` alone.
* ``hdr_in_ready`` and ``hdr_out_valid`` have an arc from ``rst_n``, because
  the core reset gates them.

Table 2a. Insertion delay of the base's timing views, rising, at the
smallest input slew (ps)

=====  ======  ====================  ====================  ====================  ====================  ====================  =============
Clock  Corner  Release 1.2, min/max  Release 1.3, min/max  Release 1.4, min/max  Release 1.5, min/max  Release 1.6, min/max  1.5 to 1.6
=====  ======  ====================  ====================  ====================  ====================  ====================  =============
clk    SS      274.6 / 344.7         224.8 / 285.3         218.7 / 283.3         229.1 / 288.2         192.8 / 250.3         -36.4 / -37.9
clk    FF      165.4 / 201.7         132.1 / 171.8         131.5 / 180.3         139.2 / 175.4         120.7 / 154.0         -18.4 / -21.4
hclk   SS      102.2 / 109.2         144.8 / 152.1         91.8 / 99.2           89.9 / 100.1          93.2 / 101.1          +3.3 / +1.0
hclk   FF      61.2 / 65.3           82.9 / 90.6           53.4 / 58.4           52.7 / 58.8           54.3 / 59.1           +1.6 / +0.3
=====  ======  ====================  ====================  ====================  ====================  ====================  =============

``scripts/tree_insertion.py`` reads these arcs from any two sets of views.
The port budgets count from the mean arrival of the routed tree, so they
keep their meaning against the new figures.

1.4 Constraints
---------------

The constraint files in ``constraints/`` source the common clock, port and
exception files and the sign-off command's SDC procedures, which set each
port budget from the mean clock arrival of the routed tree. For the chip, each mode is read on the final
layout with both corners' parasitics and written out again in a session of
its own. Every budget then names its reference pin, and each file stands
alone. On the layout of run 17 each written file gave the same worst setup
and hold slack as its source. The functional file keeps the port drivers.

2 Placement on the chip
=======================

The block is placed in orientation R0, with header inputs on the west edge,
header outputs on the east edge, and AHB-Lite, clocks, resets and test ports
on the south edge. The parser abuts the west edge and the deparser the east
edge. Signal routing uses M1 to M7 inside the block, and M8 and M9 carry
only its grid.

The block's M9 straps are fed by flip-chip bumps at a 50 um pitch, at
(25 + 50i, 25 + 50j) um from the block's lower-left corner, VDD where i + j
is even and VSS where it is odd. The lower-left corner must therefore stand
on the chip's bump grid at a point where the bump at (25, 25) um is VDD. A
mirrored block would lose this pattern. Each bump feeds the two straps of its
rail under its 16 um pad.

3 Clocks and resets
===================

The chip drives ``clk`` at 1.2 GHz in the functional and BIST modes. In the
scan modes the tester drives ``clk`` at 1.0 GHz, and the block derives from
it the four 250 MHz scan group clocks, whose edges fall 1 ns apart. Release
1.1 takes ``clk`` at 1.0 GHz in every mode. Table 3 gives the clocks by
mode.

Table 3. Clocks by mode

=======  ==========================  ===================================  ==========================
Mode     ``clk``                     Scan group clocks                    ``hclk``
=======  ==========================  ===================================  ==========================
func     0.833 ns (1.2 GHz)          \-                                   4.0 ns, asynchronous
bist     0.833 ns (1.2 GHz)          \-                                   4.0 ns, asynchronous
shift    1.0 ns (1.0 GHz), tester    4.0 ns, group ``k`` at ``k`` ns      clocks nothing
capture  1.0 ns (1.0 GHz), tester    4.0 ns, group ``k`` at ``k`` ns      clocks nothing
=======  ==========================  ===================================  ==========================

Table 4 gives the clock and reset ports.

Table 4. Clock and reset ports

===============  ======================================================
Port             Note
===============  ======================================================
``clk``          core clock, driven by a buffer no stronger than BUFx8
``hclk``         AHB-Lite fabric clock, asynchronous to ``clk``
``rst_n``        core reset, asynchronous; it gates ``hdr_in_ready`` and
                 ``hdr_out_valid`` at once and reaches the core logic
                 through a synchronizer, for assertion and release alike
``ahb_hresetn``  fabric reset, released synchronously to ``hclk`` as AHB
                 requires, since the fabric domain uses it directly
===============  ======================================================

Each reset must be held low for at least four cycles of each clock. A reset
of one domain alone leaves the other running, and Table 5 gives what it does
at the ports. Its cycle bounds are those of the interface specification,
section 5.2.

Table 5. A reset of one domain alone

=====================  ============================================================
Reset                  Behaviour at the ports
=====================  ============================================================
``rst_n`` low          ``hdr_in_ready`` and ``hdr_out_valid`` fall and stay low, so
                       no beat is accepted or offered. A header cut short on
                       ``hdr_out_`` is not finished, and the next beat offered is a
                       beat 0. AHB transfers to core registers get ERROR, while the
                       fabric registers answer. The SRAM contents are kept.
``ahb_hresetn`` low    The AHB slave is cleared and traffic on the header ports goes
                       on. A table command in flight is either completed or dropped.
                       A transfer in the first ``hclk`` cycle after the reset ends is
                       accepted.
=====================  ============================================================

Port budgets count from the mean clock arrival at the block's registers, as
the timing views give it. They stay in nanoseconds at 1.2 GHz, so the header
ports take 48% (in) and 54% (out) of the core period, against 40% and 45%
at 1.0 GHz.

4 Test
======

4.1 Scan
--------

``test_mode`` selects the test clocking and must be static in each mode. With
it high, the tester drives ``clk`` at 1.0 GHz and the block divides it into
four scan group clocks of 250 MHz, whose rising edges fall 1 ns apart, group
``k`` at ``k`` ns after group 0.
They are not ports, so ``scan_phase`` shows their phase: it toggles at each
rising edge of group 0's clock. Table 6 gives the scan ports. Their budget is
2 ns outside the block each way, against the clock that the table names.

Table 6. Scan ports

====================  =============  ==========================================
Port                  Clock          Use
====================  =============  ==========================================
``scan_in[4k+j]``     group ``k``    input of chain ``4k + j`` (``j`` 0 to 3)
``scan_out[4k+j]``    group ``k``    output of that chain
``scan_en``           group 0        shift when high
``scan_phase``        group 0        toggles at each group 0 rising edge
====================  =============  ==========================================

The sixteen chains hold 695 to 724 flip-flops each in the final layout of
release 1.1 (run 29). The 116 spare flip-flops are on no chain, three of
them in use in release 1.1. The present sources make those three registers
ordinary ones, which join the chains at the next layout.
Some chains invert their data, as the scan report of the final netlist gives.
Group 0 samples ``scan_en`` at its edge, and each later group takes it from
the group before at its own edge, 1 ns later. A change of ``scan_en`` thus
needs no window between groups, and every group gets the same number of shift
edges. In test mode both resets come straight from their ports, and the
fabric flip-flops, with the AHB-Lite ports, run on group 2's clock instead of
``hclk``.

4.2 Memory BIST
---------------

The BIST runs March C- over all thirteen macros at the core clock of
1.2 GHz in the bist mode, started and read over AHB-Lite:

1. Stop the header input after a beat 1, wait until ``STATUS.IDLE`` reads 1,
   and clear ``CTRL.RUN``.
2. Write 1 to ``BIST_CTRL.START``. A start while the cluster runs, is not
   idle or is still in a BIST run gets ERROR.
3. Poll ``BIST_STATUS`` until ``DONE`` reads 1, at most 3,000 ``clk`` cycles
   after the write. ``STATUS.BIST_BUSY`` is set meanwhile, and table
   commands get ERROR.
4. Read ``PASS``, or the failing macros in ``FAIL`` (bits 0 to 3 match banks,
   4 to 7 action banks, 8 to 12 instruction memories).
5. Write the tables and the schedule again before setting ``CTRL.RUN``,
   because the run leaves every word of every macro zero.

5 Power
=======

The block's sign-off measures the static drop from its bumps, taken as ideal
sources, to every cell, and holds it to the specification's 3% per rail at
1.25 times each mode's power. Drops in series add, so the drop in the bumps,
the package and the supply above them comes on top, and the chip must budget
it from what the block leaves. Table 7 gives the block's share as release
1.4 measured it over steady traffic, the specification's functional
workload, beside releases 1.3 and 1.2 over the same window of the same
course, all with the core clock at 1.2 GHz.

Table 7. Static drop of the block

===============================  ==========================  ==========================  ==========================  ===============
Workload                         Release 1.4 (run 88)        Release 1.3 (run 79)        Release 1.2 (run 59),       Source
                                                                                         earlier window
===============================  ==========================  ==========================  ==========================  ===============
functional, at its own power     1.71% VSS (103.31 mW)       1.62% VSS (103.40 mW)       1.82% VSS (112.69 mW)       sign-off
functional, at 1.25 times        2.13% VSS, scaled           2.03% VSS, scaled           2.28% VSS, scaled           sign-off x 1.25
functional, at 1.25 times        1.84% VSS, 1.65% VDD        1.53% VSS, 1.44% VDD        \-                          own func-ir
                                 (73.3 mW)                   (73.5 mW)
shift, at 1.25 times             0.40% VSS, 0.39% VDD        0.45% VSS, 0.47% VDD        \-                          own shift-ir
                                 (25.0 mW)                   (25.1 mW, run 61)
===============================  ==========================  ==========================  ==========================  ===============

Release 1.6's base leaves 0.69 points (1.85% VSS at 1x, run 156), and
release 1.5's base left 0.99 points (1.61% VSS, run 111). Release 1.6's
first base layout left 0.89 points (run 121). The relaid base differs from
it in its netlist, its placement and its rails' via stacks to M5, now at
their least width on the M3 and M4 tracks; its worst drop is at a clock
buffer beside bank pair 1's match memory, and which of these raised it was
not traced. The compact
derivative's share is in section 7.4. Release 1.4 left 0.87
points of the specification's 3% to the chip's grid above the bumps, 0.10 points less than release 1.3 (0.97 points), and
the chip budgets its grid from the figure of the release that it uses. The functional drop rose with the new
placement, its worst cell now the clock buffer of bank pair 2's match
memory; the cause was not traced. Release 1.2's notes gave its share from
the whole-run average, 0.88 points, and over steady traffic of the earlier
window it left 0.72 points.

The two functional figures price the macros differently. Sign-off takes
85.4 mW for them, and the own check the specification's energy per read,
4.0, 2.5 and 1.5 pJ, once in each 0.833 ns cycle (40.2 mW), with the
workload's own activity for the cells. Both take the same window of the
same course of the workload run.

The own check runs the bench's workload at the ``clk`` period of
``design.json`` and fails unless the period that the run measured is
within 1 ps of the period of ``clk`` in the functional constraints. Run 88
measured 0.833 ns. In the scan modes the tester's 1.0 GHz clock and the
250 MHz shift are those of release 1.1, and each macro draws 0.2 mW.

6 Estimates
===========

The macros have a typical-only Liberty view, which sign-off derates by 10%
at both corners. Every timing figure of a path into or out of a macro is
therefore an estimate. This includes the block's internal slack and the
minimum ``clk`` period in the timing views wherever such a path is the worst
one. The port arcs of the timing views do not pass through a macro. The
drop figures take the specification's read power of the macros, and are
estimates too.

7 Compact derivative
====================

Release 1.5 delivers the same cell, ``mau_cluster``, on a second outline,
the compact derivative. Its views are in ``views/mau_cluster_compact`` and
are built in ``build/compact/layout`` (``make LEVEL=mau_cluster_compact
final``). The first lines of its LEF and Liberty name the outline. It has
the same ports, port budgets, clocks, modes, test and BIST as the base, and
this section gives only what differs. Release 1.5's compact is signed off
(run 112), and so is release 1.6's, with the mended core reset (run 170).

7.1 Outline and pins
--------------------

The die is 211.032 x 150.660 um (31,794 um2), the core 204.984 x 146.340 um
with the base's margins. Every signal pin keeps its edge, its layer and its
order, and stands at release 1.2's position moved along its edge in
proportion to the edge's length, on its track pitch. The header pins span
y 38.9 to 59.4 um on the west edge and 9.3 to 59.4 um on the east edge,
and the south pins x 65.1 to 139.4 um; adjacent pins are one track
(0.048 um) or more apart, against two on the base. Table 8 gives a few.

Table 8. Pin positions of the compact outline against the base (um)

==================  ==================  ==================  ========
Port                Base                Compact             Edge
==================  ==================  ==================  ========
``clk``             x 78.444            x 72.924            south
``hclk``            x 78.540            x 72.972            south
``rst_n``           x 78.636            x 73.068            south
``ahb_haddr[0]``    x 75.948            x 70.572            south
``scan_en``         x 86.604            x 80.508            south
``hdr_in_valid``    y 55.308            y 51.372            west
``hdr_in_data[0]``  y 50.028            y 46.428            west
``hdr_out_valid``   y 42.924            y 39.852            east
``hdr_out_ready``   y 41.964            y 38.940            east
==================  ==================  ==================  ========

7.2 Bumps
---------

The bumps stand at (10.5 + 50i, 25 + 50j) um from the block's lower-left
corner, five columns and three rows, VDD where i + j is even and VSS where
it is odd. The lower-left corner must therefore stand 10.5 um west and
25 um south of a VDD bump of the chip's grid. The east column's pads
reach 7.5 um over the die's east edge, and the bump at (210.5, 75) um
finds no VSS strap on the die, so VSS is fed by six bumps and VDD by
eight. A mirrored block would lose this pattern.

7.3 Clocks
----------

Table 9 gives the insertion delay of the compact's timing views against
release 1.4's. Both clocks' trees change, ``clk``'s latest register by
15.8 ps at FF, so the chip balances its trees to the compact's own views.
The leaf buffers of ``clk``'s registers are RVT on the compact, and its
earliest ``clk`` register arrives 18.0 ps later at SS than on release
1.5's compact; every other figure moves by less than 10 ps against it. The
compact's ``clk`` skew is 41 ps in sign-off's figure (run 170).

Table 9. Insertion delay of the compact's timing views, rising, at the
smallest input slew (ps)

=====  ======  ====================  ====================  ====================  =============
Clock  Corner  Release 1.4, min/max  Compact 1.5, min/max  Compact 1.6, min/max  1.4 to 1.6
=====  ======  ====================  ====================  ====================  =============
clk    SS      218.7 / 283.3         198.5 / 271.3         216.5 / 274.3         -2.2 / -9.0
clk    FF      131.5 / 180.3         126.0 / 168.1         126.7 / 164.5         -4.8 / -15.8
hclk   SS      91.8 / 99.2           91.9 / 99.8           93.5 / 102.8          +1.7 / +3.6
hclk   FF      53.4 / 58.4           53.3 / 58.4           54.1 / 59.6           +0.7 / +1.2
=====  ======  ====================  ====================  ====================  =============

7.4 Drop
--------

Table 10 gives the drop of both levels of release 1.6 over steady
traffic. The compact's limits hold its drop to 1.84% at its own power, so
that it leaves the chip at least 0.7 points of the 3%. Its VSS rail reads
1.68% in run 170, 2.10% scaled to 1.25 times, and leaves the chip 0.90
points; its VDD rail reads 1.45% and leaves 1.18 points.

Table 10. Static drop of both levels

==============================  ==========================  ============================  ==============
Workload                        Base (run 156)              Compact (run 170)             Source
==============================  ==========================  ============================  ==============
functional, at its own power    1.85% VSS, 1.59% VDD        1.68% VSS, 1.45% VDD (103.45  sign-off
                                (103.23 mW)                 mW)
functional, at 1.25 times       2.31%, scaled               2.10% VSS, 1.82% VDD, scaled  sign-off x
                                                                                          1.25
functional, at 1.25 times       2.15% VSS, 1.94% VDD        2.01% VSS, 1.62% VDD          own func-ir
shift, at 1.25 times            0.57% VSS, 0.54% VDD        0.54% VSS, 0.49% VDD          own shift-ir
share of the 3% left to the     0.69 points                 0.90 points on VSS, 1.18 on   sign-off x
chip                                                        VDD                           1.25
==============================  ==========================  ============================  ==============
