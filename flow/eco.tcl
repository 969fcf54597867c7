# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------------------

# Setup is timed at SS and hold at SS and FF, so every Liberty file that
# load.tcl reads at SS is read at FF as well, under a second corner.
define_corners ss ff
rename read_liberty read_liberty_single
proc read_liberty {file} {
  read_liberty_single -corner ss $file
  read_liberty_single -corner ff [string map {_SS_ _FF_} $file]
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename read_liberty_single read_liberty

load_stage route
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_layer_parasitics

set block [ord::get_db_block]

# ==============================================================================
# Parasitics
# ==============================================================================

# Sign-off's own extraction of this routed layout is used when the make rule
# names it, one file a corner. Otherwise the router extracts the routed database.
set found {0 0}
if {$::env(SIGNOFF_PARASITICS) ne ""} {
  set signoff_spef [dict create ss $::env(SIGNOFF_PARASITICS)/SS.spef ff $::env(SIGNOFF_PARASITICS)/FF.spef]
  set found [lmap file [dict values $signoff_spef] {file exists $file}]
  if {0 in $found} {
    error "sign-off parasitics are missing: [dict values $signoff_spef]"
  }
}

if {0 ni $found} {
  dict for {corner file} $signoff_spef {
    puts "eco: parasitics of $corner from $file"
    read_spef -corner $corner $file
  }
} else {
  set spef $layout_dir/eco_extracted.spef
  puts "eco: parasitics extracted by the router into $spef"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]

# The routed database is handed on as it is when nothing fails. It is copied
# rather than written again, because this session has extracted it, and a
# copy that is already there is left alone, so that later stages do not run
# again for new parasitics alone.
if {$setup_slack >= 0 && $hold_slack >= 0} {
  foreach suffix {odb def} {
    set routed $layout_dir/route.$suffix
    set kept   $layout_dir/eco.$suffix
    if {![file exists $kept] || [catch {exec cmp -s $routed $kept}]} {
      file copy -force $routed $kept
    }
  }
  puts "eco: nothing fails, the routed database is kept"
  exit 0
}

# ==============================================================================
# Repair
# ==============================================================================

proc net_terminals {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terminals {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terminals [list [$inst getName] [[$iterm getMTerm] getName] \
                           [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $terminals]
  }
  return $found
}

set hold_margin 10
set before [net_terminals]

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Wires of every net whose pins were added, removed, resized or moved are
# taken out, so that the detailed router draws them again.
set rerouted 0
dict for {net_name terminals} [net_terminals] {
  if {[dict exists $before $net_name] && [dict get $before $net_name] eq $terminals} continue
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental \
  -congestion_report_file $layout_dir/eco_congestion.rpt
check_placement -verbose

# ==============================================================================
# Detailed route
# ==============================================================================

# Thread count and seed as in the first route, so the result repeats.
set route_threads 8
set route_seed    1
set route_drc     $layout_dir/eco_drc.rpt

set_thread_count $route_threads
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_signal_layer \
  -or_seed              $route_seed \
  -output_drc           $route_drc \
  -verbose              1
set_thread_count $flow_threads

set antenna_nets [check_antennas -report_file $layout_dir/eco_antenna.rpt]

save_stage eco

set report     [open $route_drc]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $violations DRC violations, $antenna_nets antenna violations"
if {$violations || $antenna_nets} {
  error "the ECO route ends with $violations DRC and $antenna_nets antenna violations, see $route_drc"
}
