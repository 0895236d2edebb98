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

# hdr_in_ready and hdr_out_valid are gated with the synchronized core reset.
# Its release cannot reach either port, because both registers behind the
# gates are still low in the cycle after it, which the assertion beside the
# gates checks in every bench run. Its assertion comes through the
# synchronizer's clear, which the bound on rst_n covers. In the test modes
# the gates take rst_n itself.
if {$sdc_mode in {func bist}} {
  set_false_path -from [get_cells u_clock_reset.u_reset_sync.u_second] -to [get_ports {hdr_in_ready hdr_out_valid}]
}
