# ==============================================================================
# finish.tcl : fill, final database, netlist and parasitics
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/settings/spares.tcl
set_thread_count $stage_threads

read_corner_views {slow fast}
read_db $layout_dir/8_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# The decap cells carry M1 shapes, so the routed wires are checked again
# against them.
drt::check_drc -output_file $layout_dir/final_drc.rpt

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double([$::block getDbUnitsPerMicron]) ** 2}]
}

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set logic_area [expr {$logic_area + [area_um2 $inst]}]
  }
}
set hold_area 0.0
set hold_count 0
set hold_names {}
foreach file {hold_cells.txt hold_cells_test.txt hold_cells_groute.txt hold_cells_eco.txt} {
  lappend hold_names {*}[split [string trim [read [open $layout_dir/$file]]] \n]
}
foreach name [lsort -unique $hold_names] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set hold_area [expr {$hold_area + [area_um2 $inst]}]
    incr hold_count
  }
}
set hold_pct [expr {100.0 * $hold_area / $logic_area}]
puts [format "check hold_buffers %s  %d cells, %.1f of %.1f um2 (%.2f%%), limit %.1f%%" \
  [expr {$hold_pct < $hold_buffer_max_pct ? "PASS" : "FAIL"}] $hold_count \
  $hold_area $logic_area $hold_pct $hold_buffer_max_pct]
report_design_area

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Standard cells and macros over the core area. Taps are shown both ways, and
# fill and decap are left out, since they only take up what is free.
array set area {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    set kind fill
  } else {
    set kind cells
  }
  set area($kind) [expr {$area($kind) + [area_um2 $inst]}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "utilization: %.1f%% (cells and macros), %.1f%% with taps; cells %.1f, macros %.1f, taps %.1f, fill %.1f of %.1f um2 of core" \
  [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}] \
  [expr {100.0 * ($area(cells) + $area(macros) + $area(taps)) / $core_area}] \
  $area(cells) $area(macros) $area(taps) $area(fill) $core_area]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Every spare of the spare stage's listing is still there, with its master,
# near its place, every input on a tie net of its own island and every
# other output open. Each tie net holds its own island's pins alone.
set faults 0
set spare_count 0
set spare_area 0.0
set spare_moves 0
set spare_move_worst 0.0
set file [open $layout_dir/spares.txt]
set listing [split [read $file] \n]
close $file
foreach line $listing {
  if {[llength $line] != 4 || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name master_name x y
  incr spare_count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FLOW-FAIL: spare $name is gone"
    incr faults
    continue
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [area_um2 $inst]}]
  if {[$master getName] ne $master_name} {
    puts "FLOW-FAIL: spare $name is [$master getName], not $master_name"
    incr faults
  }
  lassign [$inst getLocation] at_x at_y
  set moved [expr {abs([ord::dbu_to_microns $at_x] - $x) + abs([ord::dbu_to_microns $at_y] - $y)}]
  if {$moved > 0} {
    incr spare_moves
    set spare_move_worst [expr {max($spare_move_worst, $moved)}]
  }
  if {$moved > $spare_move_max} {
    puts [format "FLOW-FAIL: spare %s has moved %.2f um from (%s, %s)" $name $moved $x $y]
    incr faults
  }
  regexp {^(.*_i[0-9]+)_} $name -> island
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] || [$master getName] eq $spare_tie_master} {
      if {$net eq "NULL" || ![string match ${island}_tie_* [$net getName]]} {
        puts "FLOW-FAIL: $pin is not on a tie net of its island"
        incr faults
      } elseif {[$master getName] eq $spare_tie_master} {
        foreach other [$net getITerms] {
          if {![string match ${island}_* [[$other getInst] getName]]} {
            puts "FLOW-FAIL: [$net getName] also reaches [[$other getInst] getName]"
            incr faults
          }
        }
      }
    } elseif {$net ne "NULL"} {
      puts "FLOW-FAIL: $pin drives [$net getName]"
      incr faults
    }
  }
}
if {$spare_count == 0 || $faults > 0} {
  stage_failed "$faults faults on the $spare_count spares of $layout_dir/spares.txt"
}
puts [format "spares: %d cells, %.1f um2, inputs on their islands' tie nets, %d moved since the spare stage, by at most %.2f um" \
  $spare_count $spare_area $spare_moves $spare_move_worst]

# ------------------------------------------------------------------------------
# Final files
# ------------------------------------------------------------------------------

source $flow_dir/final_files.tcl
