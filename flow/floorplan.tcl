# ------------------------------------------------------------------------------
# floorplan.tcl : outline, macro tiles, rows, taps and pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design $design_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Outline
# ==============================================================================

lassign $die_area  die_left die_bottom die_right die_top
lassign $core_area core_left core_bottom core_right core_top
set die_width   [expr {$die_right - $die_left}]
set die_height  [expr {$die_top - $die_bottom}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > $max_aspect_ratio} {
  error "core aspect ratio [format %.3f $aspect] exceeds $max_aspect_ratio"
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (fixed)" \
        $die_width $die_height $core_width $core_height]
puts [format "outline: cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
        $cell_area $macro_area [expr {100 * $utilization}]]

if {$utilization > $max_utilization} {
  error [format "the netlist no longer fits the frozen outline: utilization %.2f%%, above %.0f%%" \
           [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}
if {abs($utilization - $target_utilization) > $target_tolerance} {
  puts [format "outline: warning, utilization %.2f%% is more than %.0f point off the %.0f%% target" \
          [expr {100 * $utilization}] [expr {100 * $target_tolerance}] [expr {100 * $target_utilization}]]
}

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ==============================================================================
# Macro tiles
# ==============================================================================

# Lane-pair tile j holds macro j of group 0, turned so its pins face east,
# then lanes 2j and 2j+1, then macro j of group 1 with its pins facing west.
# Tiles 0 and 1 form the west half and tiles 2 and 3 the east half, so the two
# middle macro columns stand back to back.
set macros [macro_instances]
if {[llength $macros] != 8} {
  error "expected 8 instances of $macro_master, found [llength $macros]"
}

set tiles {}
foreach inst $macros {
  set name [$inst getName]
  regsub -all {1r1w|\d+x\d+} $name {} stripped
  set numbers [regexp -all -inline {\d+} $stripped]
  if {[llength $numbers] != 2} {
    error "cannot read group and index from macro instance $name"
  }
  lassign $numbers group index
  if {$group > 1 || $index > 3 || [dict exists $tiles $group,$index]} {
    error "macro instance $name gives group $group index $index, which is out of range or taken"
  }
  dict set tiles $group,$index $inst
}

set macro_master_db [[lindex $macros 0] getMaster]
set macro_width     [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height    [expr {[$macro_master_db getHeight] / double($dbu)}]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# The block sits at the core centre unless the settings move it by
# macro_block_offset (x and y in um).
if {![info exists macro_block_offset]} {
  set macro_block_offset {0 0}
}
lassign $macro_block_offset block_offset_x block_offset_y

set block_width  [expr {4 * $macro_width + 2 * $lane_channel_width}]
set block_height [expr {2 * $macro_height + $macro_stack_gap}]
set block_x [snap [expr {$core_left + ($core_width - $block_width) / 2 + $block_offset_x}] $placement_grid_x]
set block_y [snap [expr {$core_bottom + ($core_height - $block_height) / 2 + $block_offset_y}] $placement_grid_y]

# A column of unmirrored macros starts at a track step plus the pin offset, a
# mirrored one on the step (see settings.tcl). Column 2 follows column 1 by the
# back gap alone, which lands it on its step for this macro and gap.
lassign $macro_orientations group_orientation(0) group_orientation(1)
foreach group {0 1} {
  set track_offset($group) [expr {$group_orientation($group) in {R0 MX} ? $macro_r0_offset : 0.0}]
}
set column_x(0) [expr {[snap $block_x $macro_track_step] + $track_offset(0)}]
set column_x(1) [expr {[snap_up [expr {$column_x(0) + $macro_width + $lane_channel_width}] $macro_track_step] + $track_offset(1)}]
set column_x(2) [expr {$column_x(1) + $macro_width + $macro_back_gap}]
set column_x(3) [expr {[snap_up [expr {$column_x(2) + $macro_width + $lane_channel_width}] $macro_track_step] + $track_offset(1)}]
foreach column {0 1 2 3} {
  set column_x($column) [expr {round($column_x($column) * $dbu) / double($dbu)}]
}

set west_room [expr {$column_x(0) - $core_left - $macro_row_halo_x}]
set east_room [expr {$core_right - $column_x(3) - $macro_width - $macro_row_halo_x}]
foreach {side room} [list west $west_room east $east_room] {
  if {$room < $min_row_length} {
    error [format "rows %s of the macro block are %.2f um long, below %.2f um" $side $room $min_row_length]
  }
}
if {$block_y < $core_bottom || $block_y + $block_height > $core_top} {
  error [format "the macro block at y %.3f to %.3f um leaves the core" $block_y [expr {$block_y + $block_height}]]
}

foreach index {0 1 2 3} {
  set half [expr {$index / 2}]
  set y    [expr {$block_y + ($index % 2) * ($macro_height + $macro_stack_gap)}]
  place_macro -macro_name [[dict get $tiles 0,$index] getName] \
    -location [list $column_x([expr {2 * $half}]) $y] -orientation $group_orientation(0) -exact
  place_macro -macro_name [[dict get $tiles 1,$index] getName] \
    -location [list $column_x([expr {2 * $half + 1}]) $y] -orientation $group_orientation(1) -exact
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %-45s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ==============================================================================
# Keep-outs
# ==============================================================================

# Hard blockages over the halo of each macro keep the global placer out of the
# rows that tapcell cuts there.
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($macro_row_halo_x * $dbu)}] \
    [expr {[$box yMin] - round($macro_row_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_row_halo_x * $dbu)}] \
    [expr {[$box yMax] + round($macro_row_halo_y * $dbu)}]
}

# ==============================================================================
# Rows and taps
# ==============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_row_halo_x \
  -halo_width_y   $macro_row_halo_y \
  -row_min_width  $min_row_length

# ==============================================================================
# Pins
# ==============================================================================

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Pin shape of the layer's least area, and the track nearest to a position
proc pin_size {layer_name along} {
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set width  [$layer getWidth]
  set length [expr {max(2 * $width, 2 * (([$layer getArea] + 2 * $width - 1) / (2 * $width)))}]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set size   [list [expr {$width / double($dbu)}] [expr {$length / double($dbu)}]]
  expr {$along eq "x" ? [lreverse $size] : $size}
}

proc nearest_track {layer_name axis position} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($position * $dbu)}]
  set best   [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  expr {$best / double($dbu)}
}

