# ------------------------------------------------------------------------------
# peak_timing.tcl : slack of the peak ECO's endpoints
# ------------------------------------------------------------------------------

set timing_corners {ss ff}
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(TIMING_ODB)
set_layer_parasitics
set block [ord::get_db_block]

# ==============================================================================
# Parasitics and constraints
# ==============================================================================

# The extraction goes to a file of this stage, so a kept layout is never
# touched. With TIMING_ESTIMATE set, the wires are estimated from placement
# instead, as the specification's budget is, and with TIMING_SPEF_DIR the
# sign-off run's parasitics are read.
set ::clock_tree_built 1
if {[info exists ::env(TIMING_SPEF_DIR)] && $::env(TIMING_SPEF_DIR) ne ""} {
  # Sign-off's own extraction, one file a corner
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(TIMING_SPEF_DIR)/[string toupper $corner].spef
  }
} elseif {[info exists ::env(TIMING_ESTIMATE)] && $::env(TIMING_ESTIMATE) ne ""} {
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  set spef $layout_dir/$::env(TIMING_NAME).spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
}

# ==============================================================================
# Endpoints
# ==============================================================================

# The peak flops of the map, and the response bits that the peak joins
set endpoints {}
set channel [open $::env(TIMING_MAP)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(spare_\S+)\s+u_regs\.peak_q\[\d+\]} $line -> flop]} {
    lappend endpoints $flop/D
  }
}
close $channel
for {set bit 9} {$bit < 15} {incr bit} {
  lappend endpoints "u_regs.response_data_q\[$bit\]\$_DFF_P_/D"
}

# The worst slack over every path group, crossings included
proc endpoint_slack {pin delay corner} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 4 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "   none"
  }
  return [format %7.1f $worst]
}

set report $layout_dir/$::env(TIMING_NAME)_timing.rpt
file delete $report
foreach corner $timing_corners {
  tee -file $report -append [list puts [format "%s  setup WNS %7.1f ps  hold WNS %7.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]]
}
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set setup   [endpoint_slack $pin max ss]
  set hold_ss [endpoint_slack $pin min ss]
  set hold_ff [endpoint_slack $pin min ff]
  tee -file $report -append [list puts [format "endpoint %-40s setup SS %s ps  hold SS %s ps  hold FF %s ps" \
    $endpoint $setup $hold_ss $hold_ff]]
}
foreach endpoint $endpoints {
  tee -file $report -append [list report_checks -path_delay max -corner ss -to [get_pins $endpoint] \
    -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1]
  tee -file $report -append [list report_checks -path_delay min -corner ff -to [get_pins $endpoint] \
    -fields {slew cap fanout} -digits 1]
}
