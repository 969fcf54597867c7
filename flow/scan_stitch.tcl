# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Netlist tracing
# ==============================================================================

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a pin back through buffers, inverters and clock gates to a port or
# to the first cell of any other kind.
proc trace_back {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return [list $kind $driver]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs [signal_inputs $inst]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {none {}}
}

# ==============================================================================
# Flops by clock domain
# ==============================================================================

set domains {clk ring_clk}
foreach domain $domains {
  set flops($domain) {}
}
set flop_domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [trace_back [$inst findITerm CLK]] kind root
  if {$kind ne "port" || $root ni $domains} {
    error "clock of [$inst getName] does not trace back to clk or ring_clk"
  }
  lappend flops($root) $inst
  dict set flop_domain $inst $root
}

# A flop whose data comes straight from a reset port or from a flop of the
# other domain is the first stage of a synchronizer. A chain never ends on
# one, because the crossing check flags a port driven by such a stage.
proc first_stage {inst} {
  lassign [trace_back [$inst findITerm D]] kind source
  if {$kind eq "port"} {
    return [expr {$source in {rst_n ring_rst_n}}]
  }
  if {$kind eq "cell" && [string match SDFH* [[$source getMaster] getName]]} {
    return [expr {[dict get $::flop_domain $source] ne [dict get $::flop_domain $inst]}]
  }
  return 0
}

proc chain_end_allowed {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    return 0
  }
  expr {![first_stage $inst]}
}

# ==============================================================================
# Chain order
# ==============================================================================

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine over bands of rows, from south to north
proc serpentine {insts} {
  set band [expr {round($::scan_band_height * $::dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc finish_chain {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[chain_end_allowed [lindex $order $index]]} {
      set last [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $last]]
    }
  }
  error "no flop of the chain may end it"
}

proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lindex [$bterm getFirstPinLocation] 1
}

# Clock-domain chains take vertical strips of equal flop count, west to east,
# in the order of their scan inputs along the south edge.
set clock_ports {}
for {set chain 0} {$chain < $scan_clock_chains} {incr chain} {
  lappend clock_ports [list $chain [port_x scan_in\[$chain\]]]
}
set chain_by_x [lmap item [lsort -integer -index 1 $clock_ports] {lindex $item 0}]

set by_x {}
foreach inst $flops(clk) {
  lappend by_x [list [lindex [center $inst] 0] [$inst getName] $inst]
}
set by_x [lmap item [lsort -integer -index 0 [lsort -index 1 $by_x]] {lindex $item 2}]

set count [llength $by_x]
set start 0
for {set strip 0} {$strip < $scan_clock_chains} {incr strip} {
  set size  [expr {$count / $scan_clock_chains + ($strip < $count % $scan_clock_chains)}]
  set chain [lindex $chain_by_x $strip]
  set chains($chain) [finish_chain [serpentine [lrange $by_x $start [expr {$start + $size - 1}]]]]
  incr start $size
}

set ring_chain $scan_clock_chains
set chains($ring_chain) [finish_chain [serpentine $flops(ring_clk)]]

# ==============================================================================
# Stitching
# ==============================================================================

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc connect_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_tie $old
  }
  $bterm connect $net
}

# Removes a constant net left without loads, and its tie cell
proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

set total_chains [expr {$scan_clock_chains + $scan_ring_chains}]
set report [open $layout_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $total_chains} {incr chain} {
  set scan_in  scan_in\[$chain\]
  set scan_out scan_out\[$chain\]

  set in_bterm [$block findBTerm $scan_in]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $in_bterm connect $net
  }

  foreach inst $chains($chain) {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }
  connect_port $scan_out $net

  set domain [dict get $flop_domain [lindex $chains($chain) 0]]
  puts $report "chain $chain $domain [llength $chains($chain)] $scan_in $scan_out"
  foreach inst $chains($chain) {
    puts $report "  [$inst getName]"
  }
}
close $report

remove_dead_tie [$block findNet scan_si_tie]

# ==============================================================================
# Balance
# ==============================================================================

set lengths {}
for {set chain 0} {$chain < $scan_clock_chains} {incr chain} {
  lappend lengths [llength $chains($chain)]
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > (1.0 + $scan_max_imbalance) * $shortest} {
  error "clk chains range from $shortest to $longest flops"
}
puts "scan chains: clk $lengths, ring_clk [llength $chains($ring_chain)]"

save_stage scan_stitch
