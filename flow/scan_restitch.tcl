# ------------------------------------------------------------------------------
# scan_restitch.tcl : scan chain order by clock leaf after the tree
# ------------------------------------------------------------------------------

# Sourced by the tree stage of a release whose settings set scan_restitch.
# Each chain keeps its flops, its first and last flop and so its ports. The
# flops between are grouped by the tree net that clocks them, the groups in
# the order of their mean place in the chain, so that a scan connection
# crosses from one leaf to another only between groups.

set chain_report_in  $layout_dir/scan_chains.rpt
if {[info exists spare_flop_master]} {
  set chain_report_in $layout_dir/scan_chains_spares.rpt
}
set chain_report_out $layout_dir/scan_chains_tree.rpt

# ==============================================================================
# Chains of the stitch stage
# ==============================================================================

set report [open $chain_report_in]
set chain_names {}
foreach line [split [read $report] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain domain length scan_in scan_out]} {
    lappend chain_names $chain
    set chain_header($chain) [list $domain $length $scan_in $scan_out]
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

# ==============================================================================
# New order
# ==============================================================================

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  return [$net getName]
}

set moved_total     0
set crossings_before 0
set crossings_after  0
foreach chain $chain_names {
  set flops $chain_flops($chain)
  if {[llength $flops] != [lindex $chain_header($chain) 1]} {
    error "chain $chain lists [llength $flops] flops, its header [lindex $chain_header($chain) 1]"
  }
  set first  [lindex $flops 0]
  set last   [lindex $flops end]
  set middle [lrange $flops 1 end-1]

  set groups {}
  set index 0
  foreach inst $middle {
    dict lappend groups [clock_leaf $inst] [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $leaf $members]
  }
  set order [list $first]
  foreach group [lsort -real -index 0 [lsort -index 1 $keyed]] {
    foreach member [lsort -integer -index 0 [lindex $group 2]] {
      lappend order [lindex $member 1]
    }
  }
  lappend order $last

  foreach {name list} [list before $flops after $order] {
    set count 0
    for {set i 1} {$i < [llength $list]} {incr i} {
      if {[clock_leaf [lindex $list $i]] ne [clock_leaf [lindex $list [expr {$i - 1}]]]} {
        incr count
      }
    }
    incr crossings_$name $count
  }
  set chain_order($chain) $order
}

# ==============================================================================
# Stitching
# ==============================================================================

# The scan output of a flop is its QN net, made when QN is unconnected.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set old_nets {}
foreach chain $chain_names {
  set order $chain_order($chain)
  for {set i 1} {$i < [llength $order]} {incr i} {
    set si  [[lindex $order $i] findITerm SI]
    set old [$si getNet]
    set new [scan_output_net [lindex $order [expr {$i - 1}]]]
    if {$old ne "NULL" && [$old getName] eq [$new getName]} continue
    if {$old ne "NULL"} {
      lappend old_nets $old
      $si disconnect
    }
    $si connect $new
    incr moved_total
  }
}

# Buffers that fed only scan inputs and QN nets that fed only scan inputs are
# left without loads: they are taken out, back to the flop.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed_buffers 0
set removed_nets    0
while {[llength $old_nets]} {
  set net      [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[loads_of $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr removed_buffers
      if {$input ne "NULL"} {
        lappend old_nets $input
      }
    } elseif {[string match SDFH* $master]} {
      $driver disconnect
    } else {
      continue
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# ==============================================================================
# Report
# ==============================================================================

set report [open $chain_report_out w]
foreach chain $chain_names {
  lassign $chain_header($chain) domain length scan_in scan_out
  puts $report "chain $chain $domain [llength $chain_order($chain)] $scan_in $scan_out"
  foreach inst $chain_order($chain) {
    puts $report "  [$inst getName]"
  }
}
close $report

puts [format "scan restitch: %d scan inputs moved, leaf crossings %d before and %d after, %d buffers and %d nets removed" \
        $moved_total $crossings_before $crossings_after $removed_buffers $removed_nets]
