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
