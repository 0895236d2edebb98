# ==============================================================================
# place.tcl : global placement
# ==============================================================================

# Target density of the placer's bins. It stays under the 60% that any region
# may reach before the clock tree, so that the crossbar channel keeps room.
set place_density       0.50
set place_seed          1

# Congestion is judged on these layers after a trial global route.
set congestion_layers   {M2 M3 M4 M5}

# ------------------------------------------------------------------------------
# Fabric interface region
# ------------------------------------------------------------------------------

# The AHB-Lite slave is a chain of two-pin nets from its south pins through
# the hold registers to its core side, whose write data, address and request
# reach about 520 registers in the register block, schedule table and table
# engine. A chain of two-pin nets is as short anywhere on the line between
# its ends, so the placer puts the slave wherever those units go. Release
# 1.3's first placement put them in the north west (register block at a
# mean of (51, 93) um, schedule table at (30, 95) um), and the slave's 134
# registers followed to (52, 61) um, against (80, 8) um in release 1.2,
# which made the fabric clock tree 43 ps later at SS. The slave, the other
# registers of the fabric clock and the logic that feeds only them are
# therefore held in a region beside their pins during global placement.
set fabric_region_cells {
  {^u_ahb_slave\.}
}
set fabric_region_clock hclk
set fabric_region_ports ahb_*

# The placer and the legalizer keep every other cell out of a region, so the
# region leaves a window at the clk, hclk and rst_n pins. A second region
# holds the fabric clock mux, the root of the fabric tree, and the group
# clock gates in that window. Without it the first region pushed the group
# gates 16 um to the west. The tree builder later moves the group gates
# towards their loads, and the mux stays beside the hclk pin. Both regions
# are removed after the placement that follows scan stitching.
set clock_window_ports  {clk hclk rst_n}
set clock_window_cells {
  {^u_clock_reset\.u_group_gate_[0-9]+\.}
  {^u_clock_reset\.u_fabric_clock_mux\.}
}

# Most that a region's own cells may fill of the room that other cells, held
# where the first placement put them, leave in it
set region_fill_max     0.6
