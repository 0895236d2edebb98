# ==============================================================================
# abstract.tcl : LEF abstract of the routed block
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/view_procs.tcl

read_views slow
read_db $layout_dir/final.odb

set views_dir $layout_dir/views
file mkdir $views_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Each layer that the block uses is blocked over the whole die, so the chip
# routes nothing across it: M1 to M7 hold the block's own signals, and M8 and
# M9 its grid. The pins keep their shapes, the signals at the die edges and
# VDD and VSS as the M9 straps that the bumps feed.
set lef_file $views_dir/$view_name.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# ------------------------------------------------------------------------------
# Pin access
# ------------------------------------------------------------------------------

# The router finds no access point on a pin that a blockage of its own layer
# covers, nor on one whose blockage lies a single track away. On each signal
# pin's layer the blockage therefore leaves a notch two track pitches to each
# side of the pin and one pitch beyond its inner end. A wire of the chip that
# enters a notch ends there, so nothing can pass through the block.
array set blockage {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![info exists blockage($layer)]} {
        set blockage($layer) [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
      }
      set blockage($layer) [subtract_box $blockage($layer) [pin_notch $box]]
    }
  }
}

# The notched boxes stand in for the whole-die box of their layer
set source [open $lef_file]
set lines [split [read -nonewline $source] \n]
close $source

set target [open $lef_file w]
set section ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*(OBS|PIN|END)\M} $line]} {
    set section [string trim $line]
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$section eq "OBS" && [regexp {^\s*RECT\s} $line] && [info exists blockage($layer)]} {
    foreach box $blockage($layer) {
      puts $target [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {double($value) / $dbu}}]]
    }
    unset blockage($layer)
    continue
  }
  puts $target $line
}
close $target

if {[array size blockage] > 0} {
  stage_failed "no blockage of [array names blockage] to notch in $lef_file"
}

mark_generated $lef_file flow/abstract.tcl
