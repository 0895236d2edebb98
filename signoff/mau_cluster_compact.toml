# ==============================================================================
# mau_cluster_compact.toml : sign-off configuration of the compact derivative
# ==============================================================================

include = ["signoff/mau_cluster_compact.limits.toml", "signoff/mau_cluster.common.toml"]
design  = "design.json"

# The same netlist as the base, placed and routed on the compact outline
[files]
synth = "build/synth/mau_cluster.v"
def   = "build/compact/layout/final.def"
gds   = "build/compact/layout/final.gds"

# ------------------------------------------------------------------------------
# Speed grade and power
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.8334

[[goal]]
figure = "setup_slack_ns"
min    = 0.030

# Release 1.4's cells drew 17.93 mW over the power window (run 88, 103.31 mW
# with 85.38 mW of macros). The compact layout of the same netlist may draw
# at most 2% more, 18.29 mW.
[[goal]]
figure = "cell_power_held_mw"
value  = "power_mw - macro_power_mw"
max    = 18.29

# ------------------------------------------------------------------------------
# Supply bumps
# ------------------------------------------------------------------------------

# Bumps at (10.5 + 50i, 25 + 50j) um from the die's lower-left corner, VDD
# where i + j is even. Each feeds the M9 straps of its rail under its 16 um
# pad; the points lie on those straps, 4 um apart along them. The bump at
# (210.5, 75) um finds no VSS strap on the die. Printed by
# scripts/bump_offset.py --origin 10.5 25 from the drop estimate's straps.
[power]
sources.VDD = [
  ["M9", 12.036, 19.0], ["M9", 12.036, 23.0], ["M9", 12.036, 27.0], ["M9", 12.036, 31.0],
  ["M9", 4.036, 19.0], ["M9", 4.036, 23.0], ["M9", 4.036, 27.0], ["M9", 4.036, 31.0],
  ["M9", 12.036, 119.0], ["M9", 12.036, 123.0], ["M9", 12.036, 127.0], ["M9", 12.036, 131.0],
  ["M9", 4.036, 119.0], ["M9", 4.036, 123.0], ["M9", 4.036, 127.0], ["M9", 4.036, 131.0],
  ["M9", 68.036, 69.0], ["M9", 68.036, 73.0], ["M9", 68.036, 77.0], ["M9", 68.036, 81.0],
  ["M9", 60.036, 69.0], ["M9", 60.036, 73.0], ["M9", 60.036, 77.0], ["M9", 60.036, 81.0],
  ["M9", 116.036, 19.0], ["M9", 116.036, 23.0], ["M9", 116.036, 27.0], ["M9", 116.036, 31.0],
  ["M9", 108.036, 19.0], ["M9", 108.036, 23.0], ["M9", 108.036, 27.0], ["M9", 108.036, 31.0],
  ["M9", 116.036, 119.0], ["M9", 116.036, 123.0], ["M9", 116.036, 127.0], ["M9", 116.036, 131.0],
  ["M9", 108.036, 119.0], ["M9", 108.036, 123.0], ["M9", 108.036, 127.0], ["M9", 108.036, 131.0],
  ["M9", 164.036, 69.0], ["M9", 164.036, 73.0], ["M9", 164.036, 77.0], ["M9", 164.036, 81.0],
  ["M9", 156.036, 69.0], ["M9", 156.036, 73.0], ["M9", 156.036, 77.0], ["M9", 156.036, 81.0],
  ["M9", 204.036, 19.0], ["M9", 204.036, 23.0], ["M9", 204.036, 27.0], ["M9", 204.036, 31.0],
  ["M9", 204.036, 119.0], ["M9", 204.036, 123.0], ["M9", 204.036, 127.0], ["M9", 204.036, 131.0]
]
sources.VSS = [
  ["M9", 16.036, 69.0], ["M9", 16.036, 73.0], ["M9", 16.036, 77.0], ["M9", 16.036, 81.0],
  ["M9", 8.036, 69.0], ["M9", 8.036, 73.0], ["M9", 8.036, 77.0], ["M9", 8.036, 81.0],
  ["M9", 64.036, 19.0], ["M9", 64.036, 23.0], ["M9", 64.036, 27.0], ["M9", 64.036, 31.0],
  ["M9", 56.036, 19.0], ["M9", 56.036, 23.0], ["M9", 56.036, 27.0], ["M9", 56.036, 31.0],
  ["M9", 64.036, 119.0], ["M9", 64.036, 123.0], ["M9", 64.036, 127.0], ["M9", 64.036, 131.0],
  ["M9", 56.036, 119.0], ["M9", 56.036, 123.0], ["M9", 56.036, 127.0], ["M9", 56.036, 131.0],
  ["M9", 112.036, 69.0], ["M9", 112.036, 73.0], ["M9", 112.036, 77.0], ["M9", 112.036, 81.0],
  ["M9", 104.036, 69.0], ["M9", 104.036, 73.0], ["M9", 104.036, 77.0], ["M9", 104.036, 81.0],
  ["M9", 168.036, 19.0], ["M9", 168.036, 23.0], ["M9", 168.036, 27.0], ["M9", 168.036, 31.0],
  ["M9", 160.036, 19.0], ["M9", 160.036, 23.0], ["M9", 160.036, 27.0], ["M9", 160.036, 31.0],
  ["M9", 168.036, 119.0], ["M9", 168.036, 123.0], ["M9", 168.036, 127.0], ["M9", 168.036, 131.0],
  ["M9", 160.036, 119.0], ["M9", 160.036, 123.0], ["M9", 160.036, 127.0], ["M9", 160.036, 131.0]
]

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

[[fault]]
name    = "bist_stuck_bit"
patch   = "tests/cases/bist_stuck_bit.patch"
command = "make bist-sim LEVEL=mau_cluster_compact"
says    = "failing macros: action2 (1 of 13)"
needs   = ["build/compact/layout/views/mau_cluster.v"]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/mau_cluster_compact/*.lef"
built     = "build/compact/layout/views/*.lef"

[[rebuilt]]
committed = "views/mau_cluster_compact/*.lib"
built     = "build/compact/layout/views/*.lib"
