# ==============================================================================
# mau_cluster_compact.tcl : compact outline, macros, pins and grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Release 1.4's 19,515 um2 of cells and macros at 65% need 30,023 um2 of
# core: 204.98 x 146.34 um on the site and row grid, die 211.03 x 150.66 um.
set core_width          205.0
set utilization_target  65.0

set view_outline        "compact derivative, die 211.032 x 150.660 um, 1.4:1 at 65% utilization"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Four pairs of two 16.72 um banks and a 10.25 um channel leave three gaps
# of 10.08 um, and both stay above the 10 um minimum once the macros snap
# to the site grid.
set pair_channel        10.25

# The south band and middle channel share 40.7 um beside the instruction
# memories, against 52.3 um on the base. The middle channel keeps 30.8 um,
# since the crossbar's east-west wires filled it at 26.7 um, and the south
# strip 10 um for the fabric interface and the clock root at the pins.
set instruction_bottom  10.0

# Width out from the far corner of each match bank and rise above its lower
# edge of the corner keep-outs (um). Without a rise, cells in the rows beside
# match bank 1's west edge sent their wires round its corner, through the
# gcell that the bank half covers (x 56.4 um, y 63.8 um), which ended one
# track over in each direction after four annealing passes (run 115). The
# pin corners' rise of four rows clears it after the first (run 116).
set far_keepout_outside 4.0
set far_keepout_rise    1.08

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Release 1.2's pins keep their edges and order, spread over the shorter edges
set pin_spread          1

# ------------------------------------------------------------------------------
# Fabric interface region
# ------------------------------------------------------------------------------

# A shallower fabric region under the instruction memories, reaching further
# west of the AHB pins
set fabric_region_depth 7.5
set fabric_region_west  18.0
set clock_window_width  9.0
set clock_window_depth  7.5

# ------------------------------------------------------------------------------
# Grid and bumps
# ------------------------------------------------------------------------------

# Derived on the floorplan from release 1.4's per-instance power (run 88, 97
# mW placed here), with the drop estimate (make ir IR_POWER=...). Macros draw
# 85 mW, so the worst drop sat on the action banks, whose M4 supply bars reach
# the grid only through the core's M5 straps over them: 1.98% on the base's
# grid with bumps from (25, 25). Straps over the macros alone, at half the M5
# pitch, took it to 1.28% VDD and 1.23% VSS with twice the M7 metal, which M7
# takes at half the pitch, since straps over 0.64 um wide break the deck's M7
# width rule (run 104). Wider M5 or M6 straps everywhere did as well, but
# their via stacks and tracks cut the middle channel's horizontal capacity,
# where global routing then ended 27 to 46 gcell edges over.
#
# The core's M5 straps stand at the base's pitch of 5.4 um. At twice it
# (runs 100 to 105), rows that end at a macro's halo were fed from one strap
# up to 8 um away: sign-off read 1.91% VDD at a clock buffer beside bank pair
# 1's match memory (run 105), and with the straps offset, 2.00% VSS at the
# memories' clock buffers on the north edge (run 108). On run 105's placed
# and routed layout, with its sign-off power, the estimate read 2.16% VDD
# and 1.80% VSS at 10.8 um and 1.59% and 1.61% at 5.4 um. The stacks from
# the rails now keep M3 and M4 on their tracks (below), and the route at 5.4
# um closed after the third annealing pass (run 109), where at 5.4 um with
# the stacks off the tracks and no annealing pass it had ended 16 edges over
# (run 99).
#
# layer  width   spacing  pitch   offset
set straps {
  M5     0.120   0.072    5.400   0.300
  M6     0.288   0.096    5.400   0.513
  M7     0.544   0.096    5.400   1.000
  M8     2.000   1.000    6.000   1.000
  M9     3.000   1.000    8.000   1.000
}

set macro_straps        {
  M5     0.120   0.072    2.700   0.300
}

# Bumps at (10.5 + 50i, 25 + 50j) um, VDD where i + j is even: five columns
# where the base's first bump at x 25 leaves four, and no corner beyond x 186
# um more than 25 um from a column. Every first bump from x 0 to 10.5 um and
# y 10.5 to 40.5 um lands as much pad on its rail's M9 straps as any
# (scripts/bump_offset.py), and of those x 10.5 and y 25 gave the least drop
# in the estimate: 1.85% VSS on the base's grid against 2.03% at x 8.0 or
# 5.5 um. VSS at the first bump gave the same drop, 1.83% VSS, so the
# base's phase is kept.
set bump_origin         {10.5 25.0}
set bump_even_rail      VDD

# Static drop at the workload's power, the specification's limit, and at
# 1.25 times it in the own functional and shift checks
set drop_limit_pct      1.84
set own_drop_limit_pct  2.3

# ------------------------------------------------------------------------------
# Routing room
# ------------------------------------------------------------------------------

