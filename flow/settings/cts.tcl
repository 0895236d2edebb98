# ==============================================================================
# cts.tcl : clock trees, timing and hold repair
# ==============================================================================

set stage_threads          8

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Times in ps, lengths in um. The tree is estimated on M5, where it is routed.
set clock_wire_layer       M5
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer      BUFx12_ASAP7_75t_L
set sink_cluster_size      24
set sink_cluster_diameter  40

# Macro clock pins join the register tree near its leaves. The buffer of
# each is tried on the leaf's parent net and this many levels above it, in
# each size, and the one nearest the registers' mean arrival is kept.
set macro_clock_pin        clk
set macro_clock_buffer     BUFx8_ASAP7_75t_L
set macro_clock_buffer_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_tap_levels 1

# Late branches: each clock buffer size and the next one up, and the passes.
# The most that a register may arrive after the registers' mean is the
# level's.
set late_branch_sizes {
  BUFx4_ASAP7_75t_L   BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L   BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L  BUFx16f_ASAP7_75t_L
}
set late_branch_passes     3

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set port_buffer            BUFx4_ASAP7_75t_L
set clock_ports            {clk hclk}

set setup_margin           10
set hold_margin            15

# The scan ports' hold is repaired once, before routing, with no later
# repair in test mode, so their paths are aimed this much further past the
# margin. Aimed at 15 ps, one chain head ended 0.6 ps short at the fast
# corner after routing, and at 30 ps, 0.4 ps over. A margin of 30 ps for
# every end took 8,106 cells.
set test_hold_beyond       40

# Share of the slew limit, in percent, kept in hand on the scan enable trees,
# which no later step repairs
set test_slew_margin       20
set hold_buffer_max_pct    8.0

# Scan enable trees: most loads on one net of the tree
set scan_enable_fanout_max 32
set scan_enable_buffer     BUFx4_ASAP7_75t_R
