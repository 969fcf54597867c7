# ------------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ------------------------------------------------------------------------------

# Setup is timed at SS, hold at SS and FF.
set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

# ==============================================================================
# Starting database
# ==============================================================================

# Sign-off extracts the final layout, which is the last database of this stage
# with fill added. Its parasitics are therefore read onto that database, and a
# repair goes on from there. With the router's own extraction the stage always
# starts again from the routed database.
set signoff_dir $::env(SIGNOFF_PARASITICS)
if {$signoff_dir ne ""} {
  set start eco
  foreach file [list $layout_dir/eco.odb $signoff_dir/SS.spef $signoff_dir/FF.spef] {
    if {![file exists $file]} {
      error "sign-off parasitics are read onto the last ECO database, and $file is missing"
    }
  }
  if {[file mtime $layout_dir/route.odb] > [file mtime $layout_dir/eco.odb]} {
    error "the routed database is newer than the last ECO database, so sign-off's parasitics are of an older layout"
  }
} else {
  set start route
}

load_stage $start
set_layer_parasitics
set block [ord::get_db_block]

# ==============================================================================
# Parasitics
# ==============================================================================

if {$signoff_dir ne ""} {
  set spef_files [dict create ss $signoff_dir/SS.spef ff $signoff_dir/FF.spef]
} else {
  set spef $layout_dir/eco_extracted.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  set spef_files [dict create ss $spef ff $spef]
}
dict for {corner file} $spef_files {
  puts "eco: parasitics of $corner from $file"
}

# Files of another layout only warn about the nets, pins and nodes that they
# name and the database lacks, so those warnings stop the stage.
proc read_parasitics {files} {
  dict for {corner file} $files {
    tee -variable messages [list read_spef -corner $corner $file]
    set foreign [regexp -all -line -inline {^.*(there is no net|has no pin|has no node).*$} $messages]
    if {[llength $foreign]} {
      error "$file does not fit the $::start database:\n[join [lrange $foreign 0 9] \n]"
    }
  }
}

# Every driver of a net with a load must be annotated in full.
proc check_annotation {} {
  tee -variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
          $report -> unannotated_count unannotated partial_count partial]} {
    error "the parasitic annotation report cannot be read:\n$report"
  }
  set unannotated [regexp -all -inline {\S+} $unannotated]
  set partial     [regexp -all -inline {\S+} $partial]
  if {[llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
    error "the parasitic annotation report lists other drivers than it counts:\n$report"
  }
  set loaded {}
  foreach pin_name $unannotated {
    set pin_name  [string map {\\ {}} $pin_name]
    set separator [string last / $pin_name]
    if {$separator < 0} {
      set term [$::block findBTerm $pin_name]
    } else {
      set inst [$::block findInst [string range $pin_name 0 [expr {$separator - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$separator + 1}] end]]}]
    }
    if {$term eq "NULL"} {
      error "unannotated driver $pin_name is not in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $pin_name
    }
  }
  if {[llength $loaded] || $partial_count} {
    error "parasitics miss [llength $loaded] loaded drivers and part of $partial_count more:\n[join [lrange [concat $loaded $partial] 0 9] \n]"
  }
  puts "eco: every loaded net annotated, $unannotated_count drivers without load"
}

# The constraints come after the parasitics, because the port delays take
# their reference pins from the registers' clock arrivals (at_mean_arrival),
# and before any parasitics these lack the wires. The parasitics are then read
# again, in the order that sign-off uses.
read_parasitics $spef_files
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef_files
check_annotation

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
foreach corner $timing_corners {
  puts [format "eco: %s setup slack %.1f ps, hold slack %.1f ps" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]

# The routed database is handed on as it is when nothing fails. It is copied
# rather than written again, because this session has extracted it, and a
# copy that is already there is left alone, so that later stages do not run
# again for new parasitics alone. The last ECO database stays as it is.
if {$setup_slack >= 0 && $hold_slack >= 0} {
  if {$start eq "route"} {
    foreach suffix {odb def} {
      set routed $layout_dir/route.$suffix
      set kept   $layout_dir/eco.$suffix
      if {![file exists $kept] || [catch {exec cmp -s $routed $kept}]} {
        file copy -force $routed $kept
      }
    }
  }
  puts "eco: nothing fails, the $start database is kept"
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
