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

# South band: one column per processor. Each instruction memory is raised off
# the south edge, which stays free for the control logic at the pins, and
# stands at the column's west side with pins east, or from the middle column
# on at its east side with pins west, so that the south centre stays open.
# With the middle one at the west side, the header and crossbar wires that
# pass over it filled 4 to 8 gcell edges above its west end and at its pin
# corner; at the east side global routing ends with no overflow.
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
# left one edge over further up the channel instead. The far corners' width
# out and rise are set by level.
set corner_keepouts [list \
  match_bank   pin  6.0  4.0  8.0  1.08 \
  match_bank   far  4.0  $far_keepout_outside  6.0  $far_keepout_rise \
  instruction  pin  4.0  4.0  6.0  0.0]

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
