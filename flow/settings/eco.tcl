# ==============================================================================
# eco.tcl : repair on the routed, extracted layout
# ==============================================================================

set stage_threads          8

# Margins on extracted parasitics, in ps, with the modes' own 5% derate.
# Hold is repaired only where it fails: the repair pads every end that meets
# hold narrowly at any margin of zero or more (661 buffers on a layout whose
# worst hold slack was 13 ps), so the margin is set a hair under zero. Setup
# is repaired up to the sign-off goal of 30 ps. With 5 ps the earlier stages'
# repairs left the collector's last gates on RVT on release 1.4's layout,
# where the margin fell from 74 to 40 ps, and nothing held the goal.
set eco_setup_margin       30
set eco_hold_margin        -0.001

# Most cells that one round may add before it stops, so that a far miss goes
# back to the earlier stages and is not patched here
set eco_cell_limit         400

# Setup slack kept by the power recovery on the routed layout, on a level that
# makes one (ps): the goal of 30 ps and the 4 ps by which this stage's timer
# has read below sign-off's (32.0 against 35.8 ps, run 105). On run 109's
# layout the recovery swapped 1,848 and 1,843 cells at 32 and 34 ps, and
# none at 33 and 35 ps, with no message; why was not traced.
set eco_power_recovery_margin 34