# The stacks from the rails to M5 keep M3 and M4 at their least width and on
# the routing tracks. Left to the via rules, their M4 pads cut the
# horizontal capacity of the middle channel's gcells at each M5 strap, from
# 31 tracks to 20 to 28, and the route after repair ended 3 gcell edges over
# there (run 100), one with them. The annealing pass after repair, with the
# spares and the clock trees' cells held, left one edge at its usual effort
# and 1 to 3 at four times its moves; made again, it ended with none after
# the second route in run 105. With M5 at 5.4 um the routes after the
# first, second and third pass ended 6, 1 and 0 edges over (run 109); a
# fourth pass is allowed.
set rail_stack_options  {-ongrid {M3 M4} -min_width_layers {M3 M4}}
set anneal_effort       4
set anneal_rounds       4

# Share of the M2 and M3 tracks kept back from the global router. With 0.20
# on both, each small change of placement left 1 to 6 gcell edges one track
# over after repair, at changing places: below match bank 1's west corner,
# then along its pin edge (runs 115 and 118). With 0.15 on M2 alone 2 were
# left (run 119), and with 0.15 on both none after the first annealing pass,
# and detailed routing ended with no violation (run 120). With the netlist
# of the instantiated reset select, the vertical edges in the row of gcells
# under match bank 1's west corner (x 54.7 to 57.0, y 63.8 um) and at its
# pin edge stayed one or two tracks over after four passes (runs 151 to
# 153, with the far keep-out raised to 2.16 um in run 153). With M3, the
# vertical layer there, keeping back 0.10, the route after repair ended
# with none and detailed routing with no violation (runs 154 and 158).
set route_m2_adjustment 0.15
set route_m3_adjustment 0.10

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Spares held in their islands while the clock tree is built and legalized.
# Left movable, the tree moved a clock gate of processor 0 onto an island and
# pushed a spare flop 2.48 um aside, past the finish stage's 2.0 um, and with
# the spares held in the legalization after the tree alone it still did
# (runs 116 and 117).
set tree_holds_spares  1

# Most that a register may arrive after the registers' mean at SS (ps)
# before the buffers on its clock path are sized up
set late_branch_margin  25

# Threshold voltage that the buffers driving the clock pins of the named
# clocks' registers take in place once the tree is built. The tree's
# buffers drew 3.5 mW of the cells' 18.3 mW in sign-off's power window, 2.4
# mW of it in the 702 LVT ones at its lowest level (run 162). The RVT
# flavour takes less internal power for each edge: with those swapped on
# run 162's routed layout, the window's activity and parasitics gave 0.095
# mW less. Named to the tree builder as the buffers of the sink clusters
# instead, RVT took 796 of them and no less power, and the hold cells drew
# 0.066 mW more (run 163). With hclk's leaves swapped too, its latest
# register arrived at 112.2 ps at SS, over the cap of 109.2 ps (run 164),
# so clk's alone are swapped.
set clock_leaf_vt       R
set clock_leaf_clocks   {clk}

# Delay cells that hold repair may add beside its buffers, the platform's
# hold buffers of the RVT flavour. About 3,800 hold cells sit mostly on
# scan paths between neighbouring flip-flops and on the header inputs, and
# toggle with the functional data: as BUFx2 and BUFx4 they drew 0.42 mW
# (run 137), 0.10 mW more than release 1.5's, mostly on the distributor's
# header input registers. With HB1 and HB2 in the tree stage's and the scan
# hold stage's repairs they drew 0.28 mW and the cells 18.33 mW (run 144).
# With HB3 and HB4 as well, the tree stage's hold repair left 15 ps of setup
# where it had left 42, and the global route after repair ended 1 to 2
# gcell edges over (runs 142 and 143). In the global route stage's repair
# too, the cells drew 18.31 mW against 18.34 mW with buffers there (runs
# 159 and 158).
set hold_delay_cells    {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Share of the paths with setup slack whose cells the global route stage
# sizes down for power, and the slack kept (ps). Without it the cells drew
# 18.58 mW over the power window against the goal of 18.29 mW (run 104):
# 0.26 mW more in the clock tree than the base, whose late branches are
# sized from a wider margin, and 0.22 mW more in logic, with 506 more hold
# cells.
set power_recovery_pct    100
set power_recovery_margin 40

# Share of the paths with setup slack past the routed layout's power recovery
# margin whose cells move to a slower threshold voltage in place, where the
# global route stage's recovery, judged on estimated wires, kept 40 ps
set eco_power_recovery_pct 100

# Hold repaired in capture mode on the routed layout as well. With the clock
# leaf buffers of clk on RVT, the core reset synchronizer's output reached
# the fabric's copy of it, clocked through the test clock multiplexer in
# test mode, 2.3 ps inside its hold time at FF in shift and capture, where
# the scan hold stage had repaired it on estimated wires (run 168).
set eco_test_hold       1
