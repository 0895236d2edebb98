# ==============================================================================
# place.tcl : first global placement
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl

read_views slow
read_db $layout_dir/3_pdn.odb
read_constraints $::env(SDC)
source $rc_script

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The placer's routability estimate takes the router's layer adjustments
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------------------
# Fabric interface region
# ------------------------------------------------------------------------------

# Box from the AHB pins to the window at the clock pins, and over it
set port_xs   {}
set window_xs {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[string match $fabric_region_ports [$bterm getName]]} {
    lappend port_xs $x
  }
  if {[$bterm getName] in $clock_window_ports} {
    lappend window_xs $x
  }
}
if {[llength $port_xs] == 0 || [llength $window_xs] != [llength $clock_window_ports]} {
  stage_failed "fabric region: [llength $port_xs] ports match $fabric_region_ports,\
    [llength $window_xs] of $clock_window_ports found"
}

set south      [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set region_x0  [expr {[tcl::mathfunc::min {*}$port_xs] - $fabric_region_west}]
set region_y1  [expr {$south + $fabric_region_depth}]
set window_mid [expr {([tcl::mathfunc::min {*}$window_xs] + [tcl::mathfunc::max {*}$window_xs]) / 2.0}]
set window_x0  [expr {$window_mid - $clock_window_width / 2.0}]
set window_x1  [expr {$window_mid + $clock_window_width / 2.0}]
set window_y1  [expr {$south + $clock_window_depth}]

# A region of the given boxes (um) whose group holds the given cells
proc make_region {name boxes insts} {
  set region [odb::dbRegion_create $::block $name]
  foreach {x0 y0 x1 y1} $boxes {
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc matching_cells {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [plain_name $inst]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Members: the named cells, the registers of the fabric clock, and then the
# logic whose every load is a member, found backwards from the registers
array set member {}
foreach inst [matching_cells $fabric_region_cells] {
  set member($inst) 1
}
foreach cell [all_registers -clock $fabric_region_clock] {
  set member([sta::sta_to_db_inst $cell]) 1
}
set registers [array size member]
if {$registers == 0} {
  stage_failed "fabric region: no cells match $fabric_region_cells or clock $fabric_region_clock"
}

proc feeds_only_members {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![info exists ::member([$load getInst])]} {
        return 0
      }
    }
  }
  return 1
}

set pending [array names member]
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" ||
        [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[info exists member($source)] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    if {[feeds_only_members $source]} {
      set member($source) 1
      lappend pending $source
    }
  }
}

set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [array names member]]
set area [make_region fabric_interface [list \
    $region_x0 $south     $window_x0 $region_y1 \
    $window_x0 $window_y1 $window_x1 $region_y1] $members]
puts [format "fabric region: %d registers, %d cells, %.1f um2, x %.1f to %.1f um, y to %.1f um" \
  $registers [llength $members] $area $region_x0 $window_x1 $region_y1]

set roots [matching_cells $clock_window_cells]
if {[llength $roots] == 0} {
  stage_failed "clock window: no cells match $clock_window_cells"
}
set area [make_region clock_window [list $window_x0 $south $window_x1 $window_y1] $roots]
puts [format "clock window: %d cells, %.1f um2, x %.1f to %.1f um, y to %.1f um" \
  [llength $roots] $area $window_x0 $window_x1 $window_y1]

# ------------------------------------------------------------------------------
# Placement with the regions
# ------------------------------------------------------------------------------

# The regions act on a second, incremental pass, in which every other cell
# is held FIRM. Left free, the other cells moved by a mean of 7.2 um in that
# pass, and the clk tree built on them came out 22 ps later at SS. The pass
# also leaves the netlist alone, because its repair added about 740 cells
# over the whole die.
# Other cells that the first placement put inside a region are held there
# too, while the region's own cells fill at most region_fill_max of the room
# that they leave. Past that they are left free, so that the pass moves them
# out. On the compact outline they took 88.4 of the fabric region's 172.2 um2.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc inside_region {inst region} {
  lassign [$inst getLocation] x y
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set release {}
foreach region [$block getRegions] {
  set room 0.0
  foreach box [$region getBoundaries] {
    set room [expr {$room + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
  set own 0.0
  set others {}
  set taken 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      if {[$group getRegion] eq $region} {
        set own [expr {$own + [cell_area $inst]}]
      }
    } elseif {[inside_region $inst $region]} {
      set taken [expr {$taken + [cell_area $inst]}]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend others $inst
      }
    }
  }
  set fill [expr {$room > $taken ? $own / ($room - $taken) : 1e9}]
  set free [expr {$fill > $region_fill_max}]
  puts [format "region %s: %.1f um2 of its own cells, %d other cells of %.1f um2 in %.1f um2, fill %.0f%%%s" \
    [$region getName] $own [llength $others] $taken $room [expr {min(100.0 * $fill, 1e4)}] \
    [expr {$free ? ", other cells left free" : ""}]]
  if {$free} {
    lappend release {*}$others
  }
}
foreach inst $release {
  set released($inst) 1
}

array set start {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] eq "NULL" && ![info exists released($inst)]} {
    set start($inst) [$inst getLocation]
    set start_master($inst) [[$inst getMaster] getName]
    $inst setPlacementStatus FIRM
  }
}

set cells_before [llength [$block getInsts]]
global_placement -incremental -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0

# Held cells back to PLACED, and how far any moved
set moved    0
set resized  0
set total    0.0
set farthest 0.0
foreach inst [array names start] {
  $inst setPlacementStatus PLACED
  if {[[$inst getMaster] getName] ne $start_master($inst)} {
    incr resized
  }
  lassign $start($inst) x y
  lassign [$inst getLocation] new_x new_y
  set distance [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
  if {$distance > 0} {
    incr moved
    set total [expr {$total + $distance}]
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "held cells: %d, %d moved, by %.2f um in all, %.2f um at most, %d resized" \
  [array size start] $moved $total $farthest $resized]
puts [format "cells: %d before the pass, %d after" $cells_before [llength [$block getInsts]]]

save_stage 4_place
