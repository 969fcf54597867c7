# ------------------------------------------------------------------------------
# cts.tcl : core clock tree, macro clock hookup and timing repair
# ------------------------------------------------------------------------------

# Setup is timed at SS, hold at SS and FF.
set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

load_stage detail_place
read_constraints $::env(FLOW_SDC)
set_layer_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The tree is routed on M4 to M7, so its estimate takes M5's values in place of
# the platform's average, which is two and a half times too resistive.
set_wire_rc -clock -layer M5

# ==============================================================================
# Macro clock pins off the tree
# ==============================================================================

# The tree builder would give the macros a tree of their own, which is not
# balanced with the registers. Their clock pins are taken off here and hung on
# the register tree once it is built.
set macro_clock_pins {rclk wclk}
set core_clock_net   [[[$block findBTerm clk] getNet] getName]

# With gated macro clocks the gates' clock pins are taken off in their place.
set macro_gating [expr {[info exists macro_clock_gating] && $macro_clock_gating}]
if {$macro_gating} {
  source [file join [file dirname [info script]] macro_gates.tcl]
  set macro_gates [macro_clock_gates]
  foreach item $macro_gates {
    set iterm [[lindex $item 0] findITerm CLK]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $core_clock_net} {
      error "[[lindex $item 0] getName]/CLK is not on the core clock net $core_clock_net"
    }
    $iterm disconnect
  }
} else {
  foreach inst [macro_instances] {
    foreach pin_name $macro_clock_pins {
      set iterm [$inst findITerm $pin_name]
      set net   [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $core_clock_net} {
        error "[$inst getName]/$pin_name is not on the core clock net $core_clock_net"
      }
      $iterm disconnect
    }
  }
}

# ==============================================================================
# Clock tree
# ==============================================================================

set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==============================================================================
# Macro clock hookup
# ==============================================================================

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc late_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# Nets of the core clock from the port through tree buffers, with the late
# arrival at each driver and its place. Inverted branches and nets behind clock
# gates are left out.
proc ungated_clock_nets {root_net} {
  set found {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set next   [$output getNet]
      if {$next eq "NULL"} continue
      set pin_name "[$inst getName]/Y"
      dict set found [$next getName] [list $next [late_arrival $pin_name] {*}[pin_center $output]]
      lappend queue $next
    }
  }
  return $found
}

proc mean_register_arrival {clock_name} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock_name -edge_triggered] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "no register is clocked by $clock_name"
  }
  expr {$sum / $count}
}

proc nearest_in_time {clock_nets pin_x pin_y delay target} {
  set best      ""
  set best_cost 1e9
  dict for {net_name info} $clock_nets {
    lassign $info net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    if {$distance > $::macro_reach} continue
    set cost [expr {abs($arrival + $delay - $target) + $::wire_cost_per_um * $distance}]
    if {$cost < $best_cost} {
      set best      $net
      set best_cost $cost
    }
  }
  return $best
}

# Each macro gets its own buffer beside its clock pins, because the two pins
# load 50 fF. Its input goes on the tree net whose arrival plus the buffer's
# delay comes nearest the registers' mean, among the nets that end within reach
# of the macro. A second pass corrects the choice with the buffer's delay as
# estimated once it is placed.
set macro_clock_buffer  BUFx12f_ASAP7_75t_SL
set macro_buffer_delay  45.0
set macro_reach         40.0
set wire_cost_per_um    0.5

set target [mean_register_arrival clk]
set clock_nets [ungated_clock_nets [$block findNet $core_clock_net]]
puts [format "macro hookup: mean register arrival %.1f ps, %d ungated tree nets" $target [dict size $clock_nets]]

