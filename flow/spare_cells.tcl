# ------------------------------------------------------------------------------
# spare_cells.tcl : spare gate clusters for metal-only ECOs
# ------------------------------------------------------------------------------
# Sourced by detail_place.tcl after legalization, when the settings hold a
# spare plan.

# ==============================================================================
# Spare masters
# ==============================================================================

# Spares are LVT or RVT gates that synthesis may also use. A flop would stand
# outside the scan chains, and an SLVT cell would count against the SLVT share.
set spare_masters {}
foreach {master_name count} [concat $spare_mix [list $spare_tie_cell 1]] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell $master_name is in no library"
  }
  if {![regexp {_ASAP7_75t_[LR]$} $master_name]} {
    error "spare cell $master_name is neither LVT nor RVT"
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master_name]} {
      error "spare cell $master_name matches the dont-use pattern $pattern"
    }
  }
  if {[$master isSequential] || [llength [get_lib_cells -quiet */$master_name]] == 0} {
    error "spare cell $master_name is sequential or has no timing view"
  }
  dict set spare_masters $master_name $master
}
if {[[dict get $spare_masters $spare_tie_cell] getType] ne "CORE_TIELOW"} {
  error "spare tie cell $spare_tie_cell does not tie low"
}

# A plan with spare flops takes the scan flop that the scan stage swaps in, so
# the flops join the chains like every other register.
set spare_flops_planned [info exists spare_flop_master]
if {$spare_flops_planned} {
  set master [[ord::get_db] findMaster $spare_flop_master]
  if {$master eq "NULL" || ![$master isSequential] || ![regexp {^SDFH} $spare_flop_master]} {
    error "spare flop $spare_flop_master is not a scan flop of the kit"
  }
  if {![regexp {_ASAP7_75t_[LR]$} $spare_flop_master]} {
    error "spare flop $spare_flop_master is neither LVT nor RVT"
  }
  dict set spare_masters $spare_flop_master $master
}

# ==============================================================================
# Logic per bin
# ==============================================================================

# Every placed cell counts once, and a cell that matches spare_focus counts
# spare_focus_weight times.
set core        [$block getCoreArea]
set bin_size    [expr {round($spare_bin_size * $dbu)}]
set bin_columns [expr {int(ceil(double([$core dx]) / $bin_size))}]
set bin_rows    [expr {int(ceil(double([$core dy]) / $bin_size))}]

set bin_weight  [dict create]
set bin_members [dict create]
set total_weight 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$inst getPlacementStatus] ne "PLACED"} continue
  set weight 1
  foreach pattern $spare_focus {
    if {[string match $pattern [$inst getName]]} {
      set weight $spare_focus_weight
      break
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($bin_columns - 1, ($x - [$core xMin]) / $bin_size)}]
  set row    [expr {min($bin_rows - 1, ($y - [$core yMin]) / $bin_size)}]
  dict incr bin_weight "$row $column" $weight
  dict lappend bin_members "$row $column" [list $x $y $weight]
  incr total_weight $weight
}

# ==============================================================================
# Clusters per bin
# ==============================================================================

# Largest remainder: each bin gets the whole part of its share of the clusters,
# and the bins with the largest fractions take the rest.
set bin_clusters [dict create]
set remainders {}
set given 0
dict for {bin weight} $bin_weight {
  set share [expr {double($spare_clusters) * $weight / $total_weight}]
  dict set bin_clusters $bin [expr {int($share)}]
  incr given [expr {int($share)}]
  lappend remainders [list $bin [expr {$share - int($share)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_clusters - $given - 1}]] {
  dict incr bin_clusters [lindex $item 0]
}

# A bin with several clusters is cut along its wider spread of cells into parts
# of equal weight. Each cluster starts at the cell nearest its part's centroid,
# so that no target falls on a macro or its keep-out.
proc nearest_member {members x y} {
  set best {}
  set best_distance Inf
  foreach member $members {
    set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
    if {$distance < $best_distance} {
      set best          [lrange $member 0 1]
      set best_distance $distance
    }
  }
  return $best
}

set targets {}
foreach bin [lsort -dictionary [dict keys $bin_clusters]] {
  set count [dict get $bin_clusters $bin]
  if {!$count} continue
  set members [dict get $bin_members $bin]
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set members [lsort -integer -index $axis $members]
  set weight  [dict get $bin_weight $bin]
  set running 0
  set parts   {}
  foreach member $members {
    lassign $member x y member_weight
    set part [expr {min($count - 1, $count * $running / $weight)}]
    dict lappend parts $part $member
    incr running $member_weight
  }
  dict for {part part_members} $parts {
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach member $part_members {
      lassign $member x y member_weight
      set sum_x [expr {$sum_x + $member_weight * $x}]
      set sum_y [expr {$sum_y + $member_weight * $y}]
      set sum_weight [expr {$sum_weight + $member_weight}]
    }
    lappend targets [nearest_member $part_members [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
  }
}
if {[llength $targets] != $spare_clusters} {
  error "spare plan gives [llength $targets] cluster places for $spare_clusters clusters"
}

# Ring flops go to the clusters nearest the middle of the cells that match
# spare_ring_focus, the ring node and the ring end of the register file.
set ring_clusters {}
if {$spare_flops_planned} {
  set sum_x 0.0
  set sum_y 0.0
  set focus_count 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach pattern $spare_ring_focus {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr focus_count
        break
      }
    }
  }
  if {!$focus_count} {
    error "no placed cell matches the ring focus $spare_ring_focus"
  }
  set ring_x [expr {$sum_x / $focus_count}]
  set ring_y [expr {$sum_y / $focus_count}]
  set by_distance {}
  set cluster 0
  foreach target $targets {
    lassign $target x y
    lappend by_distance [list $cluster [expr {abs($x - $ring_x) + abs($y - $ring_y)}]]
    incr cluster
  }
  foreach item [lrange [lsort -real -index 1 $by_distance] 0 [expr {$spare_ring_clusters - 1}]] {
    lappend ring_clusters [lindex $item 0]
  }
  puts [format "spares: ring node cells centred at %.2f %.2f um, ring flops in clusters %s" \
          [expr {$ring_x / $dbu}] [expr {$ring_y / $dbu}] [lsort -integer $ring_clusters]]
}

# ==============================================================================
# Cells and tie nets
# ==============================================================================

# One tie cell a cluster holds every spare input low. An ECO takes a constant 0
# from that net and a constant 1 from a spare inverter of the cluster.
proc output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return $mterm
    }
  }
  error "[$master getName] has no output"
}

