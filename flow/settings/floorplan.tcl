# ==============================================================================
# floorplan.tcl : outline, macro places and pin edges
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core width and utilization target are the level's
set aspect_ratio        1.4
set site_width          0.054
set row_height          0.27
set margin_rows         8
set margin_sites        56

set utilization_margin  2.0

# Cell area from global placement to the final layout (clock tree, repair and
# hold buffers), as release 1.4 measured it: 8,457 um2 placed, 9,107.0 um2
# on the routed layout
set cell_growth         1.08

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Instance names, matched against the flat name. The index of the bank pair or
# processor is the first group that matches, from a generate scope or an array.
set match_bank_query        {\[([0-9])\]\.u_bank_pair\.|\.?u_bank_pair_?\[?([0-9])\]?\.}
set action_bank_query       {\[([0-9])\]\.u_bank_pair\.|\.?u_bank_pair_?\[?([0-9])\]?\.}
set instruction_query       {\[([0-9])\]\.u_processor\.|\.?u_processor_?\[?([0-9])\]?\.}
set match_bank_master       fakeram_256x128
set action_bank_master      fakeram_256x64
set instruction_master      fakeram7_128x64

# Pins sit on the macro's west edge in R0, so MY puts them east.
set match_bank_orient       MY
set action_bank_orient      R0

set north_band_depth        86.0

# Macro origins in y on the M4 track pitch, and the global router's gcell
# (its grid starts at the die's origin)
set macro_y_pitch           0.048
set gcell_size              0.57

set macro_channel_min       10.0
set region_density_max      60.0
set macro_halo_x            2.0
set macro_halo_y            2.16

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer_horizontal    M4
set pin_layer_vertical      M5
set pin_track_pitch         0.048

# Die of the abstract that settings/pins.tcl was taken from
set pin_list_die            {227.070 162.270}

# Edge of each port: header inputs west, header outputs east, the rest south
proc port_edge {name} {
  switch -glob -- $name {
    hdr_in_*  { return west }
    hdr_out_* { return east }
    default   { return south }
  }
}

# ------------------------------------------------------------------------------
# Taps and layers
# ------------------------------------------------------------------------------

set tap_master              TAPCELL_ASAP7_75t_R
set tap_distance            25
set signal_layers           M1-M7
set clock_layers            M4-M7
set supply_only_layers      {M8 M9}
