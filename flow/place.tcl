# ------------------------------------------------------------------------------
# place.tcl : timing-driven global placement in func mode
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage scan_swap
read_constraints $::env(FLOW_SDC)
set_layer_parasitics

global_placement \
  -timing_driven \
  -density     $place_density \
  -random_seed $place_seed

save_stage place
