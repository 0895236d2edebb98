# ==============================================================================
# cts.tcl : clock trees, setup and hold repair
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/spares.tcl
set_thread_count $stage_threads

read_corner_views {slow fast}
read_db $layout_dir/5_spares.odb
read_constraints $::env(SDC)
set_wire_values $clock_wire_layer

set block [ord::get_db_block]

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / double([$::block getDbUnitsPerMicron]) ** 2}]
}

proc logic_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port gets a buffer of its own between it and the logic
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Inputs held by case analysis in this mode are left out above, though they
# switch between modes
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -net [$net getName] -buffer_cell $port_buffer \
        -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers around them, which costs hold buffers at every SRAM
# input. Their clock pins come off before the tree, and each joins the leaf
# net of the nearest register that shared its clock net.
set macro_registers {}
foreach inst [macro_instances] {
  set pin [$inst findITerm $macro_clock_pin]
  set net [$pin getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[is_flop [$load getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [$load getName]
    }
  }
  if {[llength $registers] == 0} {
    stage_failed "[$inst getName] shares its clock net with no register"
  }
  dict set macro_registers [$inst getName] $registers
  $pin disconnect
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# On a level that sets tree_holds_spares, the spares are held in their
# islands while the tree is built and its cells are legalized
set held_spares {}
if {$tree_holds_spares} {
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held_spares $inst
    }
  }
}

# The four group clock gates sit on the root net, so their branches are
# balanced against each other with every gate open, as in functional mode.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]

