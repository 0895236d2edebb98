# ==============================================================================
# laypnr_hooks.tcl : options that only laypnr takes
# ==============================================================================

# The tree builder spends skew on timing unless -max_skew bounds it (ps). The
# bound covers the 43 to 47 ps that the builder keeps back for routing
# (CTS-0911). At 30 ps it padded release 1.2's tree by a level, 174 buffers
# and 44 ps of insertion delay for a skew that routing and derates undo.
set tool_option(clock_tree_synthesis) {-max_skew 54}
