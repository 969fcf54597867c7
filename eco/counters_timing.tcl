# ------------------------------------------------------------------------------
# counters_timing.tcl : slack of the release 1.3 patch endpoints
# ------------------------------------------------------------------------------

set timing_corners {ss ff}
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(TIMING_ODB)
set_layer_parasitics
set block [ord::get_db_block]

# ==============================================================================
# Parasitics and constraints
# ==============================================================================

# The database is read only, so the extraction cannot touch a layout that is
# kept.
set spef $layout_dir/$::env(TIMING_NAME).spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}

# ==============================================================================
# Patch endpoints
# ==============================================================================

# The enable pins of the counters' clock gates and the data input of
# response_data_q[12]
set endpoints {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_regs\.g_counter\[[0-9]+\]\.u_counter_gate\.u_icg$} $name]} {
    lappend endpoints $name/ENA
  }
}
lappend endpoints {u_regs.response_data_q[12]$_DFF_P_/D}

set report $layout_dir/$::env(TIMING_NAME)_timing.rpt
file delete $report
foreach corner $timing_corners {
  tee -file $report -append [list puts [format "%s  setup WNS %7.1f ps  hold WNS %7.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]]
}
foreach endpoint [lsort $endpoints] {
  set pin [get_pins $endpoint]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner ss] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner ff] 0] slack]
  tee -file $report -append [list puts [format "endpoint %-48s setup SS %7.1f ps  hold FF %7.1f ps" \
    $endpoint $setup $hold]]
}
foreach endpoint [lsort $endpoints] {
  tee -file $report -append [list report_checks -path_delay max -corner ss -to [get_pins $endpoint] \
    -fields {slew cap fanout} -digits 1]
  tee -file $report -append [list report_checks -path_delay min -corner ff -to [get_pins $endpoint] \
    -fields {slew cap fanout} -digits 1]
}
