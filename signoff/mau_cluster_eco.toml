# ==============================================================================
# mau_cluster_eco.toml : sign-off of the metal ECO, release 1.1
# ==============================================================================

include = "signoff/mau_cluster.common.toml"
design  = "build/eco/design.json"

# The base layout with the BIST-end interrupt made in metal on its spare
# cells. The design is the frozen one with eco/bist_end_irq.patch applied,
# and the netlist is compared with the one synthesized from it.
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

# No cell is added, removed, moved or resized. The change rewires 46 nets,
# so a larger figure means that the router took up nets that did not change.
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
max    = 46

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

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The LEF abstract and the two timing views of release 1.1 are committed for
# the chip, and 'make views-commit' copies them from a final run.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/eco/layout/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/eco/layout/views/*.lib"
