# ==============================================================================
# lef_check.tcl : LEF abstract read back against the final layout
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/view_procs.tcl

set lef_file   [expr {[info exists ::env(LEF_FILE)] ? $::env(LEF_FILE) : "$layout_dir/views/$view_name.lef"}]
set report     $layout_dir/views_lef_check.rpt
file delete $report

read_db $layout_dir/final.odb
read_lef $lef_file

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set master [[ord::get_db] findMaster $view_name]
set die    [$block getDieArea]
set faults {}

if {$master eq "NULL"} {
  stage_failed "$lef_file holds no macro $view_name"
}

proc fault {message} {
  lappend ::faults $message
}

proc box_text {box} {
  return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] ||
    [$die xMin] != 0 || [$die yMin] != 0} {
  fault "size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
}

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

# Each pin as the pin plan puts it: header inputs west, header outputs east,
# the rest south, on the layer of its edge, and in the layout's own place
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "$name is missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fault "$name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the layout"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }

  set expected [port_edge $name]
  set layer [expr {$expected eq "south" ? $pin_layer_vertical : $pin_layer_horizontal}]

  set placed {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend placed [box_text $box]
    }
  }
  set drawn {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend drawn [box_text $box]
      if {[$box xMin] <= 0} {
        set side west
      } elseif {[$box xMax] >= [$die dx]} {
        set side east
      } elseif {[$box yMin] <= 0} {
        set side south
      } elseif {[$box yMax] >= [$die dy]} {
        set side north
      } else {
        set side inside
      }
      dict incr counts "$side [[$box getTechLayer] getName]"
      if {$side ne $expected || [[$box getTechLayer] getName] ne $layer} {
        fault "$name is on the $side edge on [[$box getTechLayer] getName], planned $expected on $layer"
      }
    }
  }
  if {[lsort $drawn] ne [lsort $placed]} {
    fault "$name is drawn at {$drawn}, placed at {$placed}"
  }
}

foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fault "[$mterm getName] is not a port of the layout"
  }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# VDD and VSS are the straps of the top layer, one shape for each strap of
# the layout's grid
set supply_layer [lindex $supply_only_layers end]
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    continue
  }
  set shapes 0
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne [list $supply_layer]} {
    fault "$net is drawn on [lsort -unique $layers], not only on $supply_layer"
  }
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
        incr straps
      }
    }
  }
  if {$shapes == 0 || $shapes != $straps} {
    fault "$net has $shapes pin shapes, the layout $straps straps on $supply_layer"
  }
  dict set counts "supply $net [join [lsort -unique $layers] ,]" $shapes
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Every metal from M1 to the top supply layer is blocked over the whole die,
# but for the notch around each signal pin on its own layer
array set notches {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend notches([[$box getTechLayer] getName]) [pin_notch $box]
      }
    }
  }
}

array set open_area {}
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  if {![info exists open_area($name)]} {
    set open_area($name) [list [list 0 0 [$die dx] [$die dy]]]
  }
  set open_area($name) [subtract_box $open_area($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

set blocked {}
set top_level [[$tech findLayer $supply_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  set name  [$layer getName]
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $top_level} {
    continue
  }
  if {![info exists open_area($name)]} {
    fault "$name has no blockage"
    continue
  }
  set stray $open_area($name)
  if {[info exists notches($name)]} {
    foreach notch $notches($name) {
      set stray [subtract_box $stray $notch]
    }
  }
  if {[llength $stray] > 0} {
    fault "$name is open outside the pin notches at [lrange $stray 0 3]"
  } else {
    lappend blocked $name
  }
}

# No signal pin lies under a blockage of its own layer, where the router
# would find no access point
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  if {![info exists notches($name)]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq $name &&
            [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
            [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
          fault "[$mterm getName] lies under a blockage on $name"
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set lines [list "abstract $lef_file" [format "size %.3f x %.3f um" \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]]
foreach key [lsort [dict keys $counts]] {
  lappend lines [format "pins %-18s %4d" $key [dict get $counts $key]]
}
lappend lines "blocked over the die but the pin notches: $blocked"
lappend lines "blocked layers: [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]"
puts [join $lines \n]

foreach message [lrange $faults 0 19] {
  puts "FLOW-FAIL: $message"
}
if {[llength $faults] > 0} {
  stage_failed "[llength $faults] faults in the abstract"
}

set target [open $report w]
puts $target [join $lines \n]
puts $target "lef-check PASS"
close $target
puts "lef-check PASS"
