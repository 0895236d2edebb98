# ==============================================================================
# header.sdc : header streams on the core clock
# ==============================================================================

set core_clock [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Header in, west edge
# ------------------------------------------------------------------------------

set header_in_inputs [get_ports {hdr_in_valid hdr_in_last hdr_in_data*}]
set_input_delay  {*}$core_clock -max 400 $header_in_inputs
set_input_delay  {*}$core_clock -min 0   $header_in_inputs
set_output_delay {*}$core_clock -max 400 [get_ports hdr_in_ready]
set_output_delay {*}$core_clock -min 0   [get_ports hdr_in_ready]

# ------------------------------------------------------------------------------
# Header out, east edge
# ------------------------------------------------------------------------------

set header_out_outputs [get_ports {hdr_out_valid hdr_out_last hdr_out_data*}]
set_output_delay {*}$core_clock -max 450 $header_out_outputs
set_output_delay {*}$core_clock -min 0   $header_out_outputs
set_input_delay  {*}$core_clock -max 450 [get_ports hdr_out_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports hdr_out_ready]

# ------------------------------------------------------------------------------
# Reset gating of the handshakes
# ------------------------------------------------------------------------------

# hdr_in_ready and hdr_out_valid are gated with rst_n and with the
# synchronized core reset. The synchronized reset falls only while rst_n
# already holds both ports low, and its release cannot reach either port,
# because both registers behind the gates are still low in the cycle after
# it. The assertions beside the gates check both in every bench run. The
# path from rst_n itself has the bound of the asynchronous core reset. In
# the test modes the gates take rst_n alone.
if {$sdc_mode in {func bist}} {
  set_false_path -from [get_cells u_clock_reset.u_reset_sync.g_bit?0?.u_second] -to [get_ports {hdr_in_ready hdr_out_valid}]
}
