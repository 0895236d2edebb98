# ==============================================================================
# groute.tcl : global route and repair on its wires
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/spares.tcl
source $flow_dir/settings/route.tcl
set_thread_count $stage_threads

read_corner_views {slow fast}
read_db $layout_dir/6_scan_hold.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values $clock_wire_layer

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Any gcell edge over its adjusted capacity after the last route stops the
# stage, since detailed routing must not start on it. The router only warns
# where tracks remain free, so its congestion report is read: it is written
# only with overflow. The first route serves only the parasitics of repair,
# and the whole route after repair is judged, so a few edges over here are
# reported and left to it.
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set edges [regexp -all {violation type} [read $file]]
  close $file
  return $edges
}

file delete -force $layout_dir/7_congestion.rpt $layout_dir/7_congestion_repair.rpt
global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $layout_dir/7_congestion.rpt
puts "first global route: [overflow_edges $layout_dir/7_congestion.rpt] gcell edges over capacity"

estimate_parasitics -global_routing
report_corners groute

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental
with_held_ports_free {repair_design}
puts "after electrical repair: [limit_violations] slew, capacitance and fanout violations"
repair_timing -setup -setup_margin $setup_margin

# On a level that sets power_recovery_pct, the cells of paths with setup
# slack past power_recovery_margin are sized down for power before hold is
# repaired
if {$power_recovery_pct > 0} {
  repair_timing -recover_power $power_recovery_pct -setup_margin $power_recovery_margin
  report_corners recovery
}

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before $inst 1
}
repair_hold -hold_margin $hold_margin
set added 0
set file [open $layout_dir/hold_cells_groute.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before $inst]} {
    puts $file [$inst getName]
    incr added
  }
}
close $file
puts "hold repair on global routes: $added cells added"

# The repair's cells are legalized one by one where they land. On a level
# that sets anneal_effort, an annealing pass for wire length and room for
# routes then takes back what they cost, and is made again where the route
# after it is still over, up to anneal_rounds times. Spares stay in their
# islands and the clock trees' cells where the tree stage put them: moved,
# they made the compact's latest register 20 ps later.
proc anneal {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set clock [string match $::spare_prefix* [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  improve_placement -effort $::anneal_effort
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "annealing pass at effort $::anneal_effort: [llength $held] spares and clock tree cells held"
}

detailed_placement
if {$anneal_effort > 0} {
  anneal
}
global_route -end_incremental

# The incremental route keeps the wires of unchanged nets, so after the
# hold cells of repair it left one or two edges one track over that a
# whole route with congestion iterations can clear. The design is routed
# again from scratch. A route without overflow stores no markers and would
# report the incremental route's, so those are removed first.
proc route_whole {} {
  set block [ord::get_db_block]
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  if {[$block findMarkerCategory "Global route"] ne "NULL"} {
    stage_failed "the earlier route's congestion markers were not removed"
  }
  file delete -force $::layout_dir/7_congestion_repair.rpt
  global_route -verbose -congestion_iterations $::congestion_iterations \
    -congestion_report_file $::layout_dir/7_congestion_repair.rpt
  return [overflow_edges $::layout_dir/7_congestion_repair.rpt]
}

set edges [route_whole]
for {set round 1} {$edges > 0 && $anneal_effort > 0 && $round < $anneal_rounds} {incr round} {
  puts "route after repair: $edges gcell edges over capacity, annealing again"
  anneal
  set edges [route_whole]
}
if {$edges > 0} {
  stage_failed "global route leaves $edges gcell edges over capacity, listed in $layout_dir/7_congestion_repair.rpt"
}

estimate_parasitics -global_routing
report_corners repair
report_clock_skew -setup
report_design_area
check_placement

save_stage 7_groute
