# ==============================================================================
# floorplan.tcl : outline, macros, pins and taps
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/floorplan.tcl

read_views slow
read_verilog $::env(NETLIST)
link_design mau_cluster
read_constraints $::env(SDC)
check_endpoints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set sites        [expr {round($core_width / $site_width)}]
set rows         [expr {round($core_width / $aspect_ratio / $row_height)}]
set core_x0      [expr {$margin_sites * $site_width}]
set core_y0      [expr {$margin_rows * $row_height}]
set core_w       [expr {$sites * $site_width}]
set core_h       [expr {$rows * $row_height}]
set core_x1      [expr {$core_x0 + $core_w}]
set core_y1      [expr {$core_y0 + $core_h}]
set die_w        [expr {$core_x1 + $core_x0}]
set die_h        [expr {$core_y1 + $core_y0}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, ratio %.4f" \
  $die_w $die_h $core_w $core_h [expr {$die_w / $die_h}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Macro origins go on the M4 track pitch in y, so that their pins meet tracks,
# and on the site grid in x.
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc find_macro {master query index} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $query $name -> first second] && "$first$second" == $index} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_failed "$master $index: [llength $found] instances match $query"
  }
  return [lindex $found 0]
}

proc put_macro {inst x y orient} {
  set x [snap $x $::site_width]
  set y [snap $y $::macro_y_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "  %-60s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

set match_w      [ord::dbu_to_microns [[[find_macro $match_bank_master $match_bank_query 0] getMaster] getWidth]]
set match_h      [ord::dbu_to_microns [[[find_macro $match_bank_master $match_bank_query 0] getMaster] getHeight]]
set action_h     [ord::dbu_to_microns [[[find_macro $action_bank_master $action_bank_query 0] getMaster] getHeight]]
set imem_w       [ord::dbu_to_microns [[[find_macro $instruction_master $instruction_query 0] getMaster] getWidth]]
set pair_gap     [expr {($core_w - 4 * (2 * $match_w + $pair_channel)) / 3.0}]

# North band: bank pairs west to east, flush with the north edge. The match
# banks' lower edge goes down onto the router's gcell grid, or the gcells
# along it are half covered: at match bank 1's pin corner such a gcell had
# 17 horizontal tracks against 27 in a free one, and took the wires that
# turn round the corner, one over. A row left above the banks is blocked.
set match_y [expr {floor(($core_y1 - $match_h) / $gcell_size + 1e-6) * $gcell_size}]
set match_y [expr {ceil($match_y / $macro_y_pitch - 1e-6) * $macro_y_pitch}]
puts "macros:"
for {set b 0} {$b < 4} {incr b} {
  set x [expr {$core_x0 + $b * (2 * $match_w + $pair_channel + $pair_gap)}]
  put_macro [find_macro $match_bank_master $match_bank_query $b] $x $match_y $match_bank_orient
  put_macro [find_macro $action_bank_master $action_bank_query $b] \
    [expr {$x + $match_w + $pair_channel}] [expr {$core_y1 - $action_h}] $action_bank_orient
  set top [expr {$match_y + $match_h}]
  if {$core_y1 - $top >= $row_height} {
    set inst [find_macro $match_bank_master $match_bank_query $b]
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMax] [$box xMax] [ord::microns_to_dbu $core_y1]
  }
}

# South band: one column for each processor, with its instruction memory
set processors 0
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq $instruction_master} {
    incr processors
  }
}
set column [expr {$core_w / $processors}]

# The memories' upper edge goes down onto the gcell grid, as the match banks'
# lower edge does: half covered gcells at instruction memory 1's pin corner
# were over capacity on the compact outline.
set imem_h [ord::dbu_to_microns [[[find_macro $instruction_master $instruction_query 0] getMaster] getHeight]]
set imem_top [expr {floor(($core_y0 + $instruction_bottom + $imem_h) / $gcell_size + 1e-6) * $gcell_size}]
set imem_y [expr {ceil(($imem_top - $imem_h) / $macro_y_pitch - 1e-6) * $macro_y_pitch}]
foreach {p orient side inset} $instruction_place {
  if {$p >= $processors} {
    continue
  }
  if {$side eq "west"} {
    set x [expr {$core_x0 + $p * $column + $inset}]
  } else {
    set x [expr {$core_x0 + ($p + 1) * $column - $inset - $imem_w}]
  }
  put_macro [find_macro $instruction_master $instruction_query $p] $x $imem_y $orient
}

check_macros $macro_channel_min

# ------------------------------------------------------------------------------
# Corner keep-outs
# ------------------------------------------------------------------------------

puts "corner keep-outs:"
set block [ord::get_db_block]
foreach {kind edge inside outside depth rise} $corner_keepouts {
  set master [set ${kind}_master]
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]

    # Pins on the west edge in R0, on the east edge when mirrored
    set east [expr {([$inst getOrient] eq "MY") == ($edge eq "pin")}]
    if {$east} {
      set left [expr {$x1 - $inside}]
      set right [expr {$x1 + $outside}]
    } else {
      set left [expr {$x0 - $outside}]
      set right [expr {$x0 + $inside}]
    }
    if {$kind eq "match_bank"} {
      set bottom [expr {$y0 - $depth}]
      set top [expr {$y0 + $rise}]
    } else {
      set bottom [expr {$y1 - $rise}]
      set top [expr {$y1 + $depth}]
    }

    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
    $blockage setSoft
    puts [format "  %-56s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $edge $left $bottom $right $top]
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each signal pin stands where the abstract of the last release put it
# (settings/pins.tcl), so that a release is a drop-in for the chip's routing
# and for the parser and deparser that abut the block. A port that the list
# lacks, or a listed pin off its planned edge or layer, stops the stage.
# On a level whose die differs from that release's, each pin keeps its edge
# and its order there, spread along the edge in proportion to its length and
# kept on its track pitch.
source $flow_dir/settings/pins.tcl
set die [[ord::get_db_block] getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
lassign $pin_list_die list_width list_height

proc spread {value scale} {
  set step $::pin_track_pitch
  return [expr {$value + round(($value * $scale - $value) / $step) * $step}]
}

array set listed {}
foreach {name layer x y width height} [concat {*}$pin_positions] {
  set listed($name) 1
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    stage_failed "pins.tcl lists $name, which the netlist has no port for"
  }
  set edge [port_edge $name]
  if {$pin_spread} {
    switch $edge {
      west  {set y [spread $y [expr {$die_height / $list_height}]]}
      east  {set x [expr {$x + $die_width - $list_width}]
             set y [spread $y [expr {$die_height / $list_height}]]}
      south {set x [spread $x [expr {$die_width / $list_width}]]}
    }
  }
  set planned [expr {$edge eq "south" ? $pin_layer_vertical : $pin_layer_horizontal}]
  switch $edge {
    west    {set on_edge [expr {$x < 0.1}]}
    east    {set on_edge [expr {$x > $die_width - 0.1}]}
    south   {set on_edge [expr {$y < 0.1}]}
    default {set on_edge 0}
  }
  if {$layer ne $planned || !$on_edge} {
    stage_failed "pins.tcl puts $name on $layer at ($x, $y), off its planned $edge edge on $planned"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists listed($name)]} {
    stage_failed "port $name has no position in pins.tcl"
  }
}
puts "signal pins placed from pins.tcl: [array size listed][expr {$pin_spread ? {, spread along their edges} : {}}]"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

save_stage 1_floorplan
