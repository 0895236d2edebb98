# ==============================================================================
# constraints_check.tcl : one mode's constraints read on a layout
# ==============================================================================

source [file dirname [file normalize [info script]]]/../flow/load.tcl

set sdc $::env(CHECK_SDC)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$layout_dir/5_place.odb"}]

# Each failure ends the session through stage_failed, so the verdict line is
# printed by the caller from the exit status.
foreach file [list $sdc $database] {
  if {![file readable $file]} {
    stage_failed "cannot read $file"
  }
}

read_views slow
read_db $database
read_constraints $sdc
puts "constraints: [llength [all_clocks]] clocks, every query of $sdc matches"
