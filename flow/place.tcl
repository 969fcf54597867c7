# ------------------------------------------------------------------------------
# place.tcl : timing-driven global placement in func mode
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage scan_swap
read_constraints $::env(FLOW_SDC)
set_layer_parasitics

# Macro clock gates beside their macros' clock pins
if {[info exists macro_clock_gating] && $macro_clock_gating} {
  source [file join [file dirname [info script]] macro_gates.tcl]
  place_macro_gates
  set_macro_gate_latency
}

global_placement \
  -timing_driven \
  -density     $place_density \
  -random_seed $place_seed

save_stage place
