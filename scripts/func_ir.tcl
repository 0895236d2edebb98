# ==============================================================================
# func_ir.tcl : static drop of the functional workload
# ==============================================================================

source [file dirname [file normalize [info script]]]/../flow/load.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/drop.tcl

set out_dir      $::env(FUNC_IR_DIR)
set vcd          $::env(FUNC_IR_VCD)
set spef         $::env(FUNC_IR_SPEF)
set power_scale  1.25
set limit_pct    3.0
set check_name   func-ir

# The dump is of the netlist of this database, so every pin should match
set annotated_min 0.99

require_files [list $::env(FUNC_IR_DB) $::env(FUNC_IR_SDC) $vcd {*}$spef]
file mkdir $out_dir

read_views typical
read_db $::env(FUNC_IR_DB)
read_constraints $::env(FUNC_IR_SDC)
set tree [clock_tree_built]
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_grid_resistance
legalize_unrouted

# The extracted parasitics where the layout is routed, else wire loads from
# placement
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

if {[catch {read_vcd -scope $::env(FUNC_IR_SCOPE) $vcd} message]} {
  verdict 0 "activity not read: $message"
}
sta::with_output_to_variable annotation {report_activity_annotation}
puts $annotation
if {![regexp -line {^vcd\s+(\d+)$} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)$} $annotation -> unannotated]} {
  verdict 0 "activity annotation report not parsed"
}
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
puts [format "activity: %d of %d pins annotated (%.1f%%) from %s" $annotated $pins [expr {100.0 * $share}] $vcd]
if {$share < $annotated_min} {
  verdict 0 [format "only %.1f%% of the pins annotated from %s" [expr {100.0 * $share}] $vcd]
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power

# Macros draw their read power from the specification's table, since the
# workload reads every bank in every cycle
set power [cell_power [expr {!$tree}]]
foreach inst [macro_instances] {
  dict set power $inst [dict get $macro_power [[$inst getMaster] getName]]
}
set_grid_power $power $power_scale
set total [tcl::mathop::+ {*}[dict values $power]]
puts [format "power: %s, %.2f mW in all, analysed at %.2f times: %.2f mW" \
  [format_groups [power_by_group $power]] [expr {$total * 1e3}] $power_scale \
  [expr {$total * $power_scale * 1e3}]]

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

check_rails $::env(FUNC_IR_BUMPS) $out_dir $limit_pct workload
