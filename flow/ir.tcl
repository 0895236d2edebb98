# ==============================================================================
# ir.tcl : static drop estimate on the floorplan grid
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/drop.tcl

read_views typical
set placed [expr {[info exists ::env(IR_DB)] && $::env(IR_DB) ne ""}]
read_db [expr {$placed ? $::env(IR_DB) : "$layout_dir/3_pdn.odb"}]
read_constraints $::env(SDC)
set_grid_resistance

# On the floorplan, cells are spread and legalized by a plain placement that
# is not saved, so that their currents reach the rails near where they will
# be. A placed database given in IR_DB is legalized alone.
if {$placed} {
  legalize_unrouted
} else {
  global_placement -skip_io -density $place_density
  detailed_placement
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Macros draw their energy per read in every period of clk in the
# constraints, each macro read every cycle
if {[catch {clock_period clk} period]} {
  stage_failed "no core period in $::env(SDC): $period"
}
set read_total 0.0
foreach inst [macro_instances] {
  if {[catch {macro_read_power $inst $period} watts]} {
    stage_failed $watts
  }
  dict set read_power $inst $watts
  set read_total [expr {$read_total + $watts}]
}

if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {

  # Per-instance power of a signed-off layout (instance and total in W, by
  # column name), on every instance here of the same name, so that the
  # workload's power lands where this floorplan puts each cell
  set file [open $::env(IR_POWER)]
  set header [split [gets $file] \t]
  set name_column [lsearch -exact $header instance]
  set total_column [lsearch -exact $header total_w]
  if {$name_column < 0 || $total_column < 0} {
    stage_failed "no instance and total_w columns in $::env(IR_POWER)"
  }
  set block [ord::get_db_block]
  set power {}
  set listed 0
  set missing 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields $total_column]
    if {![string is double -strict $watts]} {
      stage_failed "unparsed line in $::env(IR_POWER): $line"
    }
    incr listed
    set inst [$block findInst [lindex $fields $name_column]]
    if {$inst eq "NULL"} {
      set missing [expr {$missing + $watts}]
      continue
    }
    if {[dict exists $read_power $inst]} {
      set watts [expr {$watts + [dict get $read_power $inst]}]
    }
    dict set power $inst $watts
  }
  close $file
  foreach inst [macro_instances] {
    if {![dict exists $power $inst]} {
      stage_failed "macro [$inst getName] has no power in $::env(IR_POWER)"
    }
  }
  set_grid_power $power 1.0
  set total [tcl::mathop::+ {*}[dict values $power]]
  puts [format "power: %s, %.2f mW in all from %d instances of %s, %.2f mW of cells not here" \
    [format_groups [power_by_group $power]] [expr {$total * 1e3}] [dict size $power] $::env(IR_POWER) \
    [expr {$missing * 1e3}]]
} else {

  # Cell power at a plain activity is raised to the plan's density where
  # the netlist's estimate, made without the workload's activity, falls
  # short of it. Each macro draws its own power at that activity besides
  # its read power, as sign-off prices it: left out, its 45 mW of the
  # macros' 85 mW (run 88) went into the cells by the scaling, spread over
  # the core, and the compact outline's east edge read 2.5%.
  set_power_activity -global -activity $switching_activity
  set_power_activity -input -activity $switching_activity
  set power [cell_power 1]
  set corner [sta::cmd_corner]
  set macro_total 0.0
  dict for {inst watts} $read_power {
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts + $own}]
    set macro_total [expr {$macro_total + $watts + $own}]
  }
  set cell_total [tcl::mathop::+ {*}[dict values $power]]
  set core [[ord::get_db_block] getCoreArea]
  set core_um2 [expr {[$core dx] * [$core dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  set plan_total [expr {$plan_power_density * $core_um2 / 1e6}]
  set scale [expr {max(1.0, ($plan_total - $macro_total) / $cell_total)}]
  set_grid_power $power $scale
  puts [format "power: cells %.1f mW, macros %.1f mW (%.1f mW of reads at a clk period of %.1f ps), plan %.1f mW, cells scaled by %.2f to %.1f mW in all" \
    [expr {$cell_total * 1e3}] [expr {$macro_total * 1e3}] [expr {$read_total * 1e3}] [expr {$period * 1e12}] \
    [expr {$plan_total * 1e3}] $scale [expr {($cell_total * $scale + $macro_total) * 1e3}]]
}

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

write_bump_files $layout_dir

# M9 straps of both rails, for the choice of the bump grid's offset
set straps_file [open $layout_dir/straps_M9.csv w]
puts $straps_file "net,x0,y0,x1,y1"
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      puts $straps_file [format "%s,%.3f,%.3f,%.3f,%.3f" $net \
        [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] \
        [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
}
close $straps_file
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
