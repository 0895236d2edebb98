# ==============================================================================
# pdn.tcl : power grid straps, bumps and drop budget
# ==============================================================================

set supply_volts        0.70

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

# Widths and pitches are the level's

# Via pitches that the sign-off deck needs above M6
set cut_pitch(M6_M7)    0.078
set cut_pitch(M7_M8)    0.078
set cut_pitch(M8_M9)    0.114

set macro_grid_halo     2.0

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Flip-chip bumps on the chip's 50 um grid, alternating VDD and VSS like a
# checkerboard. The level gives the first bump's place and rail.
set bump_pitch          50.0
set bump_pad            16.0

# M8 and M9 wider than 1 um need 1 um of spacing, and M8 is at most 2 um wide.

# Resistance of M8 and M9 per um at their minimum width, from the platform's
# extraction rules, because the platform gives them none (PSM-0021).
set upper_layer_rc {
  M8     8.4e-3
  M9     8.9e-3
}

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

set switching_activity  0.2

# Power density of the plan in W/mm2, the least that the grid is judged at
set plan_power_density  3.0

# Macro energy per read in J: the specification's read power of 4.0, 2.5 and
# 1.5 mW at 1.0 GHz, each macro read every cycle. The drop estimate and the
# functional drop check divide it by the period of clk in the constraints
# that they read, so the power follows the core clock.
set macro_read_energy {
  fakeram_256x128   4.0e-12
  fakeram_256x64    2.5e-12
  fakeram7_128x64   1.5e-12
}
