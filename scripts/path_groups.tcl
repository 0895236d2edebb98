# ==============================================================================
# path_groups.tcl : worst paths by group and endpoint slack histogram
# ==============================================================================

source [file dirname [file normalize [info script]]]/../flow/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/drop.tcl

set database $::env(PATHS_DB)
set report   $::env(PATHS_REPORT)
set paths    5

read_corner_views {slow fast}
read_db $database
read_constraints $::env(SDC)
if {[clock_tree_built]} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
}
set_wire_values $clock_wire_layer
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set macro_pins_in  {}
set macro_pins_out {}
foreach inst [macro_instances] {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      lappend macro_pins_in $pin
    } else {
      lappend macro_pins_out $pin
    }
  }
}
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set out [open $report w]
proc section {out title command} {
  puts $out "=== $title"
  puts $out [sta::with_output_to_variable text {eval $command}]
  puts $out $text
}
section $out "port to register" \
  [list report_checks -corner slow -path_delay max -from $inputs -group_path_count $paths -endpoint_path_count 1 -fields {fanout cap slew}]
section $out "register to port" \
  [list report_checks -corner slow -path_delay max -to $outputs -group_path_count $paths -endpoint_path_count 1 -fields {fanout cap slew}]
section $out "from SRAM outputs" \
  [list report_checks -corner slow -path_delay max -through $macro_pins_out -group_path_count $paths -endpoint_path_count 1 -fields {fanout cap slew}]
section $out "to SRAM inputs" \
  [list report_checks -corner slow -path_delay max -to $macro_pins_in -group_path_count $paths -endpoint_path_count 1 -fields {fanout cap slew}]
section $out "register to register" \
  [list report_checks -corner slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
     -group_path_count $paths -endpoint_path_count 1 -fields {fanout cap slew}]

# ------------------------------------------------------------------------------
# Histogram
# ------------------------------------------------------------------------------

# Setup slack of every timed endpoint at the slow corner, in 20 ps bins
set bins [dict create]
set timed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  set bin [expr {int(floor($slack / 20.0)) * 20}]
  dict incr bins $bin
  incr timed
}
puts $out "=== endpoint setup slack, slow corner, 20 ps bins ($timed timed endpoints)"
foreach bin [lsort -integer [dict keys $bins]] {
  if {$bin > 400} {
    continue
  }
  puts $out [format "%6d to %6d ps %7d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
}
set above 0
dict for {bin count} $bins {
  if {$bin > 400} {
    incr above $count
  }
}
puts $out [format "%6s above %4d ps %7d" "" 420 $above]
close $out
puts "paths: written to $report"
