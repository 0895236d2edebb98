# ==============================================================================
# mau_cluster.toml : sign-off configuration of the cluster
# ==============================================================================

include = ["signoff/mau_cluster.limits.toml", "signoff/mau_cluster.common.toml",
           "signoff/mau_cluster.bumps.toml"]
design  = "design.json"

# The design placed and routed with spare cells. A change in metal on this
# layout is signed off by signoff/mau_cluster_eco.toml.
[files]
synth = "build/synth/mau_cluster.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# The 1.2 GHz grade runs the core clock at 0.833 ns in functional and BIST
# mode. The specification's limits keep 1.0 ns as the longest core period, so
# the grade is held here on the main mode's period.
[[goal]]
figure = "period_ns"
max    = 0.8334

# The clock-gated release keeps the margins of the ungated one. Worst setup
# at the slow corner stays at least 30 ps in every mode, one clock
# uncertainty, so that the power work spends none of the timing margin.
[[goal]]
figure = "setup_slack_ns"
min    = 0.030

# Power of the cells alone over steady traffic, in the power window. The
# macros are read only when used already, and steady traffic reads every
# bank in every cycle, so their power is left out. Over this window
# sign-off's power alone gave release 1.2's layout 112.75 mW with 85.26 mW
# of macros (run 65), 27.49 mW of cells, and the clock-gated grade draws at
# most 85% of that, 23.36 mW.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 23.36

# Release 1.3's layout drew 103.40 mW with 85.38 mW of macros over the same
# window (run 66), 18.03 mW of cells. A release that keeps its RTL may draw
# at most 2% more, 18.38 mW.
[[goal]]
figure = "cell_power_held_mw"
value  = "power_mw - macro_power_mw"
max    = 18.38

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# A stuck bit in the model of action bank 2 alone. The BIST simulation of the
# final netlist must name that macro and no other.
[[fault]]
name    = "bist_stuck_bit"
patch   = "tests/cases/bist_stuck_bit.patch"
command = "make bist-sim"
says    = "failing macros: action2 (1 of 13)"
needs   = ["build/layout/views/mau_cluster.v"]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The LEF abstract and the two timing views are committed for the chip, and
# 'make views-commit' copies them from a final run. A release that carries a
# metal ECO ships that layout's views, and these tables then move to its
# configuration.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/layout/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/layout/views/*.lib"
