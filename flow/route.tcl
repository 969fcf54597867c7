# ------------------------------------------------------------------------------
# route.tcl : global route, repair, antennas and detailed route
# ------------------------------------------------------------------------------

# Hold is repaired at SS and FF.
set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

load_stage cts
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics

# ==============================================================================
# Global route
# ==============================================================================

# Clock trunks keep to M4 and above, where their estimate was made.
set clock_layers       M4-$max_signal_layer
set layer_adjustment   0.25
set congestion_rounds  100

set_routing_layers \
  -signal $min_signal_layer-$max_signal_layer \
  -clock  $clock_layers
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

# The router stops with an error on any overflow left after its rounds.
global_route \
  -congestion_iterations   $congestion_rounds \
  -congestion_report_file  $layout_dir/route_congestion.rpt \
  -verbose

# ==============================================================================
# Repair on global routes
# ==============================================================================

set hold_margin 10

# The port delays take their reference pins from the registers' clock arrivals
# (at_mean_arrival), which have lacked the wires until now, so the constraints
# are read again on the global routes.
estimate_parasitics -global_routing
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
if {[info exists hold_repair_max_slew]} {
  set_max_transition $hold_repair_max_slew [current_design]
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_delay_cells]} {
  set_dont_use $hold_delay_cells
}
detailed_placement
global_route -end_incremental \
  -congestion_report_file $layout_dir/route_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
set timing_report $layout_dir/route_timing.rpt
file delete $timing_report
tee -file $timing_report -append report_design_area
tee -file $timing_report -append {report_worst_slack -max -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
tee -file $timing_report -append {report_tns -max}
tee -file $timing_report -append {report_tns -min}
tee -file $timing_report -append [list report_checks -path_delay max \
  -group_path_count $report_paths -fields {slew cap fanout} -digits 1]
tee -file $timing_report -append [list report_checks -path_delay min \
  -group_path_count $report_paths -fields {slew cap fanout} -digits 1]

# ==============================================================================
# Antennas
# ==============================================================================

# The kit's technology LEF gives no antenna rules and its library no diode, so
# any violation is repaired with metal bridges.
set antenna_margin 10
set antenna_nets [check_antennas -report_file $layout_dir/route_antenna_global.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only -ratio_margin $antenna_margin
}

# ==============================================================================
# Detailed route
# ==============================================================================

# A fixed thread count and seed make the route repeat from run to run.
set route_threads 8
set route_seed    1
set route_drc     $layout_dir/route_drc.rpt

set_thread_count $route_threads
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_signal_layer \
  -or_seed              $route_seed \
  -output_drc           $route_drc \
  -verbose              1
set_thread_count $flow_threads

set antenna_nets [check_antennas -report_file $layout_dir/route_antenna.rpt]

save_stage route

# The report holds one line with the violation type for each marker.
set report     [open $route_drc]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $violations DRC violations, $antenna_nets antenna violations"
if {$violations || $antenna_nets} {
  error "routing ends with $violations DRC and $antenna_nets antenna violations, see $route_drc"
}