# On a level that sets clock_leaf_vt, each buffer that drives the clock pin
# of a register of the clocks in clock_leaf_clocks, and of no other clock,
# takes that threshold voltage in place, with its outline and pins (the
# footprint that the routed layout's power recovery also compares). Before
# the tree the timer counts the fabric registers, behind the test clock
# multiplexer, among clk's as well as hclk's. The tree was balanced with the
# buffers as built; the macro clock buffers, late branches and hold repair
# below see the swapped ones.
if {$clock_leaf_vt ne ""} {
  set other_pins [dict create]
  foreach clock [all_clocks] {
    if {[get_name $clock] ni $clock_leaf_clocks} {
      foreach pin [all_registers -clock $clock -clock_pins] {
        dict set other_pins [get_full_name $pin] 1
      }
    }
  }
  set leaf_buffers [dict create]
  foreach clock $clock_leaf_clocks {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if {[llength $pins] == 0} {
      stage_failed "clock leaf buffers: no register clock pin of $clock"
    }
    foreach pin $pins {
      if {[dict exists $other_pins [get_full_name $pin]]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" ||
          [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set buffer [$driver getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        dict set leaf_buffers [$buffer getName] $buffer
      }
    }
  }
  set swapped 0
  dict for {name buffer} $leaf_buffers {
    set master [[$buffer getMaster] getName]
    if {![regexp {^(.*_)([A-Z]+)$} $master -> stem vt] || $vt ni $vt_tags} {
      stage_failed "clock leaf buffer $name: no threshold voltage in $master"
    }
    if {$vt eq $clock_leaf_vt} {
      continue
    }
    set target [[ord::get_db] findMaster $stem$clock_leaf_vt]
    if {$target eq "NULL" || [footprint $stem$clock_leaf_vt] ne [footprint $master]} {
      stage_failed "clock leaf buffer $name: no $stem$clock_leaf_vt of the same outline and pins"
    }
    $buffer swapMaster $target
    incr swapped
  }
  puts "clock leaf buffers: $swapped of [dict size $leaf_buffers] moved to threshold voltage $clock_leaf_vt"
}

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------

# A leaf net can't take the SRAM's 25 fF clock pin tens of microns away
# without a late, slow edge. Each SRAM gets a copy of the nearest register's
# leaf buffer instead, beside its pin and on the same parent net, so that it
# is clocked with the registers.
puts "macro clocks:"
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {name registers} $macro_registers {
  set inst [$block findInst $name]
  set pin [$inst findITerm $macro_clock_pin]
  lassign [pin_location $pin] x y
  set nearest {}
  set best -1
  foreach register $registers {
    set clock_pin [[$block findInst $register] findITerm CLK]
    lassign [pin_location $clock_pin] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $clock_pin
    }
  }
  set leaf_driver [[[$nearest getNet] getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]

  # Tree nets above the leaf, up to the first cell that is not a buffer
  set taps [list $parent]
  set net $parent
  while {[set driver [$net getFirstOutput]] ne "NULL" &&
         [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend taps $net
  }
  dict set macro_taps $name $taps
  set label [string map {\\ {} [ _ ] _ . _} $name]
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$label]
  set net [odb::dbNet_create $block macro_clock_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "  %-50s from %-28s beside %s (%.1f um)" $name [$parent getName] \
    [[$nearest getInst] getName] [ord::dbu_to_microns $best]]
}
global_connect
detailed_placement
foreach inst $held_spares {
  $inst setPlacementStatus PLACED
}
puts "tree built and legalized with [llength $held_spares] spares held"

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the mode's constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_corners tree
report_clock_skew -setup
report_clock_skew -hold

# ------------------------------------------------------------------------------
# Macro clock arrival
# ------------------------------------------------------------------------------

# Each SRAM's buffer is fed from the tree net, and given the size, that brings
# its clock pin nearest the registers' mean arrival at the slow corner. Fed
# from the leaf's parent net alone, the banks were up to 46 ps late, since
# that net must reach tens of microns to the bank's pin.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    stage_failed "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set register_mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] slow]]
set size_masters [lmap size $macro_clock_buffer_sizes {[ord::get_db] findMaster $size}]
puts [format "macro clock arrival, registers' mean %.1f ps at the slow corner:" $register_mean]
dict for {name taps} $macro_taps {
  set label [string map {\\ {} [ _ ] _ . _} $name]
  set buffer [$block findInst macro_clock_buffer_$label]
  set input [$buffer findITerm A]
  set pin [get_pins [string map {\\ {}} $name]/$macro_clock_pin]
  set first [expr {[pin_arrival $pin] - $register_mean}]
  set best {}
  foreach tap [lrange $taps 0 $macro_clock_tap_levels] {
    foreach master $size_masters {
      $input disconnect
      $input connect $tap
      $buffer swapMaster $master
      estimate_parasitics -placement
      set offset [expr {[pin_arrival $pin] - $register_mean}]
      if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
        set best [list $offset $tap $master]
      }
    }
  }
  lassign $best offset tap master
  $input disconnect
  $input connect $tap
  $buffer swapMaster $master
  puts [format "  %-45s %+6.1f ps -> %+6.1f ps  from %-28s %s" [string map {\\ {}} $name] \
    $first $offset [$tap getName] [$master getName]]
}
estimate_parasitics -placement
report_clock_skew -setup

# ------------------------------------------------------------------------------
# Late branches
# ------------------------------------------------------------------------------

# The builder puts small buffers on some long hops, and now and then a level
# more on one branch, whose registers then arrive 40 ps and more after the
# registers' mean at the slow corner. The latest register sets the insertion
# delay that the chip balances to, so every buffer on the clock path of a
# register later than the mean by more than late_branch_margin is sized up
# one step, in passes, until none is.
proc late_branch_buffers {margin} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    lappend arrivals [list [get_property $pin arrival_max_rise] [sta::sta_to_db_pin $pin]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
  set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 0}]]
  set found [dict create]
  foreach item $arrivals {
    lassign $item arrival iterm
    if {$arrival <= $mean + $margin} {
      continue
    }
    while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::late_branch_sizes $master]} {
        dict set found $inst [dict get $::late_branch_sizes $master]
        set iterm [$inst findITerm A]
      } elseif {[string match BUF* $master]} {
        set iterm [$inst findITerm A]
      } elseif {[string match ICG* $master]} {
        set iterm [$inst findITerm CLK]
      } else {
        break
      }
    }
  }
  return [list $mean $latest $found]
}

