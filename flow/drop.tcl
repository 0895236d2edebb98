# ==============================================================================
# drop.tcl : cell power, bump sources and static drop
# ==============================================================================

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

proc set_grid_resistance {} {
  source $::rc_script
  foreach {layer resistance} $::upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# The tree builder marks the nets that it makes as clock nets
proc clock_tree_built {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A placed database may have cells off the rows. They are legalized here, and
# not saved, so that their currents reach the rails where they will be.
proc legalize_unrouted {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return
    }
  }
  detailed_placement
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power of every standard cell at the present activities, in W by instance.
# Before the clock tree a clock gate drives all of its registers alone, and
# its switching power would sit in one cell. With handoff set it is shared
# out over the loads instead, where the tree's buffers will draw it.
proc cell_power {handoff} {
  set corner [sta::cmd_corner]
  set power {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [sta::instance_power [sta::find_instance [$inst getName]] $corner] internal switching leakage total
    dict set power $inst $total
    if {$handoff && [string match ICG* [$master getName]]} {
      dict set gates $inst $switching
    }
  }

  dict for {gate switching} $gates {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $power [$iterm getInst]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    dict set power $gate [expr {[dict get $power $gate] - $switching}]
    set share [expr {$switching / [llength $loads]}]
    foreach load $loads {
      dict set power $load [expr {[dict get $power $load] + $share}]
    }
  }
  return $power
}

# Macros, clock tree (every cell that drives a clock, clock gates included),
# registers and logic
proc power_group {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macros
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] &&
        [sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      return clock
    }
  }
  if {[$master isSequential]} {
    return registers
  }
  return logic
}

proc power_by_group {power} {
  set groups [dict create macros 0.0 clock 0.0 registers 0.0 logic 0.0]
  dict for {inst watts} $power {
    set group [power_group $inst]
    dict set groups $group [expr {[dict get $groups $group] + $watts}]
  }
  return $groups
}

proc format_groups {groups} {
  return [format "macros %.2f mW, clock tree %.2f mW, registers %.2f mW, logic %.2f mW" \
    [expr {[dict get $groups macros] * 1e3}] [expr {[dict get $groups clock] * 1e3}] \
    [expr {[dict get $groups registers] * 1e3}] [expr {[dict get $groups logic] * 1e3}]]
}

# Period in s of the one clock of that name in the constraints read. A missing
# or repeated clock raises an error.
proc clock_period {name} {
  set clocks [get_clocks -quiet $name]
  if {[llength $clocks] != 1} {
    error "[llength $clocks] clocks named $name in the constraints"
  }
  return [sta::time_ui_sta [get_property $clocks period]]
}

# Read power in W of a macro instance read once in every period, in s, from
# its energy per read. A macro without one raises an error.
proc macro_read_power {inst period} {
  global macro_read_energy
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_read_energy $master]} {
    error "no read energy for macro $master"
  }
  return [expr {[dict get $macro_read_energy $master] / $period}]
}

proc set_grid_power {power scale} {
  dict for {inst watts} $power {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $scale}]
  }
}

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Sources of both rails on the bump grid from the level's first bump, every
# bump whose centre lies on the die
proc write_bump_files {dir} {
  global bump_origin bump_even_rail bump_pitch bump_pad supply_volts
  set die [[ord::get_db_block] getDieArea]
  set die_w [ord::dbu_to_microns [$die dx]]
  set die_h [ord::dbu_to_microns [$die dy]]
  set odd_rail [expr {$bump_even_rail eq "VDD" ? "VSS" : "VDD"}]
  lassign $bump_origin x0 y0
  foreach net {VDD VSS} {
    set sources($net) [open $dir/bumps_$net.csv w]
  }
  for {set i 0} {$x0 + $i * $bump_pitch < $die_w} {incr i} {
    for {set j 0} {$y0 + $j * $bump_pitch < $die_h} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? $bump_even_rail : $odd_rail}]
      set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
      puts $sources($net) [format "%.3f, %.3f, %.1f, %.3f" \
        [expr {$x0 + $i * $bump_pitch}] [expr {$y0 + $j * $bump_pitch}] $bump_pad $volts]
    }
  }
  foreach net {VDD VSS} {
    close $sources($net)
  }
}

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

# Worst drop of one rail in V, the number of pins, and the worst pin with its
# place. A missing bump file, an empty voltage file or a line without a
# voltage raises an error, never a low figure.
proc rail_drop {net bump_dir out_dir} {
  global supply_volts
  set bumps $bump_dir/bumps_$net.csv
  if {![file readable $bumps]} {
    error "no bump file $bumps"
  }
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  analyze_power_grid -net $net -vsrc $bumps -voltage_file $out_dir/voltage_$net.csv

  set file [open $out_dir/voltage_$net.csv]
  gets $file
  set worst 0.0
  set pins 0
  set where -
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [string trim [lindex $fields end]]
    if {![string is double -strict $volts]} {
      close $file
      error "unparsed line in voltage_$net.csv: $line"
    }
    incr pins
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at (%.1f, %.1f)" [string map {\\ {}} [lindex $fields 0]] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $file
  if {$pins == 0} {
    error "no pins in voltage_$net.csv"
  }
  return [list $worst $pins $where]
}

# Verdict line of the calling check, named in check_name, and its exit
proc verdict {ok message} {
  puts "$::check_name [expr {$ok ? "PASS" : "FAIL"}]  $message"
  exit [expr {$ok ? 0 : 1}]
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      verdict 0 "cannot read $file"
    }
  }
}

# Drop of both rails at the given power, with the bump files of another run
# where given, and the verdict line of the calling check
proc check_rails {bumps out_dir limit_pct workload} {
  global supply_volts power_scale
  if {$bumps ne ""} {
    set bump_dir $bumps
  } else {
    set bump_dir $out_dir
    write_bump_files $bump_dir
  }
  set results {}
  set ok 1
  foreach net {VDD VSS} {
    if {[catch {rail_drop $net $bump_dir $out_dir} result]} {
      verdict 0 $result
    }
    lassign $result worst pins where
    set percent [expr {100.0 * $worst / $supply_volts}]
    puts [format "drop: %s %.2f mV, %.2f%% of supply over %d pins, worst at %s" \
      $net [expr {$worst * 1e3}] $percent $pins $where]
    lappend results [format "%s %.2f%%" $net $percent]
    if {$percent > $limit_pct} {
      set ok 0
    }
  }
  verdict $ok "[join $results {, }] at $power_scale times the $workload power, limit [format %.2f $limit_pct]%"
}
