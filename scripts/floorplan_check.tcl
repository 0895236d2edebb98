# ==============================================================================
# floorplan_check.tcl : placed design against floorplan and scan targets
# ==============================================================================

source [file dirname [file normalize [info script]]]/../flow/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/settings/spares.tcl

read_views slow
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$layout_dir/5_place.odb"}]

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set failed {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc verdict {name ok detail} {
  puts [format "check %-22s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    lappend ::failed $name
  }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio / $aspect_ratio - 1.0) < 0.005 && abs([um [$core dx]] - $core_width) < $site_width}] \
  [format "level %s, die %.3f x %.3f um, ratio %.4f, target %.2f, core width %.3f um against %.3f" \
     $level [um [$die dx]] [um [$die dy]] $ratio $aspect_ratio [um [$core dx]] $core_width]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set final  [expr {100.0 * ($cell_area * $cell_growth + $tap_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($final - $utilization_target) <= $utilization_margin}] \
  [format "placed %.1f%%, final %.1f%% at growth %.2f, target %.0f +- %.0f (cells %.0f, taps %.0f, macros %.0f, core %.0f um2)" \
     $placed $final $cell_growth $utilization_target $utilization_margin $cell_area $tap_area $macro_area $core_area]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set wrong {}
set sides {west 0 east 0 south 0 north 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected [port_edge $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side north
      }
      dict incr sides $side
      if {$side ne $expected || [[$box getTechLayer] getName] in $supply_only_layers} {
        lappend wrong "$name $side [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "$sides[expr {[llength $wrong] ? " wrong: [lrange $wrong 0 9]" : ""}]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macro_index {query inst} {
  if {[regexp $query [plain_name $inst] -> first second]} {
    return "$first$second"
  }
  return {}
}

set wrong {}
set count 0
set processors 0
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$master eq $match_bank_master} {
    set expected $match_bank_orient
    set north 1
  } elseif {$master eq $action_bank_master} {
    set expected $action_bank_orient
    set north 1
  } elseif {$master eq $instruction_master} {
    set index [macro_index $instruction_query $inst]
    set expected none
    foreach {p place_orient side inset} $instruction_place {
      if {$p eq $index} {
        set expected $place_orient
      }
    }
    set north 0
    incr processors
  } else {
    lappend wrong "[plain_name $inst] unknown master $master"
    continue
  }
  incr count
  if {$orient ne $expected} {
    lappend wrong "[plain_name $inst] $orient, not $expected"
  }
  # Match banks stand up to one gcell lower, on the router's grid
  if {$north && [$core yMax] - [$box yMax] > $gcell_size * $dbu} {
    lappend wrong "[plain_name $inst] [format %.3f [um [expr {[$core yMax] - [$box yMax]}]]] um below the north edge"
  }
}
verdict macro_orientation [expr {$count == 8 + $processors && [llength $wrong] == 0}] \
  "$count macros, $processors instruction memories[expr {[llength $wrong] ? "; $wrong" : ""}]"

# Channels between macros, rows within the halos and cells over macros
set macros [macro_instances]
set narrow {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {$gap < $macro_channel_min * $dbu} {
      lappend narrow [format "%s-%s %.2f" [plain_name [lindex $macros $i]] [plain_name [lindex $macros $j]] [um $gap]]
    }
  }
}
set halo_x [expr {round($macro_halo_x * $dbu) - 1}]
set halo_y [expr {round($macro_halo_y * $dbu) - 1}]
set rows_in 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$r xMin] < [$m xMax] + $halo_x && [$r xMax] > [$m xMin] - $halo_x &&
        [$r yMin] < [$m yMax] + $halo_y && [$r yMax] > [$m yMin] - $halo_y} {
      incr rows_in
    }
  }
}
set cells_over 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set c [$inst getBBox]
  set x [expr {([$c xMin] + [$c xMax]) / 2}]
  set y [expr {([$c yMin] + [$c yMax]) / 2}]
  foreach macro $macros {
    set m [$macro getBBox]
    if {$x > [$m xMin] && $x < [$m xMax] && $y > [$m yMin] && $y < [$m yMax]} {
      incr cells_over
    }
  }
}
# Global placement may leave cells over a macro's edge until legalization, so
# those are counted but not judged.
verdict keep_outs [expr {[llength $narrow] == 0 && $rows_in == 0}] \
  "channels under [format %.0f $macro_channel_min] um: [llength $narrow] $narrow, rows in halos: $rows_in, unlegalized cells over macros: $cells_over"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set low_signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set upper_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getName] in $supply_only_layers} {
        incr upper_wires
      }
    }
  }
}
verdict routing_layers [expr {$top_signal eq "M7" && [lindex [split $signal_layers -] end] eq "M7" && $upper_wires == 0}] \
  "signals $low_signal-$top_signal, supply only on $supply_only_layers, signal shapes there: $upper_wires"