for {set pass 1} {$pass <= $late_branch_passes} {incr pass} {
  lassign [late_branch_buffers $late_branch_margin] mean latest buffers
  puts [format "late branches, pass %d: registers' mean %.1f ps, latest %.1f ps, %d buffers sized up" \
    $pass $mean $latest [dict size $buffers]]
  if {[dict size $buffers] == 0} {
    break
  }
  dict for {inst master} $buffers {
    replace_cell [$inst getName] $master
  }
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Scan enable trees
# ------------------------------------------------------------------------------

# A net of a scan enable tree with too many loads is split here by location,
# since repair sees no timing on nets that a mode holds constant. Each tree
# is walked from its root, the first cell on the way back from a scan flop's
# SE pin that is not a buffer or an inverter. Spare flops are left out, since
# their SE pins sit on their island's tie nets.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

set scan_enable_roots {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set scan_enable_roots [$net getName] $net
}

proc split_net {net} {
  global scan_enable_fanout_max block
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_location $iterm]]
    }
  }
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set groups [expr {int(ceil([llength $loads] / double($scan_enable_fanout_max)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set sorted [lsort -integer -index 1 $loads]
  for {set g 0} {$g < $groups} {incr g} {
    set part [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    if {[llength $part] == 0} {
      continue
    }
    set name "[string map {\\ {} [ _ ] _ . _} [$net getName]]_split_$g"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set branch [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach entry $part {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $branch
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $part {lindex $entry 1}]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $part {lindex $entry 2}]] / double([llength $part]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  global_connect
}

proc walk_tree {net} {
  global scan_enable_fanout_max
  set loads 0
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[is_repeater [$iterm getInst]]} {
        lappend repeaters [$iterm getInst]
      }
    }
  }
  set split 0
  if {$loads > $scan_enable_fanout_max} {
    split_net $net
    set split 1
  }
  set widest $loads
  set depth 0
  foreach repeater $repeaters {
    lassign [walk_tree [[$repeater findITerm Y] getNet]] below_widest below_depth below_split
    set widest [expr {max($widest, $below_widest)}]
    set depth [expr {max($depth, $below_depth + 1)}]
    incr split $below_split
  }
  return [list $widest $depth $split]
}

puts "scan enable trees:"
dict for {name root} $scan_enable_roots {
  set driver [$root getFirstOutput]
  set source [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  lassign [walk_tree $root] widest depth split
  puts [format "  %-40s depth %d  widest net %d loads  %d nets split" $source $depth $widest $split]
}

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

with_held_ports_free {repair_design}
puts "after electrical repair: [limit_violations] slew, capacitance and fanout violations"
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
report_corners setup

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# Hold is repaired against both corners at once, so the fast one binds. The
# cells that the repair adds are counted against the specification's share
# of cell area for hold buffers.
set before [dict create]
foreach inst [logic_cells] {
  dict set before $inst 1
}
repair_hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

set added {}
foreach inst [logic_cells] {
  if {![dict exists $before $inst]} {
    lappend added $inst
  }
}
set hold_area [cell_area $added]
set total_area [cell_area [logic_cells]]
set hold_pct [expr {100.0 * $hold_area / $total_area}]
set hold_file [open $layout_dir/hold_cells.txt w]
foreach inst $added {
  puts $hold_file [$inst getName]
}
close $hold_file
puts [format "check hold_buffers %s  %d cells, %.1f of %.1f um2 (%.2f%%), limit %.1f%%" \
  [expr {$hold_pct < $hold_buffer_max_pct ? "PASS" : "FAIL"}] [llength $added] \
  $hold_area $total_area $hold_pct $hold_buffer_max_pct]

report_corners hold
report_clock_skew -setup
check_placement
report_design_area

save_stage 6_cts 1
