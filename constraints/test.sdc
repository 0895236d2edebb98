# ==============================================================================
# test.sdc : scan ports
# ==============================================================================

if {$sdc_mode in {shift capture}} {

  # ----------------------------------------------------------------------------
  # Shift and capture: each chain on the clock of its group
  # ----------------------------------------------------------------------------

  # Chains 4k to 4k+3 belong to scan group k
  foreach k {0 1 2 3} {
    set group_clock [at_mean_arrival scan_clk$k]
    set chains [list]
    foreach chain [list [expr {4 * $k}] [expr {4 * $k + 1}] [expr {4 * $k + 2}] [expr {4 * $k + 3}]] {
      lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_input_delay  {*}$group_clock -max 2000 [get_ports $chains -filter "direction == input"]
    set_input_delay  {*}$group_clock -min 0    [get_ports $chains -filter "direction == input"]
    set_output_delay {*}$group_clock -max 2000 [get_ports $chains -filter "direction == output"]
    set_output_delay {*}$group_clock -min 0    [get_ports $chains -filter "direction == output"]
  }

  set group_0_clock [at_mean_arrival scan_clk0]
  set_input_delay  {*}$group_0_clock -max 2000 [get_ports scan_en]
  set_input_delay  {*}$group_0_clock -min 0    [get_ports scan_en]
  set_output_delay {*}$group_0_clock -max 2000 [get_ports scan_phase]
  set_output_delay {*}$group_0_clock -min 0    [get_ports scan_phase]

} else {

  # ----------------------------------------------------------------------------
  # Functional and BIST: chains idle
  # ----------------------------------------------------------------------------

  # scan_in reaches only the scan data pins of the chain heads, which the held
  # scan enables deselect, but the library's unconditional scan data checks
  # still time them. scan_out follows the last flop of its chain and
  # scan_phase stays low. Nothing outside drives or samples these ports in
  # functional and BIST mode, so they are bounded to one core period in place
  # of a port budget. The inputs are bounded without clock latency and have no
  # hold check, as an asynchronous input.
  set_input_delay 0 -clock clk [get_ports scan_in*]
  # Bound the idle scan inputs
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
  # No hold on the idle scan inputs
  set_false_path -hold -from [get_ports scan_in*]
  # Bound the idle scan outputs
  set_max_delay $core_period -to [get_ports {scan_out* scan_phase}]
}
