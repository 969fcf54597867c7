# ------------------------------------------------------------------------------
# macro_gates.tcl : macro clock gates, found by query
# ------------------------------------------------------------------------------

# Read by the layout stages of a release whose settings set macro_clock_gating.

# ==============================================================================
# Queries
# ==============================================================================

set macro_clock_pins {rclk wclk}

# Each macro clock pin with the clock gate that drives it, as a list of
# {gate macro pin_name}
proc macro_clock_gates {} {
  set found {}
  foreach macro [macro_instances] {
    foreach pin_name $::macro_clock_pins {
      set net [[$macro findITerm $pin_name] getNet]
      if {$net eq "NULL"} {
        error "[$macro getName]/$pin_name is unconnected"
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "[$macro getName]/$pin_name is not driven by a clock gate"
      }
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "the gate of [$macro getName]/$pin_name drives other loads"
      }
      lappend found [list [$driver getInst] $macro $pin_name]
    }
  }
  if {[llength $found] != 2 * [llength [macro_instances]]} {
    error "found [llength $found] macro clock gates"
  }
  return $found
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ==============================================================================
# Placement beside the macro clock pins
# ==============================================================================

proc boxes_overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Boxes that a placed gate must not overlap: fixed cells, macros, hard
# blockages and the gates placed so far
proc taken_boxes {} {
  set boxes {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED}} {
      lappend boxes [box_list [$inst getBBox]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [box_list [$blockage getBBox]]
    }
  }
  return $boxes
}

# The row that holds y, with its box and orientation
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend rows $row
    }
  }
  if {![info exists rows]} {
    return {}
  }
  return $rows
}

# Each gate goes into the row at its macro pin's height, at the first free
# sites outward from the macro's pin edge, and is marked firm so that the
# placer builds the enable logic around it. The read and write gates of one
# macro sit side by side.
proc place_macro_gates {} {
  set block [ord::get_db_block]
  set taken [taken_boxes]
  set names [open $::layout_dir/macro_gates.txt w]
  set gate_master [[ord::get_db] findMaster $::macro_gate_master]
  if {$gate_master eq "NULL"} {
    error "no master $::macro_gate_master"
  }
  foreach item [macro_clock_gates] {
    lassign $item gate macro pin_name
    $gate swapMaster $gate_master
    set master [$gate getMaster]
    set width  [$master getWidth]
    lassign [pin_center [$macro findITerm $pin_name]] pin_x pin_y
    set macro_box [$macro getBBox]
    set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]

    set rows [row_at $pin_y]
    set done 0
    foreach row $rows {
      set row_box [$row getBBox]
      set site    [[$row getSite] getWidth]
      set origin  [$row_box xMin]
      if {$outward > 0} {
        set x [expr {$origin + (([$macro_box xMax] - $origin + $site - 1) / $site) * $site}]
      } else {
        set x [expr {$origin + (([$macro_box xMin] - $origin) / $site) * $site - $width}]
      }
      for {set step 0} {$step < 200} {incr step} {
        set box [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
        if {[lindex $box 0] >= [$row_box xMin] && [lindex $box 2] <= [$row_box xMax]} {
          set free 1
          foreach other $taken {
            if {[boxes_overlap $box $other]} {
              set free 0
              break
            }
          }
          if {$free} {
            $gate setOrient [$row getOrient]
            $gate setLocation $x [$row_box yMin]
            $gate setPlacementStatus FIRM
            lappend taken $box
            set done 1
            break
          }
        }
        set x [expr {$x + $outward * $site}]
      }
      if {$done} break
    }
    if {!$done} {
      error "no free sites beside [$macro getName]/$pin_name for [$gate getName]"
    }
    set distance [expr {(abs([lindex $box 0] + $width / 2 - $pin_x) + abs(([lindex $box 1] + [lindex $box 3]) / 2 - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    puts [format "macro gate: %-52s at %s/%s, %.2f um from the pin" [$gate getName] [$macro getName] $pin_name $distance]
    puts $names [string map {\\ ""} [$gate getName]]
  }
  close $names
}

# ==============================================================================
# Ideal latency of the gates before the tree
# ==============================================================================

# The tree reaches a gate's clock pin one gate delay before the macro pin,
# which it balances with the registers. With ideal clocks both would arrive
# at zero, so the gates' clock pins are given that delay as a negative
# latency, and the enable paths are timed as they will be after the tree.
proc set_macro_gate_latency {} {
  foreach item [macro_clock_gates] {
    set gate [lindex $item 0]
    set_clock_latency [expr {-$::macro_gate_delay}] [get_pins [$gate getName]/CLK]
  }
}
