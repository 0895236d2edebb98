# ==============================================================================
# pdn.tcl : supply nets and power grid from M1 to M9
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/pdn.tcl

read_views slow
read_db $layout_dir/2_scan_swap.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -extend_to_core_ring -snap_to_grid
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} {*}$rail_stack_options
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch(M6_M7)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch(M7_M8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch(M8_M9)

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width, reached by the
# core's M5 straps that pass over them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
foreach {layer width spacing pitch offset} $macro_straps {
  add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -snap_to_grid
}
# Straps over the macros alone join the macro's bars and the core grid above
# them, one layer after another
add_pdn_connect -grid macros -layers {M4 M5}
set levels {M5 M6 M7}
foreach {layer width spacing pitch offset} $macro_straps {
  set next [lindex $levels [expr {[lsearch $levels $layer] + 1}]]
  add_pdn_connect -grid macros -layers [list $layer $next]
}

pdngen

check_supplies
save_stage 3_pdn