# ------------------------------------------------------------------------------
# Region densities
# ------------------------------------------------------------------------------

# Cell area is binned on a 2 um grid by cell centre, and each region's density
# is its cell area over its area outside the macros.
set bin [expr {2 * $dbu}]
set columns [expr {[$core dx] / $bin + 1}]
set bin_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set c [$inst getBBox]
  set key [expr {(([$c yMin] + [$c yMax]) / 2 - [$core yMin]) / $bin * $columns + (([$c xMin] + [$c xMax]) / 2 - [$core xMin]) / $bin}]
  if {![dict exists $bin_cells $key]} {
    dict set bin_cells $key 0.0
  }
  dict set bin_cells $key [expr {[dict get $bin_cells $key] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

proc overlap {x0 y0 x1 y1 box} {
  set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
  set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}

proc region_density {x0 y0 x1 y1} {
  global core bin columns bin_cells dbu macros
  set area 0.0
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $macros {
    set free [expr {$free - [overlap $x0 $y0 $x1 $y1 [$macro getBBox]]}]
  }
  for {set y [expr {($y0 - [$core yMin]) / $bin}]} {$y < ($y1 - [$core yMin]) / $bin} {incr y} {
    for {set x [expr {($x0 - [$core xMin]) / $bin}]} {$x < ($x1 - [$core xMin]) / $bin} {incr x} {
      set key [expr {$y * $columns + $x}]
      if {[dict exists $bin_cells $key]} {
        set area [expr {$area + [dict get $bin_cells $key]}]
      }
    }
  }
  return [expr {$free > 0 ? 100.0 * $area / ($free / $dbu / $dbu) : 0.0}]
}

set by_master {}
foreach macro $macros {
  dict lappend by_master [[$macro getMaster] getName] $macro
}
proc sorted_x {list} {
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $list]
}
set match  [sorted_x [dict get $by_master $match_bank_master]]
set action [sorted_x [dict get $by_master $action_bank_master]]
set band_bottom [[[lindex $match 0] getBBox] yMin]
set middle_bottom [expr {$band_bottom - round($middle_channel_depth * $dbu)}]
set regions {}
for {set b 0} {$b < 4} {incr b} {
  set m [[lindex $match $b] getBBox]
  set a [[lindex $action $b] getBBox]
  lappend regions "pair $b channel" [list [$m xMax] $band_bottom [$a xMin] [$core yMax]]
  lappend regions "pair $b pocket" [list [$a xMin] $band_bottom [$a xMax] [$a yMin]]
  if {$b < 3} {
    lappend regions "pair $b gap" [list [$a xMax] $band_bottom [[[lindex $match [expr {$b + 1}]] getBBox] xMin] [$core yMax]]
  }
}
lappend regions "crossbar channel" [list [$core xMin] $middle_bottom [$core xMax] $band_bottom]
set column [expr {[$core dx] / $processors}]
for {set p 0} {$p < $processors} {incr p} {
  lappend regions "processor $p" [list [expr {[$core xMin] + $p * $column}] [$core yMin] \
    [expr {[$core xMin] + ($p + 1) * $column}] $middle_bottom]
}
set over {}
puts "region densities (cells over free area):"
foreach {name box} $regions {
  set density [region_density {*}$box]
  puts [format "  %-18s %5.1f%%" $name $density]
  if {$density > $region_density_max} {
    lappend over $name
  }
}

# Peak over 10 um windows, for information
set peak 0.0
set step [expr {10 * $dbu}]
for {set y [$core yMin]} {$y + $step <= [$core yMax]} {incr y $step} {
  for {set x [$core xMin]} {$x + $step <= [$core xMax]} {incr x $step} {
    set density [region_density $x $y [expr {$x + $step}] [expr {$y + $step}]]
    if {$density > $peak} {
      set peak $density
      set peak_at [format "(%.0f, %.0f)" [um $x] [um $y]]
    }
  }
}
puts [format "  %-18s %5.1f%% at %s" "peak 10 um window" $peak $peak_at]
verdict region_density [expr {[llength $over] == 0}] \
  "limit [format %.0f $region_density_max]%[expr {[llength $over] ? ", over: $over" : ""}]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

find_group_clocks
find_scan_enables
# Spare flops, on a database with spares, belong on no chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    incr scan_flops
  }
}