# Stream pins go in bus order over the middle of their edge, alternating
# between the stream layers.
proc place_stream_pins {names x low high} {
  set step   [expr {($high - $low) / [llength $names]}]
  set layers $::stream_pin_layers
  set index  0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set size  [pin_size $layer x]
    set y     [nearest_track $layer y [expr {$low + ($index + 0.5) * $step}]]
    set edge  [expr {$x == 0 ? [lindex $size 0] / 2 : $x - [lindex $size 0] / 2}]
    place_pin -pin_name $name -layer $layer -location [list $edge $y] -pin_size $size
    incr index
  }
}

set stream_span [expr {$stream_pin_share * $core_height}]
set stream_low  [expr {$die_height / 2 - $stream_span / 2}]
set stream_high [expr {$die_height / 2 + $stream_span / 2}]
place_stream_pins [ports_matching s_axis_*] 0 $stream_low $stream_high
place_stream_pins [ports_matching m_axis_*] $die_width $stream_low $stream_high

# Clock entry at the middle of the south edge
set clock_size [pin_size $clock_pin_layer y]
place_pin -pin_name clk -layer $clock_pin_layer \
  -location [list [nearest_track $clock_pin_layer x [expr {$die_width / 2}]] [expr {[lindex $clock_size 1] / 2}]] \
  -pin_size $clock_size

set south_pins {}
foreach pattern {ring_* scan_* rst_n} {
  lappend south_pins {*}[ports_matching $pattern]
}
# The pin placer spreads the south pins by the netlist, so a netlist built for
# another clock would move them. A grade that must drop into release 1.0's
# place takes them from 1.0's floorplan DEF, named in PIN_REFERENCE.
proc reference_pins {def_file names} {
  set handle [open $def_file]
  set text   [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] ||
      ![regexp {\nPINS \d+ ;(.*)\nEND PINS} $text -> section]} {
    error "$def_file has no units or no PINS section"
  }
  set pins {}
  set pattern {- (\S+) \+ NET \S+[^;]*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  foreach {-> name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $section] {
    dict set pins $name [list $layer \
      [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]] \
      [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]]
  }
  foreach name $names {
    if {![dict exists $pins $name]} {
      error "pin $name is not placed in $def_file"
    }
    lassign [dict get $pins $name] layer location size
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
  puts "pins: [llength $names] south pins placed as in $def_file"
}

if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
  reference_pins $::env(PIN_REFERENCE) $south_pins
} else {
  set_io_pin_constraint -pin_names $south_pins -region bottom:*
  place_pins \
    -hor_layers $stream_pin_layers \
    -ver_layers $south_pin_layers \
    -exclude    top:* \
    -exclude    left:* \
    -exclude    right:*
}

save_stage floorplan
