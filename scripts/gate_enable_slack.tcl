# ------------------------------------------------------------------------------
# gate_enable_slack.tcl : setup slack of the macro clock gate enables
# ------------------------------------------------------------------------------

# Inputs from the environment: LAYOUT_DIR, GRADE_SETTINGS, FUNC_SDC (or
# FLOW_SDC), ENABLE_STAGE and ENABLE_REPORT.
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow macro_gates.tcl]

set stage $::env(ENABLE_STAGE)
load_stage $stage
set_layer_parasitics

# Before the tree the gates' clock pins take their ideal latency, after it the
# clocks are propagated.
set tree_built [expr {$stage ni {place scan_stitch detail_place}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints $::env(FLOW_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_macro_gate_latency
}
estimate_parasitics -placement

set report [open $::env(ENABLE_REPORT) w]
set worst_gate  1e9
set worst_macro 1e9
foreach item [macro_clock_gates] {
  lassign $item gate macro pin_name
  set enable_pin [get_pins [$gate getName]/ENA]
  set macro_pin  [get_pins [$macro getName]/[expr {$pin_name eq "rclk" ? "ren_in" : "wen_in"}]]
  set gate_slack  [get_property $enable_pin slack_max]
  set macro_slack [get_property $macro_pin slack_max]
  set worst_gate  [expr {min($worst_gate, $gate_slack)}]
  set worst_macro [expr {min($worst_macro, $macro_slack)}]
  puts $report [format "%-56s ENA %8.1f ps   %s %8.1f ps" [$gate getName] $gate_slack \
                  [expr {$pin_name eq "rclk" ? "ren_in" : "wen_in"}] $macro_slack]
}
puts $report [format "enable %s: worst gate enable slack %.1f ps, worst macro enable slack %.1f ps" \
                $stage $worst_gate $worst_macro]
close $report
puts [format "enable %s: worst gate enable slack %.1f ps, worst macro enable slack %.1f ps" \
        $stage $worst_gate $worst_macro]
