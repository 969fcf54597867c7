# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of otter_cre
# ------------------------------------------------------------------------------
# Run by make (tools/tools.mk), which passes its settings in the environment.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "synth.tcl: $name is not set"
}

set top      [setting SYNTH_TOP otter_cre]
set out_dir  [setting SYNTH_OUT]
set sdc      [setting SYNTH_SDC]
set sdc_dir  [setting SYNTH_SDC_DIR]
set rtl      [setting SYNTH_RTL]
set threads  [setting SYNTH_THREADS 8]
set effort   [setting SYNTH_EFFORT medium]
file mkdir $out_dir

# ==============================================================================
# Libraries
# ==============================================================================

# LVT comes first and is the only flavour with sequential cells, so flops and
# clock gates are LVT. SLVT and RVT add combinational cells only.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
read_liberty [setting SYNTH_MACRO_LIBS]

# The flow's list, plus DFFHQx4, which has no scan twin. Instantiated clock
# gates stay although ICG* is barred.
set_dont_use [setting SYNTH_DONT_USE]

# ==============================================================================
# Design
# ==============================================================================

# A trial size of the slot table may be given; the RTL's default stands otherwise.
set options [list -top $top]
if {[info exists ::env(SYNTH_SLOTS)] && $::env(SYNTH_SLOTS) ne ""} {
  lappend options -parameter SLOTS=$::env(SYNTH_SLOTS)
}
read_rtl {*}$options {*}$rtl

# Registers keep their names and polarity, so that the sign-off check of the
# netlist against the RTL and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads
read_sdc -read_dir $sdc_dir $sdc

# Clock gates whose enable is constant would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]

# ==============================================================================
# Synthesis
# ==============================================================================

synthesize -effort $effort -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results           > $out_dir/$top.results.txt
report_cell_usage        > $out_dir/$top.cells.txt
report_estimate          > $out_dir/$top.estimate.txt
report_checks -path_count 20 -format end > $out_dir/$top.endpoints.txt
report_checks -path_count 4  > $out_dir/$top.paths.txt

# ==============================================================================
# Cell summary
# ==============================================================================

set counts [dict create logic 0 flops 0 clock_gates 0 macros 0 ties 0 buffers 0 lvt 0 slvt 0 rvt 0]
set areas  [dict create logic 0.0 flops 0.0 clock_gates 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area   [get_property $cell area]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macros
  } elseif {[string match DFF* $master]} {
    set kind flops
  } elseif {[string match ICG* $master]} {
    set kind clock_gates
  } else {
    set kind logic
    if {[string match TIE* $master]} { dict incr counts ties }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { dict incr counts buffers }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L  { dict incr counts lvt }
    *_ASAP7_75t_R  { dict incr counts rvt }
  }
}

set cells [expr {[dict get $counts logic] + [dict get $counts flops] + [dict get $counts clock_gates]}]
set cell_area [expr {[dict get $areas logic] + [dict get $areas flops] + [dict get $areas clock_gates]}]
set summary [open $out_dir/$top.summary.txt w]
puts $summary [format "%-24s %12s %12s" item count area_um2]
foreach kind {logic flops clock_gates macros} {
  puts $summary [format "%-24s %12d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $summary [format "%-24s %12d %12.1f" standard_cells $cells $cell_area]
puts $summary [format "%-24s %12d" buffers_and_inverters [dict get $counts buffers]]
puts $summary [format "%-24s %12d" tie_cells [dict get $counts ties]]
foreach flavour {lvt rvt slvt} {
  set share [expr {$cells ? 100.0 * [dict get $counts $flavour] / $cells : 0.0}]
  puts $summary [format "%-24s %12d %11.1f%%" $flavour [dict get $counts $flavour] $share]
}
puts $summary [format "%-24s %12.1f" worst_slack_ps [worst_slack]]
close $summary
