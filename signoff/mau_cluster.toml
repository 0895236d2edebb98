# ==============================================================================
# mau_cluster.toml : sign-off configuration of the cluster's base layout
# ==============================================================================

include = "signoff/mau_cluster.common.toml"
design  = "design.json"

# The frozen design, placed and routed with spare cells. Release 1.1 adds a
# change in metal on it, signed off by signoff/mau_cluster_eco.toml.
[files]
synth = "build/synth/mau_cluster.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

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