proc make_spare {name master_name} {
  set inst [odb::dbInst_create $::block [dict get $::spare_masters $master_name] $name]
  if {$inst eq "NULL"} {
    error "instance $name cannot be made"
  }
  lappend ::spare_insts $inst
  return $inst
}

set spare_insts {}
set spare_flops {}
set tie_nets    {}
set wanted      [dict create]
set spare_tags  [dict create]
set cluster     0
foreach target $targets {
  set tag  [format "%s%02d" $spare_prefix $cluster]
  set tie  [make_spare ${tag}_tie $spare_tie_cell]
  set low  [odb::dbNet_create $block ${tag}_low]
  lappend tie_nets $low
  [$tie findITerm [[output_mterm [$tie getMaster]] getName]] connect $low

  set cells [list $tie]
  set index [dict create]
  foreach {master_name count} $spare_mix {
    regexp {^([A-Z]+[0-9]*)} $master_name -> function
    set function [string tolower $function]
    for {set copy 0} {$copy < $count} {incr copy} {
      dict incr index $function
      set inst [make_spare ${tag}_${function}_[expr {[dict get $index $function] - 1}] $master_name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }

  # Spare flops take D from the tie net and their clock from the clock's
  # port net, so that the tree clocks them. SI, QN and SE are joined to a
  # chain once they are placed.
  if {$spare_flops_planned} {
    set domains [lrepeat $spare_clk_flops clk]
    if {$cluster in $ring_clusters} {
      lappend domains {*}[lrepeat $spare_ring_flops ring_clk]
    }
    set flop_index [dict create]
    foreach domain $domains {
      set kind [expr {$domain eq "clk" ? "flop" : "ring_flop"}]
      dict incr flop_index $kind
      set inst [make_spare ${tag}_${kind}_[expr {[dict get $flop_index $kind] - 1}] $spare_flop_master]
      [$inst findITerm D] connect $low
      set clock_net [[$block findBTerm $domain] getNet]
      if {$clock_net eq "NULL"} {
        error "clock port $domain has no net"
      }
      [$inst findITerm CLK] connect $clock_net
      lappend spare_flops [list $inst $domain]
      lappend cells $inst
    }
  }

  foreach inst $cells {
    dict set spare_tags [$inst getName] $tag
  }

  # The cluster is laid out as one run of cells centred on its target, and
  # the legalizer puts each cell on the nearest free sites.
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  lassign $target x y
  set x [expr {$x - $width / 2}]
  set y [expr {$y - [[$tie getMaster] getHeight] / 2}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set wanted [$inst getName] [list $x $y]
    incr x [[$inst getMaster] getWidth]
  }
  incr cluster
}
global_connect

# ==============================================================================
# Legalization
# ==============================================================================

# Every other cell is locked, so the placement of the logic stays exactly as
# the legalizer left it, and the spares take free sites around it.
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string first $spare_prefix [$inst getName]] != 0} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

