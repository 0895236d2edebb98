# ==============================================================================
# mau_cluster.tcl : base level outline, macros, pins and grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Height follows from the aspect ratio, and the margins keep the die at the
# same ratio as the core.
set core_width          221.0
set utilization_target  56.0

# Views carry no outline line of their own
set view_outline        ""

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# North band, per bank pair, in um from the pair's west edge
set pair_channel        11.5

# South band: one column per processor. Each instruction memory is raised off
# the south edge, which stays free for the control logic at the pins, and
# stands at the column's west side with pins east, or from the middle column
# on at its east side with pins west, so that the south centre stays open.
# With the middle one at the west side, the header and crossbar wires that
# pass over it filled 4 to 8 gcell edges above its west end and at its pin
# corner; at the east side global routing ends with no overflow.
set instruction_bottom  18.0
set instruction_place {
  0  MY  west  12.0
  1  MY  west   2.0
  2  R0  east   2.0
  3  R0  east   2.0
  4  R0  east  12.0
}
set middle_channel_depth 20.0

# Soft placement blockages at the corner where a macro's pin edge meets the
# middle band: the south end of each match bank's pin edge and the north end
# of each instruction memory's. Trials at 0.833 ns overflowed 2 to 7 gcell
# edges there, one track each, below match bank 2 (x 136 um, y 68 to 76 um)
# and above instruction memory 2 (x 116 um, y 42 um), where the rd_out wires
# leave the macro beside the cells of a processor. Macro, edge (the pin edge
# or the far one), width along the edge under or over the macro, width out
# from it, and depth into the band (um). With the stage clock gates, bank
# 0's read data passing east under match bank 1 to the crossbar left one or
# two edges over at both south corners of that bank (x 61 and 78 um, y 76
# um), so the far corners of the match banks are kept clear too. The last
# column (um) raises the keep-out above the macro's lower edge, beside its
# pins. Ending at that edge, it left cells in a row at y 76.3 um east of
# match bank 1, whose wires west crossed the gcell edge at the bank's corner
# (x 78.1 to 78.7 um, y 75.8 to 76.4 um), half covered by the bank, with 18
# wires for 17 tracks after repair. Four rows more clear it. A rise of 3 um
# left one edge over further up the channel instead.
set corner_keepouts {
  match_bank   pin  6.0  4.0  8.0  1.08
  match_bank   far  4.0  4.0  6.0  0.0
  instruction  pin  4.0  4.0  6.0  0.0
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin where the abstract of release 1.2 put it
set pin_spread          0

# ------------------------------------------------------------------------------
# Fabric interface region
# ------------------------------------------------------------------------------

# Region box (um): from the core's south edge, and from past the westmost
# AHB pin to the east side of the clock window. It is about 180 um2, for the
# 75 um2 of registers and logic at the placer's density of 0.5, because every
# other cell must leave it. Two trials with 350 um2, east of the clock pins
# too, pushed out logic of processor 0 that release 1.3 had placed there,
# and each ended global routing with two gcell edges over capacity.
set fabric_region_depth 12.0
set fabric_region_west  8.0
set clock_window_width  9.0
set clock_window_depth  8.0

# ------------------------------------------------------------------------------
# Grid and bumps
# ------------------------------------------------------------------------------

# layer  width   spacing  pitch   offset
set straps {
  M5     0.120   0.072    5.400   0.300
  M6     0.288   0.096    5.400   0.513
  M7     0.544   0.096   10.800   1.000
  M8     2.000   1.000    6.000   1.000
  M9     3.000   1.000    8.000   1.000
}

# Straps over the macros alone, between their M4 supply bars and the core's M6
set macro_straps        {}

# Bumps at (25 + 50i, 25 + 50j) um from the die's lower-left corner, VDD
# where i + j is even
set bump_origin         {25.0 25.0}
set bump_even_rail      VDD

# Static drop at the workload's power, the specification's limit, and at
# 1.25 times it in the own functional and shift checks
set drop_limit_pct      2.4
set own_drop_limit_pct  3.0

# ------------------------------------------------------------------------------
# Routing room
# ------------------------------------------------------------------------------

# Options of the via stacks from the rails to M5, and the effort of the
# annealing pass after the global route's repair (0 leaves it out). The
# base routes without either (run 93).
set rail_stack_options  {}
set anneal_effort       0
set anneal_rounds       0

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Most that a register may arrive after the registers' mean at SS (ps)
# before the buffers on its clock path are sized up
set late_branch_margin  25

# Share of the paths with setup slack whose cells the global route stage
# sizes down for power, and the slack kept (ps); 0 leaves it out
set power_recovery_pct    0
set power_recovery_margin 40
