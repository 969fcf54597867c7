# ------------------------------------------------------------------------------
# views.tcl : abstract, timing model and parasitics of one corner
# ------------------------------------------------------------------------------

# One session a corner: with several corners loaded, the fast model would take
# the slow clock-to-output. The Liberty files that load.tcl names at SS are
# read at this session's corner instead.
set view_corner $::env(VIEW_CORNER)
if {$view_corner ni {SS TT FF}} {
  error "VIEW_CORNER is $view_corner, not one of SS, TT and FF"
}
rename read_liberty read_liberty_single
proc read_liberty {file} {
  read_liberty_single [string map [list _SS_ _${::view_corner}_] $file]
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename read_liberty_single read_liberty

set final_dir $::env(FINAL_DIR)
read_db $final_dir/$design_name.odb

# ==============================================================================
# Constraints
# ==============================================================================

# The models are timed without the port driving cell, which names the slow
# library and would be counted into every arc.
source [file join [file dirname [info script]] .. scripts sdc_text.tcl]
set text [sdc_text $::env(FUNC_SDC)]
set view_sdc $layout_dir/views_$view_corner.sdc
set target  [open $view_sdc w]
puts -nonewline $target [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
close $target

set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
set_layer_parasitics

# ==============================================================================
# Parasitics
# ==============================================================================

# Sign-off's extraction of this corner where it exists, else the router's.
set signoff_spef $::env(VIEW_PARASITICS)/$view_corner.spef
set spef         $final_dir/${design_name}_$view_corner.spef
if {[file exists $signoff_spef]} {
  # The copy keeps the source's date, which make would take as out of date.
  file copy -force $signoff_spef $spef
  file mtime $spef [clock seconds]
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ==============================================================================
# Views
# ==============================================================================

write_timing_model \
  -library_name ${design_name}_$view_corner \
  -cell_name    $design_name \
  $final_dir/${design_name}_$view_corner.lib

# The abstract does not depend on the corner, so the slow session writes it.
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $final_dir/$design_name.lef
}