set moved_most 0
set spread_most 0
set clusters_box [dict create]
foreach inst $spare_insts {
  lassign [dict get $wanted [$inst getName]] want_x want_y
  lassign [$inst getLocation] x y
  set moved_most [expr {max($moved_most, abs($x - $want_x) + abs($y - $want_y))}]
  set tag [dict get $spare_tags [$inst getName]]
  set box [$inst getBBox]
  if {[dict exists $clusters_box $tag]} {
    lassign [dict get $clusters_box $tag] left bottom right top
    dict set clusters_box $tag [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                                     [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set clusters_box $tag [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {tag box} $clusters_box {
  lassign $box left bottom right top
  set spread_most [expr {max($spread_most, $right - $left, $top - $bottom)}]
  puts [format "spares: cluster %s at %.2f %.2f um, %.2f x %.2f um" $tag \
          [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
          [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}]]
}
puts [format "spares: legalized at most %.2f um from their targets, clusters at most %.2f um across" \
        [expr {$moved_most / double($dbu)}] [expr {$spread_most / double($dbu)}]]

# ==============================================================================
# Fixing and checks
# ==============================================================================

# Fixed and untouchable, so that no later placement, resizing or repair
# moves, uses or removes a spare or its tie net.
# Spare flops stay free of the mark: the tree must connect their clock pins
# and the hold repair may buffer their scan inputs.
set flop_names [lmap item $spare_flops {[lindex $item 0] getName}]
foreach inst $spare_insts {
  $inst setPlacementStatus FIRM
  if {[$inst getName] ni $flop_names} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set intruders 0
foreach inst $spare_insts {
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    if {[$box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$box xMax] &&
        [$box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$box yMax]} {
      puts "spares: [$inst getName] lies in a macro keep-out"
      incr intruders
    }
  }
}
if {$intruders} {
  error "$intruders spare cells lie in macro keep-outs"
}

tee -variable placement_messages {check_placement -verbose}
if {[regexp -nocase {violation|fail|error} $placement_messages]} {
  error "placement with spares: $placement_messages"
}

set mix {}
set spare_area 0.0
foreach {master_name count} $spare_mix {
  lappend mix "[expr {$count * $spare_clusters}] [regsub {_ASAP7_75t_[LR]$} $master_name {}]"
}
if {[llength $spare_flops]} {
  lappend mix "[llength $spare_flops] [regsub {_ASAP7_75t_[LR]$} $spare_flop_master {}]"
}
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tie_count [llength $tie_nets]
puts [format "spares: %d cells (mix %s), %d tie cells, area %.1f um2" \
        [expr {[llength $spare_insts] - $tie_count}] [join $mix {, }] $tie_count $spare_area]

# ==============================================================================
# Spare flops in the scan chains
# ==============================================================================

# Each spare flop joins the chain of its clock domain next to the nearest
# chain flop, after it or, where that flop ends its chain, before it, so that
# every chain keeps its last flop. A chain report with the spares in place is
# written beside the stitch stage's.
if {[llength $spare_flops]} {
  set report [open $layout_dir/scan_chains.rpt]
  set chain_names {}
  foreach line [split [read $report] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain domain length scan_in scan_out]} {
      lappend chain_names $chain
      set chain_header($chain) [list $domain $scan_in $scan_out]
      set chain_flops($chain) {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan flop $name of chain $chain is not in the database"
      }
      lappend chain_flops($chain) $inst
    }
  }
  close $report

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  foreach item $spare_flops {
    lassign $item spare domain
    lassign [centre $spare] spare_x spare_y
    set best {}
    set best_distance Inf
    foreach chain $chain_names {
      if {[lindex $chain_header($chain) 0] ne $domain} continue
      set index 0
      foreach inst $chain_flops($chain) {
        lassign [centre $inst] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$distance < $best_distance} {
          set best [list $chain $index]
          set best_distance $distance
        }
        incr index
      }
    }
    if {![llength $best]} {
      error "no scan chain of domain $domain for spare flop [$spare getName]"
    }
    lassign $best chain index
    set flops $chain_flops($chain)
    if {$index == [llength $flops] - 1} {
      incr index -1
    }
    set previous [lindex $flops $index]
    set next     [lindex $flops [expr {$index + 1}]]

    set next_si [$next findITerm SI]
    set scan_net [$next_si getNet]
    $next_si disconnect
    [$spare findITerm SI] connect $scan_net
    set spare_net [odb::dbNet_create $block "[$spare getName]_scan_qn"]
    [$spare findITerm QN] connect $spare_net
    $next_si connect $spare_net
    [$spare findITerm SE] connect [[$previous findITerm SE] getNet]
    set chain_flops($chain) [linsert $flops [expr {$index + 1}] $spare]
    puts [format "spares: %s joins chain %d after %s, %.2f um away" [$spare getName] $chain \
            [$previous getName] [expr {$best_distance / double($dbu)}]]
  }

  set report [open $layout_dir/scan_chains_spares.rpt w]
  foreach chain $chain_names {
    lassign $chain_header($chain) domain scan_in scan_out
    puts $report "chain $chain $domain [llength $chain_flops($chain)] $scan_in $scan_out"
    foreach inst $chain_flops($chain) {
      puts $report "  [$inst getName]"
    }
  }
  close $report

  set names [open $layout_dir/spare_flops.txt w]
  foreach item $spare_flops {
    puts $names [[lindex $item 0] getName]
  }
  close $names
  puts "spares: [llength $spare_flops] spare flops in the scan chains, $layout_dir/scan_chains_spares.rpt"
}
