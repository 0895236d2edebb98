# ==============================================================================
# clocks.sdc : core, fabric and scan group clocks
# ==============================================================================

# ------------------------------------------------------------------------------
# Port clocks
# ------------------------------------------------------------------------------

# The core clock runs at 1.2 GHz in functional and BIST mode. In the test
# modes the tester drives it at 1.0 GHz, and the scan group clocks below are
# derived from that. The other files take the core period from core_period.
if {$sdc_mode in {func bist}} {
  set core_period 833
} else {
  set core_period 1000
}
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]

# ------------------------------------------------------------------------------
# Scan group clocks
# ------------------------------------------------------------------------------

# In test mode group gate k passes one clk pulse in four, k core periods after
# gate 0, so its output carries a 4 ns clock that rises at k ns (clk at 1 ns).
if {$sdc_mode in {shift capture}} {
  foreach k {0 1 2 3} {
    set gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_group_gate_${k}*]
    set first [expr {2 * $k + 1}]
    # Generated clock at the group gate output, an inner pin
    create_generated_clock -name scan_clk$k -source [get_ports clk] \
      -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] \
      [get_pins -of_objects $gate -filter "direction == output"]
  }
}

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
