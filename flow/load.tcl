# ==============================================================================
# load.tcl : views, constraints and stage checks
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/common.tcl
set layout_dir $::env(LAYOUT_DIR)

# Outline, macro places, pins, regions and grid of the level built
if {![info exists ::env(LEVEL)] || ![file readable $flow_dir/settings/levels/$::env(LEVEL).tcl]} {
  puts "FLOW-FAIL: no settings for level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : {(LEVEL unset)}}]"
  exit 1
}
set level $::env(LEVEL)
source $flow_dir/settings/levels/$level.tcl
set_thread_count $threads

proc read_views {corner} {
  global tech_lef cell_lefs liberty dont_use
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $liberty($corner) {
    read_liberty $lib
  }
  set_dont_use $dont_use
}

proc stage_failed {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# An object query that finds nothing is a fault of the constraints, so the
# queries are wrapped while the SDC is read and every empty answer is counted.
# Each pattern must name an object by itself, and the whole query, filter
# included, must find one: a filter may drop some of the named objects (the
# scan outputs from a query of inputs), never all of them.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc check_query {query words} {
  set options {}
  set filter {}
  set patterns {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -glob -- $word {
      -quiet - -of_objects {
        return
      }
      -filter {
        set filter [list $word [lindex $words [incr i]]]
      }
      -hsc {
        lappend options $word [lindex $words [incr i]]
      }
      -* {
        lappend options $word
      }
      default {
        lappend patterns {*}$word
      }
    }
  }
  foreach pattern $patterns {
    if {[llength [sdc_$query {*}$options -quiet $pattern]] == 0} {
      lappend ::empty_queries "$query $pattern"
    }
  }
  if {[llength $filter] > 0 && [llength $patterns] > 0 &&
      [llength [sdc_$query {*}$options {*}$filter -quiet $patterns]] == 0} {
    lappend ::empty_queries "$query $filter $patterns"
  }
}

proc read_constraints {sdc} {
  global empty_queries
  set empty_queries {}
  foreach query $::sdc_queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
      check_query QUERY $args
      return [sdc_QUERY {*}$args]
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $::sdc_queries {
    rename $query {}
    rename sdc_$query $query
  }
  if {$status} {
    stage_failed "constraints not read: $message"
  }
  foreach query $empty_queries {
    puts "FLOW-FAIL: constraint matches nothing: $query"
  }
  if {[llength $empty_queries] > 0} {
    stage_failed "[llength $empty_queries] constraints match nothing"
  }
}

proc check_endpoints {} {
  if {![check_setup -unconstrained_endpoints -verbose]} {
    stage_failed "unconstrained endpoints"
  }
}

# Ports that every mode's constraints hold by case analysis switch only
# between modes. While they are held, the timer gives the nets behind them no
# slew, so no repair or count sees them, while sign-off's electrical check
# judges their slew in every mode: an INVx1 on test_mode whose ten loads reach
# 72 um north of it gave 0.354 ns at the far ones there, against the limit of
# 0.32 ns. Every electrical repair and its count therefore runs with these
# ports free, and the held values are restored after. Timing repair keeps
# them held, since a free test_mode would time the functional and test paths
# as one.
proc with_held_ports_free {script} {
  set held {}
  foreach name $::mode_held_ports {
    set port [get_ports $name]
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value ni {0 1}} {
      stage_failed "$name is not held by the constraints (value $value)"
    }
    unset_case_analysis $port
    lappend held $value $port
  }
  catch {uplevel 1 $script} result options
  foreach {value port} $held {
    set_case_analysis $value $port
  }
  return -options $options $result
}

# Hold repair, with the delay cells that the level names in hold_delay_cells
# free to it alone: the platform's pattern for weak cells bars them from
# every other step. The port buffers are held meanwhile, since the repair
# otherwise sized input buffers down to delay cells, and those header
# inputs then missed hold by up to 7.7 ps at FF in sign-off where the flow's
# timer read +0.8 ps (run 154). The port buffers are known by the names
# that buffer_ports gives them in the tree stage, inputN and outputN, which
# scripts/power_by_unit.py also reads.
proc repair_hold {args} {
  if {[llength $::hold_delay_cells] == 0} {
    return [uplevel 1 [list repair_timing -hold {*}$args]]
  }
  set cells [get_lib_cells [lmap name $::hold_delay_cells {string cat */ $name}]]
  if {[llength $cells] == 0} {
    stage_failed "no library cell of hold_delay_cells {$::hold_delay_cells}"
  }
  set port_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend port_buffers $inst
    }
  }
  unset_dont_use $cells
  catch {uplevel 1 [list repair_timing -hold {*}$args]} result options
  set_dont_use $cells
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }
  return -options $options $result
}

