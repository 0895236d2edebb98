# ==============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/settings/eco.tcl
set_thread_count $stage_threads

# The stage runs in two passes, each a session of its own. The functional
# pass repairs the routed layout in functional mode and recovers power. The
# test pass, on a level that sets eco_test_hold, then repairs hold alone in
# capture mode on the functional pass's result, where the scan hold stage
# judged it on estimated wires; elsewhere it leaves the result as it is.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "func"}]
switch -- $eco_pass {
  func {
    set tag 8_eco
    set eco_input 8_route
    set eco_sdc $::env(SDC)
  }
  test {
    if {!$eco_test_hold} {
      puts "test pass: the level repairs no test-mode hold on the routed layout"
      exit 0
    }
    set tag 8_eco_test
    set eco_input 8_eco
    set eco_sdc $::env(TEST_SDC)
  }
  default {
    stage_failed "unknown pass $eco_pass"
  }
}

read_corner_views {slow fast}
read_db $layout_dir/$eco_input.odb
set ::clock_tree_built 1
read_constraints $eco_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc extract {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::layout_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::layout_dir/$name.spef
  }
}

proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

extract ${tag}_before
report_corners before
puts "before: [limit_violations] slew, capacitance and fanout violations"
set before [cell_state]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental
if {$eco_pass eq "func"} {
  with_held_ports_free {repair_design}
  repair_timing -setup -setup_margin $eco_setup_margin
}
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $eco_hold_margin
set file [open $layout_dir/hold_cells_[expr {$eco_pass eq "func" ? "eco" : "eco_test"}].txt w]
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file
detailed_placement

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set after [cell_state]
set added {}
set resized {}
set moved {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
    lappend resized $name
  } elseif {$state ne [dict get $before $name]} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
set changes [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
if {[llength $added] > $eco_cell_limit} {
  stage_failed "[llength $added] cells added, over the limit of $eco_cell_limit"
}

# The wires of every net on a changed cell are taken up and routed again
set nets {}
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file delete -force $layout_dir/${tag}_congestion.rpt
global_route -end_incremental -congestion_report_file $layout_dir/${tag}_congestion.rpt
if {[file exists $layout_dir/${tag}_congestion.rpt] && [file size $layout_dir/${tag}_congestion.rpt] > 0} {
  stage_failed "incremental global route overflows, see $layout_dir/${tag}_congestion.rpt"
}

set file [open $layout_dir/${tag}_changes.txt w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
  foreach name $names {
    puts $file "$kind $name"
  }
}
close $file
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets routed again" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed] [dict size $nets]]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

if {$changes > 0} {
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -droute_end_iter $droute_end_iteration \
    -output_drc $layout_dir/${tag}_drc.rpt \
    -verbose 1
}

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------

extract ${tag}_after
report_corners after
puts "after: [limit_violations] slew, capacitance and fanout violations"

# ------------------------------------------------------------------------------
# Power recovery in place
# ------------------------------------------------------------------------------

proc unwired_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# On a level that sets eco_power_recovery_pct, the cells of paths with setup
# slack past eco_power_recovery_margin move to a slower threshold voltage on
# the routed, extracted layout, where the slack is known. Such a swap keeps
# the cell's outline and pins, and so every wire. A cell that the recovery
# gives another outline or pins (it sized BUFx5 down to BUFx4f on run 109's
# layout) gets its master back, as it stood when the routed layout met
# timing, and the timing after it is reported; a moved, added or removed
# cell, or a net left without wires, fails the stage.
if {$eco_pass eq "func" && $eco_power_recovery_pct > 0} {
  set before_swap [cell_state]
  set unwired [unwired_nets]
  repair_timing -recover_power $eco_power_recovery_pct \
    -setup_margin $eco_power_recovery_margin -sequence vt_swap
  set after_swap [cell_state]
  if {[lsort [dict keys $after_swap]] ne [lsort [dict keys $before_swap]]} {
    stage_failed "power recovery added or removed cells"
  }
  set swapped 0
  set restored 0
  dict for {name state} $after_swap {
    set old [dict get $before_swap $name]
    if {$state eq $old} {
      continue
    }
    if {[lrange $state 1 end] ne [lrange $old 1 end]} {
      stage_failed "power recovery moved $name from $old to $state"
    }
    if {[footprint [lindex $state 0]] eq [footprint [lindex $old 0]]} {
      incr swapped
    } else {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $old 0]]
      incr restored
    }
  }
  if {[unwired_nets] ne $unwired} {
    stage_failed "power recovery left nets without wires: [lrange [unwired_nets] 0 9]"
  }
  report_corners recovery
  puts "power recovery: $swapped cells moved to a slower threshold voltage in place, $restored other changes taken back"
}

set antenna_count [check_antennas -report_file $layout_dir/${tag}_antenna.rpt]
puts "antenna violations: $antenna_count"
drt::check_drc -output_file $layout_dir/${tag}_check.rpt
check_placement

save_stage 8_eco 1
