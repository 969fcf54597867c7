# ------------------------------------------------------------------------------
# timing_views.tcl : kit views and port timing of hand-off checks
# ------------------------------------------------------------------------------

# The caller sets platform, seq_dir and corner, then reads kit_lefs (layout
# sessions only) and kit_libs. The procedures work in openroad and in sta.

if {$corner ni {SS TT FF}} {
  error "corner is $corner, not one of SS, TT and FF"
}

# ==============================================================================
# Kit views
# ==============================================================================

set kit_macro [expr {[info exists ::env(MACRO_MASTER)] ? $::env(MACRO_MASTER) : "fakeregfile_128x64"}]
set kit_lefs  [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
  lappend kit_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend kit_lefs $platform/lef/$kit_macro.lef

# Liberty of the corner, in the releases of the slow one. The sequential cells
# come from seq_dir, where the clock gates' arcs have no 'when' condition.
set kit_libs {}
foreach vt_name {LVT SLVT RVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set slow [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt_name}_SS_nldm_*.lib*]
    if {[llength $slow] != 1} {
      error "no single slow Liberty file of $family $vt_name in $platform/lib/NLDM"
    }
    set lib [string map [list _SS_ _${corner}_] [lindex $slow 0]]
    if {$family eq "SEQ"} {
      set lib $seq_dir/[file tail $lib]
    }
    lappend kit_libs $lib
  }
}
lappend kit_libs $platform/lib/NLDM/$kit_macro.lib

foreach file [concat $kit_lefs $kit_libs] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# ==============================================================================
# Port timing
# ==============================================================================

# Signal ports other than clock sources, by name
proc data_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach object [get_ports *] {
    set name [get_full_name $object]
    if {$name ni $clock_ports && [get_property $object direction] in {input output}} {
      dict set found $name $object
    }
  }
  lsort -dictionary -stride 2 -index 0 $found
}

# A time in ps with three decimals, or INF where nothing is timed
proc ps {time} {
  if {[catch {format %.3f $time} text] || [string match -nocase *inf* $text] || abs($text) > 1e9} {
    return INF
  }
  return $text
}

proc constant {object} {
  expr {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}}
}

# Each data port's worst setup and hold slack, one line a port, in ps. A port
# that is held constant or has no timed path reads INF.
proc write_port_slacks {file} {
  set out [open $file w]
  puts $out [join {port direction setup_slack hold_slack} \t]
  foreach {port object} [data_ports] {
    set row [list $port [get_property $object direction]]
    foreach property {slack_max slack_min} {
      lappend row [expr {[constant $object] ? "INF" : [ps [get_property $object $property]]}]
    }
    puts $out [join $row \t]
  }
  close $out
}

# Each data port's worst setup and hold path, one line a port: slack and the
# port's own figure, in ps. The figure is what the port itself takes from the
# budget, so that a model and the flat netlist can be held to each other: the
# setup or hold time of an input against its clock port, the late or early
# clock-to-output time of an output.
proc port_figure {end direction side} {
  set arrival [$end data_arrival_time]
  if {$direction eq "output"} {
    return [sta::time_sta_ui $arrival]
  }
  set start   [[lindex [get_property $end points] 0] arrival]
  set latency [$end target_clk_delay]
  set margin  [$end margin]
  if {$side eq "max"} {
    set figure [expr {$arrival - $start + $margin - $latency}]
  } else {
    set figure [expr {$latency + $margin - ($arrival - $start)}]
  }
  sta::time_sta_ui $figure
}

proc write_port_timing {file} {
  set out [open $file w]
  puts $out [join {port direction setup_slack hold_slack setup_figure hold_figure} \t]
  foreach {port object} [data_ports] {
    set direction [get_property $object direction]
    set row [list $port $direction]
    set figures {}
    foreach side {max min} {
      set options [expr {$direction eq "output" ? [list -to $object] : [list -from $object]}]
      set ends [sta::find_timing_paths {*}$options -path_delay $side -group_path_count 1 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {![llength $ends] || [constant $object]} {
        lappend row INF
        lappend figures INF
        continue
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[$end slack] < [$worst slack]} { set worst $end }
      }
      lappend row [ps [sta::time_sta_ui [$worst slack]]]
      lappend figures [ps [port_figure $worst $direction $side]]
    }
    puts $out [join [concat $row $figures] \t]
  }
  close $out
}
