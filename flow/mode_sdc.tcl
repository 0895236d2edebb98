# ==============================================================================
# mode_sdc.tcl : self-contained constraints of one mode
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/corners.tcl
source $flow_dir/settings/finish.tcl
source $flow_dir/view_procs.tcl

set mode $::env(VIEW_MODE)
set views_dir $layout_dir/views

read_corner_views {slow fast}
read_db $layout_dir/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $views_dir/${view_name}_$corner.spef
}

# The mode's file sources the common constraint files and the sign-off
# command's SDC procedures, which set each port budget from the mean clock
# arrival of the routed tree. As written here, every budget names its
# reference pin, so the file stands alone.
set ::clock_tree_built 1
read_constraints [file dirname $::env(SDC)]/$mode.sdc
set_propagated_clock [all_clocks]

set sdc_file $views_dir/${view_name}_$mode.sdc
write_sdc $sdc_file
mark_generated $sdc_file flow/mode_sdc.tcl
