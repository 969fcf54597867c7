# ------------------------------------------------------------------------------
# load.tcl : kit views and shared procedures of the layout stages
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# A speed grade overrides some settings from a file of its own.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

# ==============================================================================
# Timing corners
# ==============================================================================

# A stage that times hold sets timing_corners to {ss ff} before it sources this
# file. Each Liberty file below is then read once a corner, with the corner's
# name in place of SS, and the macro's typical view serves every corner. Other
# stages read the slow corner alone.
if {![info exists timing_corners]} {
  set timing_corners {}
}
if {[llength $timing_corners]} {
  define_corners {*}$timing_corners
}

proc read_corner_liberty {file} {
  if {![llength $::timing_corners]} {
    read_liberty $file
    return
  }
  foreach corner $::timing_corners {
    read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $file]
  }
}

set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir
set_thread_count $flow_threads

# ==============================================================================
# Kit views
# ==============================================================================

read_lef $tech_lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# Flops and clock gates come in the flavours that synthesis maps them to.
set vt_names {L LVT R RVT SL SLVT}
foreach vt $cell_vts {
  foreach family {AO INVBUF OA SIMPLE} {
    read_corner_liberty [glob $lib_dir/asap7sc7p5t_${family}_[dict get $vt_names $vt]_SS_nldm_*.lib*]
  }
}
foreach vt $flop_vts {
  read_corner_liberty [glob $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names $vt]_SS_nldm_*.lib]
}
read_corner_liberty $lib_dir/$macro_master.lib

# Repairs keep to the cells that synthesis may use.
set_dont_use $::env(DONT_USE)

# ==============================================================================
# Stage databases
# ==============================================================================

proc save_stage {name} {
  write_db  $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc load_stage {name} {
  read_db $::layout_dir/$name.odb
}

# ==============================================================================
# Constraints and parasitics
# ==============================================================================

# The reader only warns about an object that matches nothing, so its messages
# are captured and any such warning stops the stage.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -line -inline {^.*(not found|does nothing|is empty).*$} $messages]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

proc set_layer_parasitics {} {
  source $::rc_script
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend found $inst
    }
  }
  return $found
}
