# ==============================================================================
# mau_cluster.toml : sign-off configuration of the cluster
# ==============================================================================

include = "signoff/mau_cluster.common.toml"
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
# ungated layout of release 1.2 drew 27.52 mW there (power_mw 112.69 less
# macro_power_mw 85.17, sign-off's power alone on that layout with this
# window), and the clock-gated one must draw at least 15% less, 23.39 mW.
# The macros are read only when used already, and steady traffic reads
# every bank in every cycle, so their power is left out.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 23.39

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
