# ==============================================================================
# func_ir.tcl : static drop of the functional workload
# ==============================================================================

source [file dirname [file normalize [info script]]]/../flow/load.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/drop.tcl

set out_dir      $::env(FUNC_IR_DIR)
set vcd          $::env(FUNC_IR_VCD)
set spef         $::env(FUNC_IR_SPEF)
set sim_log      $::env(FUNC_IR_SIM_LOG)
set power_scale  1.25
set limit_pct    $own_drop_limit_pct
set check_name   func-ir

# The dump is of the netlist of this database, so every pin should match
set annotated_min 0.99

require_files [list $::env(FUNC_IR_DB) $::env(FUNC_IR_SDC) $vcd $sim_log {*}$spef]
file mkdir $out_dir

read_views typical
read_db $::env(FUNC_IR_DB)
read_constraints $::env(FUNC_IR_SDC)

# ------------------------------------------------------------------------------
# Core period
# ------------------------------------------------------------------------------

# The macros' read power is taken at the period of clk in the constraints, so
# the workload's activity must come from a run at that period. The run states
# the clk period that it measured in its activity line, which must be there
# once and be read, and lie within 1 ps of the constraints' period.
if {[catch {clock_period clk} period]} {
  verdict 0 "no core period in $::env(FUNC_IR_SDC): $period"
}
set file [open $sim_log]
set lines [regexp -all -inline -line {^activity:.*$} [read $file]]
close $file
if {[llength $lines] != 1} {
  verdict 0 "[llength $lines] activity lines in $sim_log, one expected"
}
if {![regexp {^activity: \d+ headers in \d+ clk cycles, clk period (\S+) ns,} [lindex $lines 0] -> measured] ||
    ![string is double -strict $measured] || !($measured > 0 && $measured < 1e3)} {
  verdict 0 "workload clk period not parsed from $sim_log: [lindex $lines 0]"
}
set measured [expr {$measured * 1e-9}]
puts [format "period: clk %.1f ps in %s, workload clk period %.1f ps measured in %s" \
  [expr {$period * 1e12}] $::env(FUNC_IR_SDC) [expr {$measured * 1e12}] $sim_log]
if {!(abs($measured - $period) <= 1e-12)} {
  verdict 0 [format "workload clk period %.1f ps differs from the %.1f ps of clk in %s by %.1f ps, more than 1 ps" \
    [expr {$measured * 1e12}] [expr {$period * 1e12}] $::env(FUNC_IR_SDC) [expr {abs($measured - $period) * 1e12}]]
}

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

# Macros draw their energy per read in every period of clk, since the
# workload reads every bank in every cycle
set power [cell_power [expr {!$tree}]]
foreach inst [macro_instances] {
  if {[catch {macro_read_power $inst $period} watts]} {
    verdict 0 $watts
  }
  dict set power $inst $watts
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
