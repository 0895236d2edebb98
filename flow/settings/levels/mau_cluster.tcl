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

# Instruction memories' lower edge above the core's (um)
set instruction_bottom  18.0

# Width out from the far corner of each match bank and rise above its lower
# edge of the corner keep-outs (um)
set far_keepout_outside 4.0
set far_keepout_rise    0.0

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
# annealing pass after the global route's repair (0 leaves it out). With the
# stacks left to the via rules, the route after repair ended 3 gcell edges
# over in the gcell column of the M5 strap at x 95.1 um, across the middle
# channel, where their M4 pads cut the horizontal capacity to 18 to 26
# tracks, and 6 after four annealing passes (runs 134 and 135). On the
# tracks at their least width, as on the compact, the first route ended
# with none (run 136). With the netlist of the instantiated reset select
# the route after repair left one edge one track over below match bank 1's
# east corner (x 78.1, y 75.2 um), which the first annealing pass cleared
# (runs 149 and 150).
set rail_stack_options  {-ongrid {M3 M4} -min_width_layers {M3 M4}}
set anneal_effort       4
set anneal_rounds       4

# Share of the M2 and M3 tracks kept back from the global router
set route_m2_adjustment 0.20
set route_m3_adjustment 0.20

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Spares held in their islands while the clock tree is built and legalized
# (1), or left movable (0). Held in the legalization after the tree, they
# moved other cells of the base, whose route after repair then ended one
# gcell edge over (run 117), so the base keeps its tree stage as it was.
set tree_holds_spares  0

# Most that a register may arrive after the registers' mean at SS (ps)
# before the buffers on its clock path are sized up
set late_branch_margin  25

# Threshold voltage that the buffers driving the clock pins of the named
# clocks' registers take once the tree is built; empty keeps the tree's own.
# The base meets its power goals with the tree as built.
set clock_leaf_vt       {}
set clock_leaf_clocks   {}

# Delay cells that hold repair may add beside its buffers. The base meets its
# power goals with buffers alone.
set hold_delay_cells    {}

# Share of the paths with setup slack whose cells the global route stage
# sizes down for power, and the slack kept (ps); 0 leaves it out
set power_recovery_pct    0
set power_recovery_margin 40

# Share of the paths with setup slack past the routed layout's power recovery
# margin whose cells move to a slower threshold voltage in place. The base
# meets its power goals without it.
set eco_power_recovery_pct 0

# Hold repaired in capture mode on the routed layout as well (1), or only in
# the scan hold stage before routing (0). The base meets test-mode hold
# without it.
set eco_test_hold       0