# Slew, capacitance and fanout violations, with the held ports free
proc limit_violations {} {
  with_held_ports_free {
    sta::with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
  }
  return [regexp -all -line {\(VIOLATED\)$} $text]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Placed and fixed, on the manufacturing grid, inside the core, and at least
# the channel width away from every other macro.
proc check_macros {channel} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults 0
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FLOW-FAIL: macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid != 0} {
        puts "FLOW-FAIL: macro $name is off the manufacturing grid"
        incr faults
        break
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FLOW-FAIL: macro $name leaves the core"
      incr faults
    }
  }
  set gap_min [$block micronsToDbu $channel]
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {max($gap_x, $gap_y) < $gap_min} {
        puts "FLOW-FAIL: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] are [format %.2f [$block dbuToMicrons [expr {max($gap_x, $gap_y)}]]] um apart"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    stage_failed "$faults macro placement faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin on its net, and every grid shape joined to the rest. Cells
# are not on rows before detailed placement, so the grid check leaves them out.
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        puts "FLOW-FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    stage_failed "$faults supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      stage_failed "grid of $net: $message"
    }
  }
}

# ------------------------------------------------------------------------------
# Scan groups
# ------------------------------------------------------------------------------

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Outline, pins and routing obstructions of a master, by name. Masters that
# differ only in threshold voltage compare equal.
proc footprint {name} {
  global footprints
  if {[info exists footprints($name)]} {
    return $footprints($name)
  }
  set master [[ord::get_db] findMaster $name]
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    lappend shape [$mterm getName] $boxes
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set footprints($name) $shape
  return $shape
}

proc is_flop {master} {
  return [expr {[$master isSequential] && ![$master isBlock] &&
                ![string match ICG* [$master getName]]}]
}

# Clock net of each group gate's output, by the gate's instance name
proc find_group_clocks {} {
  global group_clock
  array unset group_clock
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::group_gate_query [plain_name $inst] -> group] &&
        [string match ICG* [[$inst getMaster] getName]]} {
      set group_clock([[$inst findITerm GCLK] getNet]) $group
    }
  }
  if {[array size group_clock] != $::groups} {
    stage_failed "[array size group_clock] group clock gates match $::group_gate_query"
  }
}

# Groups whose gate drives a net, through buffers, muxes and clock gates,
# which pass on their clock input only.
proc net_groups {net} {
  global group_clock net_group_cache
  if {[info exists group_clock($net)]} {
    return [list $group_clock($net)]
  }
  if {[info exists net_group_cache($net)]} {
    return $net_group_cache($net)
  }
  set net_group_cache($net) {}
  set found {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set found [net_groups [[$inst findITerm CLK] getNet]]
    } elseif {![$master isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[net_groups [$iterm getNet]]
        }
      }
    }
  }
  set net_group_cache($net) [lsort -unique $found]
  return $net_group_cache($net)
}

proc flop_group {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return {}
  }
  return [net_groups $clock]
}

# True-polarity scan enable net of each group: the copy flop's QN is inverted,
# so the net behind the inverter on it is taken.
proc find_scan_enables {} {
  global scan_enable_net
  array unset scan_enable_net
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::scan_enable_pin_query [plain_name $inst] -> group]} {
      set scan_enable_net($group) [[$inst findITerm SE] getNet]
    }
  }
  if {[array size scan_enable_net] != $::groups} {
    stage_failed "[array size scan_enable_net] scan enables found by $::scan_enable_pin_query"
  }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

proc save_stage {name {def 0}} {
  write_db $::layout_dir/$name.odb
  if {$def} {
    write_def $::layout_dir/$name.def
  }
}

# ------------------------------------------------------------------------------
# Tool options
# ------------------------------------------------------------------------------

# Options that only the installed router takes come from a hook that the make
# include names. Without it every command runs with OpenROAD's options alone.
array set tool_option {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc tool_options {command} {
  if {[info exists ::tool_option($command)]} {
    return $::tool_option($command)
  }
  return {}
}
