# ==============================================================================
# scan_stitch.tcl : chains by location, then placement again
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/floorplan.tcl

read_views slow
read_db $layout_dir/4_place.odb
read_constraints $::env(SDC)
source $rc_script

set db     [ord::get_db]
set block  [ord::get_db_block]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

find_group_clocks
find_scan_enables

for {set k 0} {$k < $groups} {incr k} {
  set members($k) {}
}
set faults 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set found [flop_group $inst]
  if {[llength $found] != 1} {
    puts "FLOW-FAIL: [plain_name $inst] is clocked from groups {$found}"
    incr faults
    continue
  }
  set box [$inst getBBox]
  lappend members($found) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                      [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$faults > 0} {
  stage_failed "$faults scan flops not in exactly one group"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each group is cut into four quarters of equal count, west and east halves
# split into south and north, and each quarter is walked as a serpentine of
# bands from south to north.
proc split_half {flops axis} {
  set sorted [lsort -integer -index $axis $flops]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc serpentine {flops} {
  set sorted [lsort -integer -index 2 $flops]
  set bands [expr {max(1, round(sqrt([llength $sorted] / 2.0)))}]
  set size [expr {double([llength $sorted]) / $bands}]
  set order {}
  for {set b 0} {$b < $bands} {incr b} {
    set band [lrange $sorted [expr {round($b * $size)}] [expr {round(($b + 1) * $size) - 1}]]
    if {$b % 2 == 0} {
      lappend order {*}[lsort -integer -index 1 $band]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $band]
    }
  }
  return $order
}

for {set k 0} {$k < $groups} {incr k} {
  set quarter 0
  foreach half [split_half $members($k) 1] {
    foreach part [split_half $half 2] {
      set chain($k,$quarter) [serpentine $part]
      incr quarter
    }
  }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_failed "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Logic left without loads once a scan output is taken over (the tie cell
# and any port buffer the first placement put in front of it)
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne {}} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc drive_scan_out {name from} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  set index [string map {[ _ ] {}} $name]
  set net [odb::dbNet_create $::block ${index}_chain]
  $bterm connect $net
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_out_buffer] ${index}_buffer]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
}

puts "chains:"
for {set k 0} {$k < $groups} {incr k} {
  for {set q 0} {$q < $chains_per_group} {incr q} {
    set c [expr {$k * $chains_per_group + $q}]
    set previous [port_net "scan_in\[$c\]"]
    foreach entry $chain($k,$q) {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable_net($k)
      set previous [[$inst findITerm QN] getNet]
    }
    drive_scan_out "scan_out\[$c\]" $previous
    set length($c) [llength $chain($k,$q)]
    puts [format "  chain %2d  group %d  %5d flops  last %s" $c $k $length($c) \
      [plain_name [lindex $chain($k,$q) end 0]]]
  }
}
global_connect

# ------------------------------------------------------------------------------
# Placement again
# ------------------------------------------------------------------------------

# The placer's routability estimate takes the router's layer adjustments
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -incremental -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

# The regions of the first placement end with global placement, so that the
# clock tree, the repairs and the spares may use the room beside the pins
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

check_endpoints
check_macros $macro_channel_min
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 5_place 1
write_verilog $layout_dir/5_place.v
