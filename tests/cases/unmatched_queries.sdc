# ==============================================================================
# unmatched_queries.sdc : functional constraints with two empty queries
# ==============================================================================

source [file dirname [info script]]/../../constraints/func.sdc

# Misspelt port name
set_input_delay 400 -clock clk [get_ports hdr_in_dta*]

# Filter that drops every named port
set_output_delay 450 -clock clk [get_ports {scan_out[0]} -filter "direction == input"]