# Placement repair buffers nets with buffers and inverter pairs. Loads are
# seen through both, and kept where the inversions cancel.
proc is_repeater {inst {with_scan_out 0}} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] &&
                ($with_scan_out || ![regexp {^scan_out_[0-9]+_buffer$} [$inst getName]])}]
}

proc inverts {inst} {
  return [string match *INV* [[$inst getMaster] getName]]
}

proc loads_through_buffers {net {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set flip [inverts $inst]
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet] [expr {$parity ^ $flip}]]
    } elseif {$parity == 0} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Net and inversion count behind the repeaters that drive a net
proc buffered_source {net {with_scan_out 0}} {
  set parity 0
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_repeater [$driver getInst] $with_scan_out]} {
    set parity [expr {$parity ^ [inverts [$driver getInst]]}]
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return [list $net $parity]
}

set faults {}
set seen [dict create]
set lengths {}
set group_size {0 0 0 0}
set chains [expr {$groups * $chains_per_group}]
for {set c 0} {$c < $chains} {incr c} {
  set group [expr {$c / $chains_per_group}]
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set length 0
  set last {}
  while {1} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend faults "chain $c forks after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $seen $inst]} {
      lappend faults "chain $c loops"
      break
    }
    dict set seen $inst $c
    incr length
    set last $inst
    if {[flop_group $inst] ne $group} {
      lappend faults "chain $c: [plain_name $inst] in group [flop_group $inst]"
    }
    if {[buffered_source [[$inst findITerm SE] getNet]] ne [buffered_source $scan_enable_net($group)]} {
      lappend faults "chain $c: [plain_name $inst] SE not on the group $group scan enable"
    }
    set net [[$inst findITerm QN] getNet]
  }
  # The scan output is driven from the last flop through repeaters alone
  set source [buffered_source [[$block findBTerm "scan_out\[$c\]"] getNet] 1]
  if {$last eq {} || [lindex $source 0] ne $net || [lindex $source 1] != 0} {
    lappend faults "chain $c does not reach scan_out\[$c\]"
  }
  foreach pattern $scan_exclude {
    if {$last ne {} && [regexp $pattern [plain_name $last]]} {
      lappend faults "chain $c ends on [plain_name $last], which is kept off the chains"
    }
  }
  lappend lengths $length
  lset group_size $group [expr {[lindex $group_size $group] + $length}]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
set group_spread [expr {100.0 * ([tcl::mathfunc::max {*}$group_size] - [tcl::mathfunc::min {*}$group_size]) / max(1, [tcl::mathfunc::min {*}$group_size])}]
verdict chains [expr {[llength $faults] == 0 && [dict size $seen] == $scan_flops}] \
  "[dict size $seen] of $scan_flops scan flops on $chains chains[expr {[llength $faults] ? "; [lrange $faults 0 9]" : ""}]"
verdict chain_balance [expr {$spread <= $chain_balance_pct && $group_spread <= $chain_balance_pct}] \
  [format "chains %d to %d (%.1f%%), groups %s (%.1f%%), limit %.0f%%" $shortest $longest $spread $group_size $group_spread $chain_balance_pct]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

verdict settings [expr {$pair_channel >= $macro_channel_min && $region_density_max <= 60.0 &&
                        $aspect_ratio == 1.4}] \
  "pair channel $pair_channel um, channel minimum $macro_channel_min um, utilization $utilization_target%, ratio $aspect_ratio"

if {[llength $failed] > 0} {
  puts "floorplan check: FAIL ([join $failed {, }])"
  exit 1
}
puts "floorplan check: PASS"
