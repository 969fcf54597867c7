# ------------------------------------------------------------------------------
# detail_place.tcl : legalization, placement checks and placed timing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage scan_stitch
read_constraints $::env(FUNC_SDC)
set_layer_parasitics

if {[info exists macro_clock_gating] && $macro_clock_gating} {
  source [file join [file dirname [info script]] macro_gates.tcl]
  set_macro_gate_latency
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Electrical repair and legalization
# ==============================================================================

# High-fanout nets such as scan_en get their buffer trees here, so that the
# placed timing does not rest on unbuffered slews.
# Every port that switches gets its own buffer, the scan outputs and both reset
# inputs included, which reach a flop directly in the netlist.
buffer_ports -inputs -outputs -max_utilization 0
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

if {[info exists spare_mix]} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# ==============================================================================
# Macro legality
# ==============================================================================

set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core  [$block getCoreArea]
set boxes {}
foreach inst [macro_instances] {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# ==============================================================================
# Supply connections
# ==============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not on their supply net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================================
# Constraint coverage
# ==============================================================================

tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
puts $setup_messages
if {[regexp {([0-9]+) unconstrained endpoint} $setup_messages -> unconstrained] && $unconstrained} {
  error "$unconstrained endpoints are unconstrained in func mode"
}

# ==============================================================================
# Placed timing
# ==============================================================================

estimate_parasitics -placement
set timing_report $layout_dir/detail_place_timing.rpt
file delete $timing_report
tee -file $timing_report -append report_design_area
tee -file $timing_report -append report_tns
tee -file $timing_report -append report_wns
tee -file $timing_report -append {report_worst_slack -max}
tee -file $timing_report -append [list report_checks -path_delay max \
  -group_path_count $report_paths -fields {slew cap fanout} -digits 1]

save_stage detail_place

# Tap cells have no logic view, so the netlist for equivalence leaves them out.
write_verilog -remove_cells [list $tap_master] $layout_dir/detail_place.v
