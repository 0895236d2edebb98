# ==============================================================================
# metal_eco.tcl : functional change in metal on spare cells
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/settings/spares.tcl
source $flow_dir/settings/metal_eco.tcl
set_thread_count $stage_threads

read_corner_views {slow fast}
read_db $::env(BASE_LAYOUT_DIR)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Base state
# ------------------------------------------------------------------------------

proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set base_cells [cell_state]
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    stage_failed "no instance $inst_name in the base layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_failed "no pin $pin on $inst_name ([[$inst getMaster] getName])"
  }
  return $iterm
}

# The leaf of a clock tree whose buffer is nearest to an instance. The tree
# is the one that clocks the reference register.
proc nearest_leaf {inst_name reference} {
  set root [[[find_iterm $reference CLK] getNet] getName]
  regsub {^clknet_leaf_[0-9]+_} $root {} root
  lassign [[$::block findInst $inst_name] getLocation] x y
  set best NULL
  set best_distance 1e30
  foreach net [$::block getNets] {
    if {![string match "clknet_leaf_*_$root" [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    stage_failed "no leaf of the tree of $reference"
  }
  puts [format "clock: %s takes %s, its buffer %.1f um away" $inst_name [$best getName] \
    [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
  return $best
}

# A net given in the map: the net on a pin of the base layout, a net of the
# change, or the nearest clock leaf
proc map_net {reference inst_name} {
  lassign $reference kind name pin
  switch -- $kind {
    pin {
      set net [[find_iterm $name $pin] getNet]
      if {$net eq "NULL"} {
        stage_failed "pin $name/$pin has no net"
      }
      return $net
    }
    net {
      set net [$::block findNet eco_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_$name]
      }
      return $net
    }
    clock {
      return [nearest_leaf $inst_name $name]
    }
    default {
      stage_failed "unknown net reference $reference"
    }
  }
}

# The base layout marks its spares and their tie nets don't-touch, so that no
# repair takes them; a spare that the change takes is released here.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  if {[string match $::spare_prefix* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
  foreach wire [list [$iterm getNet] $net] {
    if {$wire ne "NULL" && [$wire isDoNotTouch]} {
      $wire setDoNotTouch 0
    }
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

# With an empty map nothing is routed, so the final files are the base
# layout's
set map_empty [expr {[llength $eco_spares] == 0 && [llength $eco_rewires] == 0}]
if {$map_empty} {
  puts "metal eco: the map is empty, the base layout is written unchanged"
} else {
  global_route -start_incremental
}

# Spare pins leave their tie net for the nets of the map
foreach {spare pins} $eco_spares {
  if {![string match $spare_prefix* $spare]} {
    stage_failed "$spare is not a spare cell"
  }
  foreach {pin reference} $pins {
    reconnect [find_iterm $spare $pin] [map_net $reference $spare]
  }
}

# Pins of the base logic that move to a net of the change
foreach {inst_name pin reference} $eco_rewires {
  reconnect [find_iterm $inst_name $pin] [map_net $reference $inst_name]
}

# Every net of the change has one driver and a load
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {[string match eco_* $name] && ($drivers != 1 || $loads == 0)} {
    stage_failed "net $name has $drivers drivers and $loads loads"
  }
}

if {!$map_empty} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file delete -force $layout_dir/metal_eco_congestion.rpt
  global_route -end_incremental -congestion_report_file $layout_dir/metal_eco_congestion.rpt
  if {[file exists $layout_dir/metal_eco_congestion.rpt] && [file size $layout_dir/metal_eco_congestion.rpt] > 0} {
    stage_failed "incremental global route overflows, see $layout_dir/metal_eco_congestion.rpt"
  }

  # The router moves the wires of sound nets to make way, even under
  # don't-touch, so every other signal net is marked special while the
  # changed nets are routed. Its wires then stand as fixed shapes and keep
  # their masks.
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net setSpecial
      lappend held $net
    }
  }

  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -droute_end_iter $droute_end_iteration \
    -output_drc $layout_dir/metal_eco_drc.rpt \
    -verbose 1

  foreach net $held {
    $net clearSpecial
  }
}

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

# The change may connect cells, never add, remove, move, resize or turn one
set changed {}
set final_cells [cell_state]
dict for {name state} $base_cells {
  if {![dict exists $final_cells $name] || [dict get $final_cells $name] ne $state} {
    lappend changed $name
  }
}
foreach name [dict keys $final_cells] {
  if {![dict exists $base_cells $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  stage_failed "[llength $changed] cells differ from the base layout: [lrange $changed 0 9]"
}

set file [open $layout_dir/metal_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
puts [format "metal eco: %d spare cells connected, %d base pins moved, %d nets routed again" \
  [expr {[llength $eco_spares] / 2}] [expr {[llength $eco_rewires] / 3}] [dict size $touched]]

set antenna_count [check_antennas -report_file $layout_dir/metal_eco_antenna.rpt]
puts "antenna violations: $antenna_count"
drt::check_drc -output_file $layout_dir/metal_eco_check.rpt
check_placement

# ------------------------------------------------------------------------------
# Final files
# ------------------------------------------------------------------------------

source $flow_dir/final_files.tcl
