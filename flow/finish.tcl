# ------------------------------------------------------------------------------
# finish.tcl : fill, final checks and the final layout files
# ------------------------------------------------------------------------------

# The final timing is reported at SS and FF.
set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

load_stage eco
set_layer_parasitics

set block [ord::get_db_block]

# ==============================================================================
# Fill
# ==============================================================================

# Plain fillers only, in every flavour, so that each gap takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to the
# wires above them.
set fill_cells {}
foreach vt $cell_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

filler_placement $fill_cells
global_connect

# ==============================================================================
# Checks
# ==============================================================================

set faults {}

# Placement
tee -variable placement_messages {check_placement -verbose}
if {[regexp -nocase {violation|fail|error} $placement_messages]} {
  lappend faults "placement: $placement_messages"
}

# Every row is covered from end to end by cells, taps and fill.
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set reach [$box xMin]
  set spans [expr {[dict exists $row_cells [$box yMin]] ? [dict get $row_cells [$box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$right <= [$box xMin] || $left >= [$box xMax]} continue
    if {$left > $reach} {
      incr gaps
    }
    set reach [expr {max($reach, $right)}]
  }
  if {$reach < [$box xMax]} {
    incr gaps
  }
}
if {$gaps} {
  lappend faults "fill: $gaps gaps left in the rows"
}

# Taps
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
if {!$taps} {
  lappend faults "taps: none in the layout"
}

# Supply grid
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend faults "grid: $net_name $message"
  }
}

# Antennas and design rules
set antenna_nets [check_antennas -report_file $layout_dir/finish_antenna.rpt]
if {$antenna_nets} {
  lappend faults "antennas: $antenna_nets nets"
}

set drc_report $layout_dir/finish_drc.rpt
drt::check_drc -output_file $drc_report
set report     [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
  lappend faults "drc: $violations markers, see $drc_report"
}

set summary $layout_dir/finish_checks.rpt
set channel [open $summary w]
puts $channel "rows                [llength [$block getRows]]"
puts $channel "gaps in rows        $gaps"
puts $channel "taps                $taps"
puts $channel "antenna violations  $antenna_nets"
puts $channel "drc markers         $violations"
close $channel
puts "finish: [llength [$block getRows]] rows, $gaps gaps, $taps taps, $antenna_nets antenna violations, $violations DRC markers"

if {[llength $faults]} {
  error "final checks failed:\n[join $faults \n]"
}

# ==============================================================================
# Final files
# ==============================================================================

# The database and DEF are written before any extraction, which may drop the
# router's patches.
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db      $final_dir/$design_name.odb
write_def     $final_dir/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/$design_name.v

# ==============================================================================
# Extracted timing
# ==============================================================================

set spef $layout_dir/finish.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef

# The constraints come after the parasitics, because the port delays take
# their reference pins from the registers' clock arrivals (at_mean_arrival).
# The parasitics are then read again, in the order that sign-off uses.
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}

set timing_report $layout_dir/finish_timing.rpt
file delete $timing_report
tee -file $timing_report -append report_design_area
foreach corner {ss ff} {
  set line [format "%s  setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
              [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
              [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  tee -file $timing_report -append [list puts $line]
}
tee -file $timing_report -append [list report_checks -path_delay max \
  -group_path_count $report_paths -fields {slew cap fanout} -digits 1]
tee -file $timing_report -append [list report_checks -path_delay min \
  -group_path_count $report_paths -fields {slew cap fanout} -digits 1]
