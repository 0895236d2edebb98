# ==============================================================================
# mau_cluster_eco.toml : sign-off configuration of the metal ECO
# ==============================================================================

include = ["signoff/mau_cluster.limits.toml", "signoff/mau_cluster.common.toml",
           "signoff/mau_cluster.bumps.toml"]
design  = "build/eco/design.json"

# The base layout with the change in eco/ made in metal on its spare cells.
# The design is the copy of the sources with the patches applied, and the
# netlist is compared with the one synthesized from that copy.
[files]
synth = "build/synth_eco/mau_cluster.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/final.gds"

[frozen]
start  = "build/layout/final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "the change is made in metal on spare cells of the signed-off base layout"

# ------------------------------------------------------------------------------
# Targets of the metal ECO
# ------------------------------------------------------------------------------

# No change is present, so nothing may differ from the base layout. A change
# sets its own count of nets routed again, from the stage's list of them.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# A stuck bit in the model of action bank 2 alone. The BIST simulation of the
# final netlist must name that macro and no other.
[[fault]]
name    = "bist_stuck_bit"
patch   = "tests/cases/bist_stuck_bit.patch"
command = "make bist-sim BIST_NETLIST=build/eco/layout/views/mau_cluster.v"
says    = "failing macros: action2 (1 of 13)"
needs   = ["build/eco/layout/views/mau_cluster.v"]
