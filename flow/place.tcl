# ==============================================================================
# place.tcl : first global placement
# ==============================================================================

source [file dirname [info script]]/load.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl

read_views slow
read_db $layout_dir/3_pdn.odb
read_constraints $::env(SDC)
source $rc_script

# The placer's routability estimate takes the router's layer adjustments
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

save_stage 4_place
