# ==============================================================================
# sram_clock_offsets.tcl : SRAM clock pins against the registers' mean
# ==============================================================================

source [file dirname [file normalize [info script]]]/../flow/load.tcl
source $flow_dir/drop.tcl

set database $::env(OFFSETS_DB)
set spef     $::env(OFFSETS_SPEF)
set clock_pin clk

require_files [list $database $spef $::env(SDC)]
read_views slow
read_db $database
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

set sum 0.0
set count 0
set low 1e9
set high -1e9
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stage_failed "no clock arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + $arrival}]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
  incr count
}
if {$count == 0} {
  stage_failed "no registers of clk"
}
set mean [expr {$sum / $count}]
puts [format "registers slow: %d, mean %.1f ps, min %.1f, max %.1f" $count $mean $low $high]

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

set offsets {}
foreach inst [macro_instances] {
  set name [string map {\\ {}} [$inst getName]]
  set arrival [get_property [get_pins $name/$clock_pin] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stage_failed "no clock arrival at $name/$clock_pin"
  }
  lappend offsets [expr {$arrival - $mean}]
  puts [format "SRAM %-48s %7.1f ps  %+6.1f ps" $name $arrival [expr {$arrival - $mean}]]
}
set sorted [lsort -real $offsets]
set first [lindex $sorted 0]
set last [lindex $sorted end]
set total [tcl::mathop::+ {*}$offsets]
puts [format "SRAM offsets: %+.1f to %+.1f ps, mean %+.1f ps, spread %.1f ps over %d pins" \
  $first $last [expr {$total / [llength $offsets]}] [expr {$last - $first}] [llength $offsets]]
