# ==============================================================================
# spares.tcl : spare cell islands after scan stitching
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/spares.tcl

read_views slow
read_db $layout_dir/5_place.odb
read_constraints $::env(SDC)
source $rc_script

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# ------------------------------------------------------------------------------
# Logic cells
# ------------------------------------------------------------------------------

# The logic is legalized first, so that the islands are planned on the
# places that its cells keep, and the spares later push few of them aside.
detailed_placement

# Centre (um), area (um2) and name of every logic cell, with the macros'
# halos as the places that no island may take
set cell_inst {}
set cell_x    {}
set cell_y    {}
set cell_area {}
set cell_name {}
set keepouts  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $macro_halo_x}] [expr {[um [$box yMin]] - $macro_halo_y}] \
                           [expr {[um [$box xMax]] + $macro_halo_x}] [expr {[um [$box yMax]] + $macro_halo_y}]]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lassign [centre $inst] x y
  lappend cell_inst $inst
  lappend cell_x $x
  lappend cell_y $y
  lappend cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  lappend cell_name [plain_name $inst]
}
set cell_count [llength $cell_x]
puts [format "logic cells: %d, %.1f um2" $cell_count [tcl::mathop::+ {*}$cell_area]]

proc placeable {index} {
  set x [lindex $::cell_x $index]
  set y [lindex $::cell_y $index]
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# The placeable cell of a list nearest a point stands for the island's place,
# so that every island starts among the logic it serves.
proc nearest_cell {indices x y} {
  set best {}
  set best_distance {}
  foreach i $indices {
    set distance [expr {abs([lindex $::cell_x $i] - $x) + abs([lindex $::cell_y $i] - $y)}]
    if {($best eq "" || $distance < $best_distance) && [placeable $i]} {
      set best $i
      set best_distance $distance
    }
  }
  return $best
}

# Share of each tile taken by cells, macros and their halos. Within a short
# radius of the place it is given, an island goes to the emptiest tile, to
# keep out of the full channels.
set tile_columns [expr {int(ceil([um [$core dx]] / $spare_tile))}]
set tile_rows    [expr {int(ceil([um [$core dy]] / $spare_tile))}]
set tile_used    [lrepeat [expr {$tile_columns * $tile_rows}] 0.0]

proc tile_of {x y} {
  set column [expr {min($::tile_columns - 1, max(0, int(($x - [um [$::core xMin]]) / $::spare_tile)))}]
  set row    [expr {min($::tile_rows - 1, max(0, int(($y - [um [$::core yMin]]) / $::spare_tile)))}]
  return [expr {$row * $::tile_columns + $column}]
}

foreach x $cell_x y $cell_y area $cell_area {
  set tile [tile_of $x $y]
  lset tile_used $tile [expr {[lindex $tile_used $tile] + $area}]
}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $tile_columns} {incr column} {
    set tx0 [expr {[um [$core xMin]] + $column * $spare_tile}]
    set ty0 [expr {[um [$core yMin]] + $row * $spare_tile}]
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      set dx [expr {min($x1, $tx0 + $spare_tile) - max($x0, $tx0)}]
      set dy [expr {min($y1, $ty0 + $spare_tile) - max($y0, $ty0)}]
      if {$dx > 0 && $dy > 0} {
        set tile [expr {$row * $tile_columns + $column}]
        lset tile_used $tile [expr {[lindex $tile_used $tile] + $dx * $dy}]
      }
    }
  }
}

proc island_cell {indices x y} {
  set best {}
  foreach i $indices {
    set distance [expr {abs([lindex $::cell_x $i] - $x) + abs([lindex $::cell_y $i] - $y)}]
    if {$distance > $::spare_place_radius || ![placeable $i]} {
      continue
    }
    set used [lindex $::tile_used [tile_of [lindex $::cell_x $i] [lindex $::cell_y $i]]]
    if {$best eq "" || $used < [lindex $best 1] || ($used == [lindex $best 1] && $distance < [lindex $best 2])} {
      set best [list $i $used $distance]
    }
  }
  if {$best eq ""} {
    return [nearest_cell $indices $x $y]
  }
  return [lindex $best 0]
}

# ------------------------------------------------------------------------------
# Unit islands
# ------------------------------------------------------------------------------

# k-means with Manhattan distance over a unit's registers. The islands
# placed already stay as fixed centres, so that a unit that shares its place
# with an earlier one gets its islands where those serve it least. Seeds are
# the registers farthest from every centre so far.
proc distance_to {centres x y} {
  set best {}
  set k 0
  foreach point $centres {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $k $distance]
    }
    incr k
  }
  return $best
}

