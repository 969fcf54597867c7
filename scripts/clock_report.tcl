# ------------------------------------------------------------------------------
# clock_report.tcl : core clock insertion delay and skew at one corner
# ------------------------------------------------------------------------------

# The specification's limits, in ps. CLOCK_MAX_INSERTION and CLOCK_MAX_SKEW can
# tighten them for a trial, never loosen them.
set max_insertion 350.0
set max_skew      80.0

set clock_name clk
set macro      [expr {[info exists ::env(MACRO_MASTER)] ? $::env(MACRO_MASTER) : "fakeregfile_128x64"}]

# ==============================================================================
# Inputs
# ==============================================================================

foreach name {CLOCK_CORNER PLATFORM_DIR VIEW_SEQ_DIR CLOCK_DEF CLOCK_SPEF CLOCK_SDC CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
foreach {name limit} {CLOCK_MAX_INSERTION max_insertion CLOCK_MAX_SKEW max_skew} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![string is double -strict $::env($name)] || $::env($name) > [set $limit]} {
      error "clock report: $name is $::env($name), which does not tighten [set $limit] ps"
    }
    set $limit $::env($name)
  }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS FF}} {
  error "clock report: CLOCK_CORNER is $corner, not SS or FF"
}
set platform $::env(PLATFORM_DIR)
set seq_dir  $::env(VIEW_SEQ_DIR)
source [file join [file dirname [info script]] timing_views.tcl]

foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    error "clock report: cannot read $file"
  }
}

foreach lef $kit_lefs {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $kit_libs {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The routed layout's extraction, which must annotate every net that is driven.
# Outputs left open (an adder's unused carry, say) have no net to annotate.
read_spef $::env(CLOCK_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count listed partial]} {
  error "clock report: no parasitic annotation summary in\n$annotation"
}
set unannotated {}
foreach name [split [string trim $listed] \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    error "clock report: unannotated driver '[string trim $name]' is not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated [get_full_name $pin]
  }
}
if {[llength $unannotated] || $partial} {
  error "clock report: [llength $unannotated] driven nets and $partial partly have no parasitics in $::env(CLOCK_SPEF): [lrange $unannotated 0 9]"
}
set handle [open $::env(CLOCK_SPEF)]
set spef_head [read $handle 2000]
close $handle
if {![regexp -line {^\*DATE\s+"([^"]*)"} $spef_head -> spef_date]} {
  error "clock report: $::env(CLOCK_SPEF) has no *DATE line"
}

# ==============================================================================
# Insertion delay
# ==============================================================================

# A sink's insertion delay is the rising clock's arrival at its pin, midway
# between the early and the late arrival, as sign-off measures it.
proc insertion {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc clocked_by {pin clock_name} {
  expr {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]}
}

# The macros' Liberty makes them registers too, so they are taken apart.
set registers {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro} continue
  dict set registers [get_full_name $pin] [insertion $pin]
}

set macros {}
foreach cell [get_cells -filter "ref_name == $macro"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock] && [clocked_by $pin $clock_name]} {
      dict set macros [get_full_name $pin] [insertion $pin]
    }
  }
}

if {![dict size $registers]} {
  error "clock report: no register is clocked by $clock_name"
}
if {[dict size $macros] != 16} {
  error "clock report: [dict size $macros] macro clock pins are clocked by $clock_name, not 16"
}

proc summary {values} {
  set count [llength $values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# The lane registers read the macros and write them, so the macro pins are
# also given against them.
set lanes [dict values [dict filter $registers key g_lane*]]
if {![llength $lanes]} {
  error "clock report: no lane register is clocked by $clock_name"
}

set all_sinks [concat [dict values $registers] [dict values $macros]]
lassign [summary $all_sinks] count mean lowest highest
set skew [expr {$highest - $lowest}]

# ==============================================================================
# Report
# ==============================================================================

set report [open $::env(CLOCK_REPORT) w]
puts $report "Core clock $clock_name at $corner, from [file tail $::env(CLOCK_DEF)] and [file tail $::env(CLOCK_SPEF)] ($spef_date)"
puts $report "Insertion delay in ps, midway between early and late arrival"
puts $report ""
puts $report [format "%-10s %7s %8s %8s %8s" sinks count mean min max]
foreach {label values} [list registers [dict values $registers] macros [dict values $macros] all $all_sinks] {
  puts $report [format "%-10s %7d %8.1f %8.1f %8.1f" $label {*}[summary $values]]
}
puts $report [format "%-10s %7d %8.1f %8.1f %8.1f" lanes {*}[summary $lanes]]
puts $report ""
puts $report [format "%-24s %+8.1f" "macro pins after lanes" \
                [expr {[lindex [summary [dict values $macros]] 1] - [lindex [summary $lanes] 1]}]]
puts $report [format "%-24s %8.1f  limit %6.1f" "largest insertion delay" $highest $max_insertion]
puts $report [format "%-24s %8.1f  limit %6.1f" "skew" $skew $max_skew]
puts $report ""
puts $report "Macro clock pins"
foreach name [lsort -dictionary [dict keys $macros]] {
  puts $report [format "  %-60s %8.1f" $name [dict get $macros $name]]
}
close $report

puts [format "clock %s: insertion mean %.1f min %.1f max %.1f ps, skew %.1f ps" $corner $mean $lowest $highest $skew]

if {$highest > $max_insertion || $skew > $max_skew} {
  error [format "clock report: at %s the insertion delay reaches %.1f ps and the skew %.1f ps, against %.1f and %.1f" \
           $corner $highest $skew $max_insertion $max_skew]
}
