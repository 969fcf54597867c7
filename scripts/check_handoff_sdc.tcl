# ------------------------------------------------------------------------------
# check_handoff_sdc.tcl : hand-off constraints read stand-alone
# ------------------------------------------------------------------------------

# Any warning while the constraints are read fails the check, so that a name
# which matches nothing cannot pass.

foreach name {PLATFORM_DIR VIEW_SEQ_DIR CHECK_CORNER CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hand-off constraint check: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set seq_dir  $::env(VIEW_SEQ_DIR)
set corner   $::env(CHECK_CORNER)
set sdc      $::env(CHECK_SDC)
source [file join [file dirname [info script]] timing_views.tcl]

foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc] {
  if {![file readable $file]} {
    error "hand-off constraint check: cannot read $file"
  }
}

# ==============================================================================
# Stand-alone
# ==============================================================================

set handle [open $sdc]
set commands [regsub -all -line {^\s*#.*$} [read $handle] {}]
close $handle
foreach word {source at_mean_arrival mean_clock_arrival -reference_pin /opt/} {
  if {[string first $word $commands] >= 0} {
    error "hand-off constraint check: $sdc uses '$word' outside a comment"
  }
}

# ==============================================================================
# Design
# ==============================================================================

suppress_msg 1212
foreach lib $kit_libs {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "otter_cre"}]
read_spef $::env(CHECK_SPEF)

# ==============================================================================
# Constraints
# ==============================================================================

if {[catch {with_output_to_variable messages [list read_sdc $sdc]} error]} {
  error "hand-off constraint check: $sdc does not read: $error"
}
set complaints [regexp -all -line -inline {^.*(Warning|Error).*$} $messages]
if {[llength $complaints]} {
  error "hand-off constraint check: reading $sdc gave\n[join $complaints \n]"
}
if {![llength [all_clocks]]} {
  error "hand-off constraint check: $sdc defines no clock"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "hand-off constraint check: $sdc leaves [get_name $clock] ideal"
  }
}

write_port_slacks $::env(CHECK_SLACKS)
puts "hand-off constraint check: $sdc read cleanly at $corner"
