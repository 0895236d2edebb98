# ==============================================================================
# shift_ir.tcl : static drop of the shift workload
# ==============================================================================

source [file dirname [file normalize [info script]]]/../flow/load.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/drop.tcl

set out_dir      $::env(SHIFT_IR_DIR)
set power_scale  1.25
set activity     0.5
set macro_watts  0.2e-3
set limit_pct    $own_drop_limit_pct
set check_name   shift-ir

require_files [list $::env(SHIFT_IR_DB) $::env(SHIFT_IR_SDC)]
file mkdir $out_dir

read_views typical
read_db $::env(SHIFT_IR_DB)
read_constraints $::env(SHIFT_IR_SDC)
foreach k {0 1 2 3} {
  if {[llength [get_clocks -quiet scan_clk$k]] != 1} {
    verdict 0 "no clock scan_clk$k in $::env(SHIFT_IR_SDC)"
  }
}
set tree [clock_tree_built]
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_grid_resistance
legalize_unrouted

# Wire loads from placement, on a routed database too, since its extracted
# parasitics are not read here
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Random fill: every flop and the logic behind it toggles in half of the shift
# cycles of its group clock (4 ns), and the inputs likewise.
set_power_activity -global -activity $activity -clock scan_clk0
set_power_activity -input -activity $activity -clock scan_clk0
report_power

set power [cell_power [expr {!$tree}]]
foreach inst [macro_instances] {
  dict set power $inst $macro_watts
}
set_grid_power $power $power_scale
set total [tcl::mathop::+ {*}[dict values $power]]
puts [format "power: %s, %.2f mW in all, analysed at %.2f times: %.2f mW" \
  [format_groups [power_by_group $power]] [expr {$total * 1e3}] $power_scale \
  [expr {$total * $power_scale * 1e3}]]

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

# The bump files of another run can be given in SHIFT_IR_BUMPS, else they are
# written from the grid settings.
set bumps [expr {[info exists ::env(SHIFT_IR_BUMPS)] ? $::env(SHIFT_IR_BUMPS) : ""}]
check_rails $bumps $out_dir $limit_pct shift
