# ==============================================================================
# crossings.sdc : asynchronous clocks and reset inputs
# ==============================================================================

# ------------------------------------------------------------------------------
# Core and fabric clocks
# ------------------------------------------------------------------------------

# clk and hclk are asynchronous and meet only at synchronizers and at words
# that a synchronized handshake holds still. Each crossing is bounded to one
# core period without clock latency, so that the bits of a word arrive close
# together, and has no hold check, since the two edges are unrelated. In test
# mode hclk clocks nothing and the fabric runs on scan_clk2.
if {$sdc_mode in {func bist}} {
  # Bound core to fabric crossings
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
  # No hold between unrelated core and fabric edges
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  # Bound fabric to core crossings
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  # No hold between unrelated fabric and core edges
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n is asynchronous in every mode. It reaches the first stage of the reset
# synchronizer and the gates of the two header handshakes, and in test mode
# every synchronous reset through the bypass. It is bounded to one core period
# without clock latency and has no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
# Bound the asynchronous core reset
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]

# ahb_hresetn is timed on the fabric clock with the other AHB inputs (hclk, or
# scan_clk2 in test mode). Where the core reads its synchronized copy, it
# reaches the core clocks through that synchronizer and, in test mode, the reset
# bypass, asynchronously to them. That path gets one core period after its
# 2200 ps outside the block. Synthesis removes the synchronizer if nothing
# reads the copy, and the bound is then left out.
if {[llength [get_cells -quiet -hierarchical *u_fabric_reset_sync*]] > 0} {
  if {$sdc_mode in {shift capture}} {
    set core_clocks [get_clocks {clk scan_clk0 scan_clk1 scan_clk3}]
  } else {
    set core_clocks [get_clocks clk]
  }
  # Bound the fabric reset into the core clocks
  set_max_delay [expr {2200 + $core_period}] -ignore_clock_latency -from [get_ports ahb_hresetn] -to $core_clocks
  # No hold on the fabric reset into the core clocks
  set_false_path -hold -from [get_ports ahb_hresetn] -to $core_clocks
}
