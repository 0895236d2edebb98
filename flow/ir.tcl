# ==============================================================================
# ir.tcl : static drop estimate on the floorplan grid
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/drop.tcl

read_views typical
read_db $layout_dir/3_pdn.odb
read_constraints $::env(SDC)
set_grid_resistance

# Cells are spread and legalized by a plain placement that is not saved, so
# that their currents reach the rails near where they will be.
global_placement -skip_io -density $place_density
detailed_placement

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set_power_activity -global -activity $switching_activity
set_power_activity -input -activity $switching_activity
set power [cell_power 1]

# Macros draw their energy per read in every period of clk in the
# constraints, each macro read every cycle
if {[catch {clock_period clk} period]} {
  stage_failed "no core period in $::env(SDC): $period"
}
set macro_total 0.0
foreach inst [macro_instances] {
  if {[catch {macro_read_power $inst $period} watts]} {
    stage_failed $watts
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_total [expr {$macro_total + $watts}]
}

# Cell power is raised to the plan's density where the netlist's estimate,
# made without the workload's activity, falls short of it.
set cell_total [tcl::mathop::+ {*}[dict values $power]]
set core [[ord::get_db_block] getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
set plan_total [expr {$plan_power_density * $core_um2 / 1e6}]
set scale [expr {max(1.0, ($plan_total - $macro_total) / $cell_total)}]
set_grid_power $power $scale
puts [format "power: cells %.1f mW, macros %.1f mW at a clk period of %.1f ps, plan %.1f mW, cells scaled by %.2f to %.1f mW in all" \
  [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] [expr {$period * 1e12}] [expr {$plan_total * 1e3}] $scale \
  [expr {($cell_total * $scale + $macro_total) * 1e3}]]

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

write_bump_files $layout_dir
set faults 0
foreach net {VDD VSS} {
  if {[catch {rail_drop $net $layout_dir $layout_dir} result]} {
    stage_failed $result
  }
  lassign $result worst pins where
  set percent [expr {100.0 * $worst / $supply_volts}]
  puts [format "drop: %s %.2f mV, %.2f%% of supply, limit %.2f%%, worst at %s" \
    $net [expr {$worst * 1e3}] $percent $drop_limit_pct $where]
  if {$percent > $drop_limit_pct} {
    incr faults
  }
}
if {$faults > 0} {
  stage_failed "static drop over [format %.2f $drop_limit_pct]%"
}
