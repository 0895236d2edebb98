# ==============================================================================
# spares.tcl : spare cell islands for metal-only changes
# ==============================================================================

set spare_prefix           spare_

# ------------------------------------------------------------------------------
# Island mix
# ------------------------------------------------------------------------------

# Kind, master and count in every island. RVT throughout, as in most of the
# logic around them and for the lowest leakage. The kit has no 2:1 mux, so an
# AO22 with an inverter stands in for one.
set spare_mix {
  flop   SDFHx1_ASAP7_75t_R   2
  nand2  NAND2x1_ASAP7_75t_R  1
  nor2   NOR2x1_ASAP7_75t_R   1
  and2   AND2x2_ASAP7_75t_R   1
  or2    OR2x2_ASAP7_75t_R    1
  xor2   XOR2x2_ASAP7_75t_R   1
  aoi21  AOI21x1_ASAP7_75t_R  1
  oai21  OAI21x1_ASAP7_75t_R  1
  ao21   AO21x1_ASAP7_75t_R   1
  oa21   OA21x2_ASAP7_75t_R   1
  aoi22  AOI22x1_ASAP7_75t_R  1
  oai22  OAI22x1_ASAP7_75t_R  1
  ao22   AO22x1_ASAP7_75t_R   1
  oa22   OA22x2_ASAP7_75t_R   1
  inv2   INVx2_ASAP7_75t_R    1
  inv4   INVx4_ASAP7_75t_R    1
  buf2   BUFx2_ASAP7_75t_R    1
  buf4   BUFx4_ASAP7_75t_R    1
  tiehi  TIEHIx1_ASAP7_75t_R  1
}

# Every input of the island, the flops' clock, data and scan pins too, is
# held low by the island's own tie cells. The kit gives the tie cells no
# fanout or load limit, so the loads are shared out to keep each tie net
# under this many pins.
set spare_tie_master       TIELOx1_ASAP7_75t_R
set spare_tie_fanout_max   32

# Cells of an island are lined up in rows of about this width (um) around
# its centre before legalization.
set spare_island_width     3.0

# Spares stay movable, since fixed ones made the timing repair after the
# tree give up its whole result. Legalization may push one aside by at
# most this much (Manhattan, um) before the finish stage fails.
set spare_move_max         2.0

# ------------------------------------------------------------------------------
# Island places
# ------------------------------------------------------------------------------

# Extra islands where late fixes are most likely, at the centres of k-means
# clusters of each unit's registers. Name, islands, registers matched and
# registers left out (the data words of the distributor and collector, so
# that their control is what counts).
set spare_units {
  register_block  4  {^u_register_block\.}  {}
  ahb_slave       2  {^u_ahb_slave\.}       {}
  mbist           2  {^u_mbist\.}           {}
  distributor     2  {^u_distributor\.}     {\.(load_header|beat0_data)\[}
  collector       2  {^u_collector\.}       {\.(g_entry|hdr_out_data)\[}
}

# The rest: one island at the centroid of the cells of each bin of about this
# pitch (um) that holds at least the given cell area (um2) and no unit's
# island. Where a cell is still farther than the reach (Manhattan, um) from
# every island, one more goes to the cells around it, until none is. Each
# island then takes the emptiest tile of this size (um) within the radius
# (um) of its place, to keep out of the full channels.
set spare_bin_pitch        22.0
set spare_tile             5.0
set spare_place_radius     6.0
set spare_bin_area_min     20.0
set spare_reach_max        30.0
