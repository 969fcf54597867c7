# ------------------------------------------------------------------------------
# check_timing_model.tcl : port timing of the flat block or its model
# ------------------------------------------------------------------------------

# Both sides take the hand-off constraints of the corner without their port
# driving cells, as the model was written. The model's delay arcs carry no
# derate and its check arcs carry the block's own, so the constraints' cell
# derate applies to the model as to any cell.

foreach name {PLATFORM_DIR VIEW_SEQ_DIR MODEL_CORNER MODEL_SIDE MODEL_SDC MODEL_NETLIST MODEL_WORK MODEL_TIMING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "model check: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set seq_dir  $::env(VIEW_SEQ_DIR)
set corner   $::env(MODEL_CORNER)
set side     $::env(MODEL_SIDE)
set work     $::env(MODEL_WORK)
source [file join [file dirname [info script]] timing_views.tcl]

if {$side ni {flat model}} {
  error "model check: MODEL_SIDE is $side, not flat or model"
}
set inputs [list $::env(MODEL_SDC) $::env(MODEL_NETLIST)]
if {$side eq "flat"} {
  lappend inputs $::env(MODEL_SPEF)
} else {
  lappend inputs $::env(MODEL_LIB)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "model check: cannot read $file"
  }
}
file mkdir $work

# ==============================================================================
# Design
# ==============================================================================

suppress_msg 1212
foreach lib $kit_libs {
  read_liberty $lib
}

set handle [open $::env(MODEL_NETLIST)]
set netlist [read $handle]
close $handle
if {![regexp {module\s+(\w+)\s*\(} $netlist -> block]} {
  error "model check: $::env(MODEL_NETLIST) holds no module"
}

if {$side eq "flat"} {
  read_verilog $::env(MODEL_NETLIST)
  link_design $block
  read_spef $::env(MODEL_SPEF)
} else {
  read_liberty $::env(MODEL_LIB)

  # Wrapper with the block's own port declarations
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*\w+\s*;} $netlist]
  set names {}
  foreach declaration $declarations {
    regexp {(\w+)\s*;} $declaration -> name
    lappend names $name
  }
  if {![llength $names]} {
    error "model check: no port declarations in $::env(MODEL_NETLIST)"
  }
  set wrapper $work/${block}_model_$corner.v
  set out [open $wrapper w]
  puts $out "module ${block}_model ([join $names {, }]);"
  foreach declaration $declarations {
    puts $out "  [string trim $declaration]"
  }
  puts $out "  $block u_model ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design ${block}_model
}

# ==============================================================================
# Constraints
# ==============================================================================

set handle [open $::env(MODEL_SDC)]
set text   [read $handle]
close $handle
set sdc $work/${side}_$corner.sdc
set out [open $sdc w]
puts -nonewline $out [regsub -all -line {^\s*set_driving_cell\M.*$} $text {}]
close $out

with_output_to_variable messages [list read_sdc $sdc]
set complaints [regexp -all -line -inline {^.*(Warning|Error).*$} $messages]
if {[llength $complaints]} {
  error "model check: reading $sdc gave\n[join $complaints \n]"
}
write_port_timing $::env(MODEL_TIMING)
puts "model check: $side port timing at $corner in $::env(MODEL_TIMING)"
