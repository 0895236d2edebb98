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
# so the horizontal layers keep less back than that. The edges left over
# stand in the gcell columns of the M5 straps (x 95.3 and 116.9 um), whose
# via stacks down to the M2 rails take M2 and M4 tracks at every row. At
# 0.833 ns the repaired netlist left 2 to 7 such edges one track over with
# 0.25 on M2 and 0.10 on M4 and M6, and 2 with 0.20 on M2. M4 holds no cell
# pins, so it keeps back 0.05, and M2 0.20. Over the match banks M6 is the
# only east-west layer. With the stage clock gates, bank 0's read data on
# their way east to the crossbar left 4 edges one track over at match bank
# 1's south corners with M6 at 0.05, and 2 with M6 at 0.00, which the
# corner keep-outs then cleared. M6 keeps nothing back. M2 and M3 keep back
# what the level sets.
set layer_adjustments [list \
  M2     $route_m2_adjustment \
  M3     $route_m3_adjustment \
  M4     0.05 \
  M5     0.15 \
  M6     0.00 \
  M7     0.10]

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
