# ==============================================================================
# scan_hold.tcl : scan paths repaired in test mode
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/cts.tcl
set_thread_count $stage_threads

# The functional constraints leave scan_in and scan_en without a hold check,
# since nothing drives them in that mode. In capture mode they are timed
# against the scan clocks, with both scan enable values, so their hold is
# repaired here in a session of its own.
read_corner_views {slow fast}
read_db $layout_dir/6_cts.odb
set ::clock_tree_built 1

read_constraints $::env(TEST_SDC)
set_propagated_clock [all_clocks]
set_wire_values $clock_wire_layer

# The scan ports' hold is aimed further past the margin, by an earlier
# least arrival in this session alone, since no later step repairs it
foreach k {0 1 2 3} {
  set ports {}
  for {set c [expr {$k * $chains_per_group}]} {$c < ($k + 1) * $chains_per_group} {incr c} {
    lappend ports "scan_in\[$c\]"
  }
  set_input_delay {*}[at_mean_arrival scan_clk$k] -min [expr {-$test_hold_beyond}] [get_ports $ports]
}
set_input_delay {*}[at_mean_arrival scan_clk0] -min [expr {-$test_hold_beyond}] [get_ports scan_en]
estimate_parasitics -placement
report_corners test

# The scan enable trees switch only in test mode, so their slew and load are
# repaired here too.
with_held_ports_free {repair_design -slew_margin $test_slew_margin}
puts "after electrical repair: [limit_violations] slew, capacitance and fanout violations"

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before $inst 1
}
repair_hold -hold_margin $hold_margin
detailed_placement

set file [open $layout_dir/hold_cells_test.txt w]
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before $inst]} {
    puts $file [$inst getName]
    incr added
  }
}
close $file
puts "hold repair in test mode: $added cells added"

estimate_parasitics -placement
report_corners repair
check_placement

save_stage 6_scan_hold
