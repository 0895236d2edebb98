# ==============================================================================
# views.tcl : timing view of one corner
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/view_procs.tcl

set corner $::env(VIEW_CORNER)
set views_dir $layout_dir/views

read_corner_views [list $corner]
read_db $layout_dir/final.odb
set ::clock_tree_built 1

# The port drivers would be counted into every arc of the model, so the
# functional constraints are read without them.
set model_sdc $layout_dir/views_${corner}_undriven.sdc
set source [open $views_dir/${view_name}_func.sdc]
set target [open $model_sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

read_constraints $model_sdc
read_spef $views_dir/${view_name}_$corner.spef

set lib_file $views_dir/${view_name}_$corner.lib
write_timing_model -corner $corner -library_name ${view_name}_$corner \
  -cell_name $view_name $lib_file
mark_generated $lib_file flow/views.tcl