proc cluster_centres {indices count fixed} {
  set centres $fixed
  if {[llength $centres] == 0} {
    set sum_x 0.0
    set sum_y 0.0
    foreach i $indices {
      set sum_x [expr {$sum_x + [lindex $::cell_x $i]}]
      set sum_y [expr {$sum_y + [lindex $::cell_y $i]}]
    }
    set i [nearest_cell $indices [expr {$sum_x / [llength $indices]}] [expr {$sum_y / [llength $indices]}]]
    lappend centres [list [lindex $::cell_x $i] [lindex $::cell_y $i]]
  }
  while {[llength $centres] < [llength $fixed] + $count} {
    set far {}
    foreach i $indices {
      set distance [lindex [distance_to $centres [lindex $::cell_x $i] [lindex $::cell_y $i]] 1]
      if {$far eq "" || $distance > [lindex $far 1]} {
        set far [list $i $distance]
      }
    }
    set i [lindex $far 0]
    lappend centres [list [lindex $::cell_x $i] [lindex $::cell_y $i]]
  }

  set first [llength $fixed]
  for {set pass 0} {$pass < 30} {incr pass} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    foreach i $indices {
      set x [lindex $::cell_x $i]
      set y [lindex $::cell_y $i]
      set k [lindex [distance_to $centres $x $y] 0]
      lassign [lindex $sums $k] sum_x sum_y members
      lset sums $k [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    set moved [lrange $centres 0 [expr {$first - 1}]]
    for {set k $first} {$k < [llength $centres]} {incr k} {
      lassign [lindex $sums $k] sum_x sum_y members
      if {$members > 0} {
        lappend moved [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      } else {
        lappend moved [lindex $centres $k]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [lrange $centres $first end]
}

# Islands as {x y purpose}, x and y of the logic cell they start at
set islands {}
set unit_members {}
foreach {unit count include exclude} $spare_units {
  set indices {}
  for {set i 0} {$i < $cell_count} {incr i} {
    set name [lindex $cell_name $i]
    if {[regexp $include $name] && ($exclude eq "" || ![regexp $exclude $name])} {
      lappend indices $i
    }
  }
  if {[llength $indices] < $count} {
    stage_failed "[llength $indices] registers of $unit match $include"
  }
  dict set unit_members $unit $indices
  set fixed [lmap island $islands {lrange $island 0 1}]
  foreach point [cluster_centres $indices $count $fixed] {
    set i [island_cell $indices {*}$point]
    lappend islands [list [lindex $cell_x $i] [lindex $cell_y $i] $unit]
  }
  puts [format "unit %-15s %4d registers, %d islands" $unit [llength $indices] $count]
}

# ------------------------------------------------------------------------------
# Spread islands
# ------------------------------------------------------------------------------

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set columns [expr {max(1, round([um [$core dx]] / $spare_bin_pitch))}]
set rows    [expr {max(1, round([um [$core dy]] / $spare_bin_pitch))}]
set bin_w   [expr {[um [$core dx]] / $columns}]
set bin_h   [expr {[um [$core dy]] / $rows}]

proc bin_of {x y} {
  set column [expr {min($::columns - 1, max(0, int(($x - $::core_x0) / $::bin_w)))}]
  set row    [expr {min($::rows - 1, max(0, int(($y - $::core_y0) / $::bin_h)))}]
  return [expr {$row * $::columns + $column}]
}

array set bin_cells {}
for {set i 0} {$i < $cell_count} {incr i} {
  lappend bin_cells([bin_of [lindex $cell_x $i] [lindex $cell_y $i]]) $i
}
array set taken {}
foreach island $islands {
  set taken([bin_of {*}[lrange $island 0 1]]) 1
}

for {set bin 0} {$bin < $columns * $rows} {incr bin} {
  if {![info exists bin_cells($bin)] || [info exists taken($bin)]} {
    continue
  }
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach i $bin_cells($bin) {
    set area  [expr {$area + [lindex $cell_area $i]}]
    set sum_x [expr {$sum_x + [lindex $cell_x $i]}]
    set sum_y [expr {$sum_y + [lindex $cell_y $i]}]
  }
  if {$area < $spare_bin_area_min} {
    continue
  }
  set count [llength $bin_cells($bin)]
  set i [island_cell $bin_cells($bin) [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {$i ne ""} {
    lappend islands [list [lindex $cell_x $i] [lindex $cell_y $i] grid]
  }
}
puts [format "bins: %d x %d of %.1f x %.1f um, %d islands in all so far" $columns $rows $bin_w $bin_h [llength $islands]]

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Distance from every cell to its nearest island, lowered island by island
proc lower_reach {reach x y} {
  set lowered {}
  foreach distance $reach cx $::cell_x cy $::cell_y {
    lappend lowered [expr {min($distance, abs($cx - $x) + abs($cy - $y))}]
  }
  return $lowered
}

proc farthest {reach} {
  set worst 0
  set worst_distance -1.0
  set i 0
  foreach distance $reach {
    if {$distance > $worst_distance} {
      set worst $i
      set worst_distance $distance
    }
    incr i
  }
  return [list $worst $worst_distance]
}

set reach [lrepeat $cell_count 1e9]
foreach island $islands {
  set reach [lower_reach $reach {*}[lrange $island 0 1]]
}

# A cell out of reach gets an island at the centroid of the cells within
# reach of it that lie farther than half the reach from every island. The
# islands are planned to a reach short of the limit by the distance that
# legalization may move a spare, which once left a cell 30.1 um away.
set plan_reach [expr {$spare_reach_max - $spare_move_max}]
set added 0
while {[lindex [set worst [farthest $reach]] 1] > $plan_reach} {
  set far [lindex $worst 0]
  set fx [lindex $cell_x $far]
  set fy [lindex $cell_y $far]
  set around {}
  set sum_x 0.0
  set sum_y 0.0
  for {set i 0} {$i < $cell_count} {incr i} {
    set x [lindex $cell_x $i]
    set y [lindex $cell_y $i]
    if {abs($x - $fx) + abs($y - $fy) <= $plan_reach && [lindex $reach $i] > $plan_reach / 2.0} {
      lappend around $i
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set i [island_cell $around [expr {$sum_x / [llength $around]}] [expr {$sum_y / [llength $around]}]]
  if {$i eq "" || [incr added] > 100} {
    stage_failed "no island brings [lindex $cell_name $far] within $plan_reach um"
  }
  lappend islands [list [lindex $cell_x $i] [lindex $cell_y $i] reach]
  set reach [lower_reach $reach [lindex $cell_x $i] [lindex $cell_y $i]]
}
puts "reach: $added islands added for cells out of reach, [llength $islands] islands in all"

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set tie_master [$db findMaster $spare_tie_master]
set island_cells {}
set island_nets {}
set index 0
foreach island $islands {
  set label [format "%si%02d" $spare_prefix $index]
  set members {}
  set pin_count 0
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      stage_failed "no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${label}_${kind}_$n]
      lappend members $inst
      incr pin_count [llength [input_pins $inst]]
    }
  }

  # Whole cells go to the tie net with the fewest loads so far
  set ties [expr {int(ceil(double($pin_count) / $spare_tie_fanout_max))}]
  set nets {}
  set ends {}
  for {set t 0} {$t < $ties} {incr t} {
    set tie [odb::dbInst_create $block $tie_master ${label}_tielo_$t]
    set net [odb::dbNet_create $block ${label}_tie_$t]
    [$tie findITerm L] connect $net
    lappend nets $net
    lappend ends 0
    set members [linsert $members $t $tie]
  }
  foreach inst $members {
    set pins [input_pins $inst]
    if {[llength $pins] == 0} {
      continue
    }
    set t [lsearch -exact $ends [tcl::mathfunc::min {*}$ends]]
    foreach iterm $pins {
      $iterm connect [lindex $nets $t]
    }
    lset ends $t [expr {[lindex $ends $t] + [llength $pins]}]
  }
  if {[tcl::mathfunc::max {*}$ends] > $spare_tie_fanout_max} {
    stage_failed "$label ties [tcl::mathfunc::max {*}$ends] pins to one net"
  }
  lappend island_cells $members
  lappend island_nets $nets
  incr index
}
global_connect

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each island starts as a block of rows around its place, ties first in
# the middle row, and the legalizer moves it into the free sites nearby.
set site_w  [$block micronsToDbu $site_width]
set row_h   [$block micronsToDbu $row_height]
set width   [$block micronsToDbu $spare_island_width]
foreach island $islands members $island_cells {
  lassign $island x y
  set x0 [expr {[$core xMin] + round(([$block micronsToDbu $x] - $width / 2 - [$core xMin]) / double($site_w)) * $site_w}]
  set row [expr {round(([$block micronsToDbu $y] - [$core yMin]) / double($row_h))}]
  set offsets {0 1 -1 2 -2 3 -3}
  set step 0
  set at $x0
  foreach inst $members {
    set w [[$inst getMaster] getWidth]
    if {$at > $x0 && $at + $w > $x0 + $width} {
      incr step
      set at $x0
    }
    $inst setLocation $at [expr {[$core yMin] + ($row + [lindex $offsets $step]) * $row_h}]
    $inst setPlacementStatus PLACED
    incr at $w
  }
}
detailed_placement

# Spread of each island after legalization, from the centroid of its cells
set centres {}
set spread_max 0.0
set spread_island {}
set index 0
foreach members $island_cells {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  lappend centres [list $cx $cy]
  foreach inst $members {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance > $spread_max} {
      set spread_max $distance
      set spread_island [format "i%02d" $index]
    }
  }
  incr index
}
puts [format "island spread: every cell within %.1f um of its island's centroid (widest %s)" $spread_max $spread_island]

# ------------------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------------------

# Repair, resizing and buffer removal leave every spare and tie net alone.
# The flops are held too, since their clock pins sit on a tie net that no
# clock reaches and the tree builder never meets them.
set protected {}
foreach members $island_cells nets $island_nets {
  foreach object [concat $members $nets] {
    lappend protected [$object getName]
  }
}
set_dont_touch $protected

# ------------------------------------------------------------------------------
# Reach after legalization
# ------------------------------------------------------------------------------

# The logic cells have moved too, so both ends are read again.
set cell_x {}
set cell_y {}
foreach inst $cell_inst {
  lassign [centre $inst] x y
  lappend cell_x $x
  lappend cell_y $y
}
set reach [lrepeat $cell_count 1e9]
foreach point $centres {
  set reach [lower_reach $reach {*}$point]
}
set sorted [lsort -real $reach]
set reach_max [lindex $sorted end]
set reach_95 [lindex $sorted [expr {int(0.95 * ($cell_count - 1))}]]
set reach_mean [expr {[tcl::mathop::+ {*}$reach] / $cell_count}]
puts [format "spare reach: max %.1f um, 95th percentile %.1f um, mean %.1f um over %d logic cells (Manhattan, to the nearest island)" \
  $reach_max $reach_95 $reach_mean $cell_count]
if {$reach_max > $spare_reach_max} {
  set far [lindex [farthest $reach] 0]
  stage_failed [format "[lindex $cell_name $far] is %.1f um from the nearest island, over %.1f" $reach_max $spare_reach_max]
}

# ------------------------------------------------------------------------------
# Listings
# ------------------------------------------------------------------------------

set spare_count 0
set spare_area 0.0
set file [open $layout_dir/spares.txt w]
puts $file "# spare cells of [file tail $layout_dir]/5_spares.odb: name, master, lower-left x and y (um)"
foreach members $island_cells {
  foreach inst $members {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $file [format "%-24s %-22s %9.3f %9.3f" [$inst getName] [$master getName] [um $x] [um $y]]
    incr spare_count
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $file

set file [open $layout_dir/spare_islands.txt w]
puts $file "# spare islands: index, centroid x and y (um), cells, placed for"
set index 0
foreach island $islands point $centres members $island_cells {
  puts $file [format "i%02d  %8.2f %8.2f  %2d  %s" $index {*}$point [llength $members] [lindex $island 2]]
  incr index
}

# Islands nearest to each unit's registers, with the registers that each
# serves, and the farthest register from its nearest island
puts $file "# units: registers, farthest register from its nearest island (um), islands nearest to the registers (registers)"
dict for {unit indices} $unit_members {
  set served [dict create]
  set farthest 0.0
  foreach i $indices {
    lassign [distance_to $centres [lindex $cell_x $i] [lindex $cell_y $i]] k distance
    dict incr served [format "i%02d" $k]
    set farthest [expr {max($farthest, $distance)}]
  }
  set islands_served [lsort -integer -decreasing -stride 2 -index 1 $served]
  puts $file [format "%-15s %4d  %5.1f  %s" $unit [llength $indices] $farthest $islands_served]
}
close $file

set logic_area [tcl::mathop::+ {*}$cell_area]
puts [format "spares: %d islands, %d cells, %.1f um2, %.2f%% of the %.1f um2 of logic cells before them" \
  [llength $islands] $spare_count $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement
check_endpoints
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage 5_spares 1