# Each gate hangs on the tree net whose arrival plus the gate's delay comes
# nearest the registers' mean, among the nets that end within reach of its
# macro, so that the gated macro pin is balanced with the registers. A second
# pass corrects the choice with the gate's delay as estimated in place.
if {$macro_gating} {
  foreach item $macro_gates {
    lassign $item gate macro pin_name
    set clock [$gate findITerm CLK]
    lassign [pin_center $clock] pin_x pin_y
    set net [nearest_in_time $clock_nets $pin_x $pin_y $macro_gate_delay $target]
    if {$net eq ""} {
      error "no ungated clock net ends within $macro_reach um of [$gate getName]"
    }
    $clock connect $net
  }
  estimate_parasitics -placement

  foreach item $macro_gates {
    lassign $item gate macro pin_name
    set clock [$gate findITerm CLK]
    set old   [$clock getNet]
    set delay [expr {[late_arrival [$macro getName]/$pin_name] - [lindex [dict get $clock_nets [$old getName]] 1]}]
    lassign [pin_center $clock] pin_x pin_y
    set net [nearest_in_time $clock_nets $pin_x $pin_y $delay $target]
    if {$net ne $old} {
      $clock disconnect
      $clock connect $net
    }
  }
  estimate_parasitics -placement

  foreach item $macro_gates {
    lassign $item gate macro pin_name
    puts [format "macro hookup: %-52s on %-22s clock arrival %.1f ps" [$macro getName]/$pin_name \
            [[[$gate findITerm CLK] getNet] getName] [late_arrival [$macro getName]/$pin_name]]
  }
} else {
  foreach inst [macro_instances] {
    set name [$inst getName]
    lassign [pin_center [$inst findITerm [lindex $macro_clock_pins 0]]] pin_x pin_y
    set net [nearest_in_time $clock_nets $pin_x $pin_y $macro_buffer_delay $target]
    if {$net eq ""} {
      error "no ungated clock net ends within $macro_reach um of $name"
    }
    foreach pin_name $macro_clock_pins {
      [$inst findITerm $pin_name] connect $net
    }
    insert_buffer \
      -buffer_cell $macro_clock_buffer \
      -load_pins   [lmap pin_name $macro_clock_pins {get_pins $name/$pin_name}] \
      -location    [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name macro_clock_buffer \
      -net_name    macro_clock
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  proc macro_buffer_input {inst} {
    set clock [$inst findITerm [lindex $::macro_clock_pins 0]]
    [[[$clock getNet] getFirstOutput] getInst] findITerm A
  }

  foreach inst [macro_instances] {
    set name   [$inst getName]
    set clock  [$inst findITerm [lindex $macro_clock_pins 0]]
    set iterm  [macro_buffer_input $inst]
    set old    [$iterm getNet]
    set delay  [expr {[late_arrival $name/[lindex $macro_clock_pins 0]] - [lindex [dict get $clock_nets [$old getName]] 1]}]
    lassign [pin_center $clock] pin_x pin_y
    set net [nearest_in_time $clock_nets $pin_x $pin_y $delay $target]
    if {$net ne $old} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  estimate_parasitics -placement

  foreach inst [macro_instances] {
    set name [$inst getName]
    set net  [[macro_buffer_input $inst] getNet]
    puts [format "macro hookup: %-45s on %-22s clock arrival %.1f ps" $name [$net getName] \
            [late_arrival $name/[lindex $macro_clock_pins 0]]]
  }
}

set cts_report $layout_dir/cts_tree.rpt
file delete $cts_report
foreach corner {ss ff} {
  tee -file $cts_report -append [list report_clock_latency -clock clk -corner $corner]
  tee -file $cts_report -append [list report_clock_skew -clock clk -corner $corner]
}

# ==============================================================================
# Scan chains by clock leaf
# ==============================================================================

if {[info exists scan_restitch] && $scan_restitch} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
  estimate_parasitics -placement
}

# ==============================================================================
# Timing repair
# ==============================================================================

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold is repaired with 10 ps to spare, which covers the few picoseconds that
# hold loses when the block is timed flat inside the top.
set hold_margin 10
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
check_placement -verbose
estimate_parasitics -placement

set timing_report $layout_dir/cts_timing.rpt
file delete $timing_report
tee -file $timing_report -append report_design_area
tee -file $timing_report -append report_tns
tee -file $timing_report -append report_wns
tee -file $timing_report -append {report_worst_slack -max}
tee -file $timing_report -append {report_worst_slack -min}
tee -file $timing_report -append [list report_checks -path_delay max \
  -group_path_count $report_paths -fields {slew cap fanout} -digits 1]
tee -file $timing_report -append [list report_checks -path_delay min \
  -group_path_count $report_paths -fields {slew cap fanout} -digits 1]

save_stage cts
