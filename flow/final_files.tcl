# ==============================================================================
# final_files.tcl : final database, netlists and parasitics of a layout
# ==============================================================================

set views_dir $layout_dir/views
file mkdir $views_dir

# Written before extraction, which drops the router's patches
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# Netlists without and with the taps, fill and decap. The second keeps the
# supply pins, since those cells connect to nothing else.
write_verilog -remove_cells $netlist_skip_cells $views_dir/$view_name.v
write_verilog -include_pwr_gnd $views_dir/${view_name}_physical.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners get the same
# parasitics, one file each.
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
  write_spef $views_dir/${view_name}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $views_dir/${view_name}_$corner.spef
}

report_corners final
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew capacitance fanout}
report_checks -path_delay min -corner fast -fields {slew capacitance fanout}
