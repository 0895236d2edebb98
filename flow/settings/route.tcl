# ==============================================================================
# route.tcl : global and detailed routing
# ==============================================================================

set stage_threads          8

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M1 holds the cells' own pins and rails, so signals start on M2. M8 and M9
# carry only power.
set route_signal_layers    M2-M7
set route_clock_layers     M4-M7
set route_bottom_layer     M2
set route_top_layer        M7

# Share of each layer's tracks kept back from the global router. Half of M2,
# for the pin access of the rows, overflowed 411 horizontal gcell edges in the
# crossbar channel, where M2, M4 and M6 carry the east-west crossbar wires,
# so the horizontal layers keep less back than that. At 0.30 on M2 and 0.25
# on M3, four edges were left over, one on each of M2, M3, M4 and M6. With
# 0.15 on M4, every placement of the spare islands that was tried left one
# to three edges over, most of them on M2 beside the M5 strap at x 95.3 um
# above the instruction memory row, and 0.20 on M2 still left one. At 0.10
# on M4 none is left, with or without the spares.
set layer_adjustments {
  M2     0.25
  M3     0.20
  M4     0.10
  M5     0.15
  M6     0.10
  M7     0.10
}

set congestion_iterations  100

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

set setup_margin           5
set hold_margin            10

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set droute_end_iteration   64
