# ------------------------------------------------------------------------------
# peak_eco.tcl : STATUS.peak as a metal-only ECO of the derivative
# ------------------------------------------------------------------------------

set timing_corners {ss ff}
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(ECO_START)
set_layer_parasitics
set block [ord::get_db_block]

set eco_prefix peak_eco
set peak_bits  6

# The changed nets keep to the layers up to M5, which the longest new nets
# need and which the existing nets that they join already use. An existing
# net keeps its old wire and gains branches, unless it lost a pin.
set eco_layers  M2-M5
set old_net_top M5

set eco_report $layout_dir/eco_patch.rpt
file delete $eco_report
proc note {text} {
  puts "eco: $text"
  set channel [open $::eco_report a]
  puts $channel $text
  close $channel
}

# ==============================================================================
# Netlist queries
# ==============================================================================

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc register_qn {name} {
  return [pin_net [find_inst $name] QN]
}

# The one load of a net that is an inverter, and the inverter's output
proc inverted {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match INV* [master_of $inst]]} {
      lappend found [pin_net $inst Y]
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] drives [llength $found] inverters"
  }
  return [lindex $found 0]
}

proc top_wire_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set top [$layer getRoutingLevel]
    }
  }
  return $top
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc um {dbu} {
  return [format %.1f [expr {$dbu / 1000.0}]]
}

# ==============================================================================
# Existing nets
# ==============================================================================

# Registers hold the true value and drive its complement on QN.
set reset      [register_qn {regs_reset_n_q$_DFF_P_}]
set write_n    [register_qn {u_regs.write_q$_DFFE_PP_}]
set write      [inverted $write_n]
set status_n   [register_qn {u_regs.select_q[3]$_DFFE_PP_}]
set status     [inverted $status_n]
set config_n   [register_qn {u_regs.select_q[0]$_DFFE_PP_}]
set config     [inverted $config_n]

# The write that the register file performs: the response gate's enable and
# the write flag, joined by one AND gate.
set response_gate [find_inst u_regs.u_response_gate.u_icg]
set execute       [pin_net $response_gate ENA]
set execute_write ""
foreach iterm [$execute getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match AND2* [master_of $inst]]} continue
  if {[lsort [list [pin_net $inst A] [pin_net $inst B]]] eq [lsort [list $execute $write]]} {
    set execute_write [pin_net $inst Y]
  }
}
if {$execute_write eq ""} {
  error "no AND gate joins [$execute getName] and [$write getName]"
}

set open_n {}
set open_cells {}
for {set bit 0} {$bit < $peak_bits} {incr bit} {
  set name [format {u_slot_table.open_slots[%d]$_DFF_P_} $bit]
  lappend open_n [register_qn $name]
  lappend open_cells [find_inst $name]
}

set response_cells {}
for {set bit 9} {$bit < 9 + $peak_bits} {incr bit} {
  lappend response_cells [find_inst [format {u_regs.response_data_q[%d]$_DFF_P_} $bit]]
}

foreach role {reset write_n write status_n status config_n config execute execute_write} {
  set net [set $role]
  note [format "%-14s %-12s M%d" $role [$net getName] [top_wire_layer $net]]
}
foreach net $open_n bit [lsort -integer [lsearch -all $open_n *]] {
  note [format "%-14s %-12s M%d" "open_n\[$bit\]" [$net getName] [top_wire_layer $net]]
}

# ==============================================================================
# Spare cells
# ==============================================================================

proc spare_cluster {inst} {
  if {![regexp "^${::spare_prefix}(\\d+)_" [$inst getName] -> cluster]} {
    error "[$inst getName] is no spare"
  }
  return $cluster
}

# A free spare gate has every input on its cluster's tie net and no output.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match ${::spare_prefix}*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set spare_gates {}
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} continue
  if {[master_of $inst] eq $spare_tie_cell} continue
  if {[regexp {_ring_flop_} $name]} continue
  if {[regexp {_flop_} $name]} {
    lappend spare_flops $inst
  } elseif {[spare_free $inst]} {
    lappend spare_gates $inst
  }
}
note "[llength $spare_gates] free spare gates, [llength $spare_flops] clk spare flops"

# The database refuses to rewire a spare while it is marked do-not-touch, and
# so do the tie nets. Both marks are lifted for the spares that are taken.
set opened_ties {}
proc release_pins {inst pins} {
  $inst setDoNotTouch 0
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::opened_ties $net
      }
      $iterm disconnect
    }
  }
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  return $pins
}

set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create $::block ${::eco_prefix}_$name]
  if {$net eq "NULL"} {
    error "net ${::eco_prefix}_$name cannot be made"
  }
  lappend ::new_nets $net
  return $net
}

# The nearest free spare of a master to a point, by cluster and then by cell
proc nearest_spare {master x y} {
  set best ""
  foreach inst $::spare_gates {
    if {[master_of $inst] ne $master} continue
    lassign [inst_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master is left"
  }
  return $best
}

# gate ROLE MASTER {PIN NET ...} NEAR: the spare of MASTER nearest the middle
# of the cells in NEAR, wired to the nets given.
set spare_uses {}
proc gate {role master connections near} {
  lassign [centre_of $near] x y
  set inst [nearest_spare $master $x $y]
  set ::spare_gates [lsearch -all -inline -not -exact $::spare_gates $inst]
  release_pins $inst [concat [input_pins $inst] Y]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lassign [inst_centre $inst] cx cy
  set distance [expr {abs($cx - $x) + abs($cy - $y)}]
  lappend ::spare_uses [list $role [$inst getName] $master [spare_cluster $inst] $distance]
  note [format "%-16s %-22s %-22s %5s um" $role [$inst getName] $master [um $distance]]
  return $inst
}

# A driver moves to a new net, and the old net keeps its wire and its loads.
proc move_driver {net name} {
  set iterm [driver $net]
  set moved [new_net $name]
  $iterm disconnect
  $iterm connect $moved
  return [list $moved [$iterm getInst]]
}

# ==============================================================================
# Peak flops
# ==============================================================================

# The peak's loop runs from the open slots register and the peak flops back to
# the flops, and the read path goes on from the loop into the response
# register, both at 1,250 ps with x1 spares. The flops are the six clk spare
# flops nearest both registers, counted together. Bits go two a cluster, from
# the cluster nearest the open slots register down, so that the carry of the
# compare passes from cluster to cluster once.
lassign [centre_of $response_cells] response_x response_y
lassign [centre_of $open_cells] open_x open_y
set ranked {}
foreach inst $spare_flops {
  if {![string match ${spare_prefix}*_low [[pin_net $inst D] getName]]} {
    error "[$inst getName] has D off its tie net"
  }
  lassign [inst_centre $inst] cx cy
  set distance [expr {abs($cx - $response_x) + abs($cy - $response_y) + abs($cx - $open_x) + abs($cy - $open_y)}]
  lappend ranked [list $distance [$inst getName]]
}
set taken {}
foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$peak_bits - 1}]] {
  set inst [find_inst [lindex $entry 1]]
  lassign [inst_centre $inst] cx cy
  lappend taken [list [expr {abs($cx - $open_x) + abs($cy - $open_y)}] $inst [lindex $entry 0]]
}
set by_cluster {}
foreach entry [lsort -integer -index 0 $taken] {
  dict lappend by_cluster [spare_cluster [lindex $entry 1]] $entry
}
set north_first {}
dict for {cluster entries} $by_cluster {
  lassign [centre_of [lmap entry $entries {lindex $entry 1}]] cx cy
  lappend north_first [list $cy $cluster]
}
set ordered {}
foreach entry [lsort -integer -decreasing -index 0 $north_first] {
  dict set ordered [lindex $entry 1] [dict get $by_cluster [lindex $entry 1]]
}
set by_cluster $ordered
set peak_flops {}
set peak_n {}
set map [open $layout_dir/peak_flops.map w]
puts $map "# spare flop    peak register bit (written by s32/peak_eco.tcl)"
set bit 0
dict for {cluster entries} $by_cluster {
  foreach entry $entries {
    set inst [lindex $entry 1]
    release_pins $inst D
    lappend peak_flops $inst
    lappend peak_n [pin_net $inst QN]
    puts $map [format "%-16s u_regs.peak_q\[%d\]" [$inst getName] $bit]
    note [format "peak\[%d\]          %-22s cluster %s, %s um from open slots, %s um from both" $bit \
            [$inst getName] $cluster [um [lindex $entry 0]] [um [lindex $entry 2]]]
    incr bit
  }
}
close $map

# ==============================================================================
# Patch
# ==============================================================================

set nand2 NAND2x1_ASAP7_75t_L
set nand3 NAND3x1_ASAP7_75t_L
set nor2  NOR2x1_ASAP7_75t_L
set inv   INVx2_ASAP7_75t_L
set xor2  XOR2x1_ASAP7_75t_L
set aoi21 AOI21x1_ASAP7_75t_L
set oai21 OAI21x1_ASAP7_75t_L
set buf   BUFx2_ASAP7_75t_L

proc net_terminals {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set found [$net getName] [lsort $terminals]
  }
  return $found
}
set terminals_before [net_terminals]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
global_route -start_incremental

# An XOR or XNOR of two nets takes the nearest of three forms: the XOR2 spare
# (with an inverter for XNOR), NOR2 and AOI21 (XOR), or NAND2 and OAI21
# (XNOR), each with an inverter for the other polarity.
proc nearest_distance {master x y} {
  set best ""
  foreach inst $::spare_gates {
    if {[master_of $inst] ne $master} continue
    lassign [inst_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc xor_gate {role a b xnor out near} {
  lassign [centre_of $near] x y
  set forms [list xor2 [list $::xor2] aoi [list $::nor2 $::aoi21] oai [list $::nand2 $::oai21]]
  set chosen ""
  dict for {form masters} $forms {
    set far 0
    foreach master $masters {
      set distance [nearest_distance $master $x $y]
      if {$distance eq ""} {
        set far ""
        break
      }
      set far [expr {max($far, $distance)}]
    }
    if {$far ne "" && ($chosen eq "" || $far < $chosen_far)} {
      set chosen $form
      set chosen_far $far
    }
  }
  set inverted [expr {$xnor != ($chosen eq "oai")}]
  set target [expr {$inverted ? [new_net ${role}_inverse] : $out}]
  switch $chosen {
    xor2 {
      set last [gate $role $::xor2 [list A $a B $b Y $target] $near]
    }
    aoi {
      set both_low [new_net ${role}_both_low]
      set first [gate ${role}_nor $::nor2 [list A $a B $b Y $both_low] $near]
      set last  [gate $role $::aoi21 [list A1 $a A2 $b B $both_low Y $target] [list $first]]
    }
    oai {
      set both_high_n [new_net ${role}_both_high_n]
      set first [gate ${role}_nand $::nand2 [list A $a B $b Y $both_high_n] $near]
      set last  [gate $role $::oai21 [list A1 $a A2 $b B $both_high_n Y $target] [list $first]]
    }
  }
  if {$inverted} {
    set last [gate ${role}_inv $::inv [list A $target Y $out] [list $last]]
  }
  return $last
}

set flop_of {}
for {set bit 0} {$bit < $peak_bits} {incr bit} {
  dict set flop_of $bit [lindex $peak_flops $bit]
  dict set open_of $bit [lindex $open_cells $bit]
}
proc pair {bit} {
  return [list [dict get $::flop_of $bit] [dict get $::open_of $bit]]
}

# The flops' multiplexers take their spares first, then the response
# register, and the compare takes what is left nearest its cells.
set low_n   [new_net low_n]
set high_n  [new_net high_n]
set clear_n [new_net clear_n]
set next {}
for {set bit 0} {$bit < $peak_bits} {incr bit} {
  lappend next [new_net peak_d$bit]
}
set status_flop [find_inst {u_regs.select_q[3]$_DFFE_PP_}]

# Multiplexers from the flops' own clusters. A cluster's four NAND2 and one
# OAI21 serve its two bits: the first selects with three NAND2 on the inverted
# bits, the second with NAND2 and OAI21 on the true open slots bit, and each
# ends in NOR2 with the reset. One OAI21 forms the load, and the buffer of each
# flop cluster carries it to the cluster's gates.
set load [new_net load]
set cluster_load {}
foreach flop $peak_flops {
  set cluster [spare_cluster $flop]
  if {[dict exists $cluster_load $cluster]} continue
  set local   [new_net load_$cluster]
  set local_n [new_net load_n_$cluster]
  set here    [list $flop]
  gate load_$cluster   $buf [list A $load Y $local] $here
  gate load_n_$cluster $inv [list A $local Y $local_n] $here
  dict set cluster_load $cluster [list $local $local_n 0]
}
for {set bit 0} {$bit < $peak_bits} {incr bit} {
  set flop    [dict get $flop_of $bit]
  set cluster [spare_cluster $flop]
  lassign [dict get $cluster_load $cluster] local local_n taken
  dict set cluster_load $cluster [list $local $local_n [expr {$taken + 1}]]
  set peak_d   [lindex $next $bit]
  set larger_n [new_net larger_n$bit]
  set here     [list $flop]
  if {$taken == 0} {
    set take_open_n [new_net take_open_n$bit]
    set keep_n      [new_net keep_n$bit]
    gate take_open_n$bit $nand2 [list A $local B [lindex $open_n $bit] Y $take_open_n] $here
    gate keep_n$bit      $nand2 [list A $local_n B [lindex $peak_n $bit] Y $keep_n] $here
    gate larger_n$bit    $nand2 [list A $take_open_n B $keep_n Y $larger_n] $here
  } else {
    set open        [new_net open$bit]
    set take_open_n [new_net take_open_n$bit]
    set larger      [new_net larger$bit]
    gate open$bit        $inv   [list A [lindex $open_n $bit] Y $open] $here
    gate take_open_n$bit $nand2 [list A $local B $open Y $take_open_n] $here
    gate larger$bit      $oai21 [list A1 $local A2 [lindex $peak_n $bit] B $take_open_n Y $larger] $here
    gate larger_n$bit    $inv   [list A $larger Y $larger_n] $here
  }
  gate peak_d$bit $nor2 [list A $reset B $larger_n Y $peak_d] $here
  [$flop findITerm D] connect $peak_d
}
gate load $oai21 [list A1 $low_n A2 $high_n B $clear_n Y $load] \
  [lmap local [dict values $cluster_load] {[driver [lindex $local 0]] getInst}]

# A write to STATUS sets the peak to open slots. The write flag reaches the
# load late, so this gate is taken next, near the AND gate of the write.
gate clear_n $nand2 [list A $execute_write B $status Y $clear_n] [list [[driver $execute_write] getInst] $status_flop]

# CONFIG reads revision 2: bit 12, set by release 1.3's patch, is masked and
# bit 13 is set, both for a read of CONFIG only.
set config_read_n [new_net config_read_n]
set config_flop   [find_inst {u_regs.select_q[0]$_DFFE_PP_}]
set response_12   [lindex $response_cells 3]
set response_13   [lindex $response_cells 4]
gate config_read_n $nand2 [list A $config B $write_n Y $config_read_n] [list $config_flop $response_12 $response_13]

lassign [move_driver [pin_net $response_12 D] data12_old] data_12_old driver_12
set data_12_masked_n [new_net data12_masked_n]
gate data12_masked_n $nand2 [list A $data_12_old B $config_read_n Y $data_12_masked_n] [list $response_12 $driver_12]

lassign [move_driver [pin_net $response_13 D] data13_old] data_13_old driver_13
set data_13_old_n [new_net data13_old_n]
set data_13_set   [new_net data13_set]
gate data13_old_n $inv   [list A $data_13_old Y $data_13_old_n] [list $response_13 $driver_13]
gate data13_set   $nand2 [list A $data_13_old_n B $config_read_n Y $data_13_set] [list $response_13 $driver_13]

# A read of STATUS, not a write, adds the peak's next state to bits 9 to 14.
# Each response D net keeps its name and gets a new driver: AOI21 and an
# inverter where an AOI21 is within reach, and NAND2 gates where not.
set status_read [new_net status_read]
gate status_read $nor2 [list A $status_n B $write Y $status_read] [concat $status_flop $response_cells]

set read_reach 25000
for {set bit 0} {$bit < $peak_bits} {incr bit} {
  set response [lindex $response_cells $bit]
  set index    [expr {$bit + 9}]
  set here     [list $response]
  set data     [pin_net $response D]
  set term_n   [new_net data${index}_term_n]
  if {$index == 12} {
    gate read_term_n$bit $nand2 [list A $status_read B [lindex $next $bit] Y $term_n] $here
    gate read$bit        $nand2 [list A $data_12_masked_n B $term_n Y $data] $here
    continue
  }
  if {$index == 13} {
    set old $data_13_set
  } else {
    set old [lindex [move_driver $data data${index}_old] 0]
  }
  lassign [centre_of $here] x y
  set distance [nearest_distance $aoi21 $x $y]
  if {$distance ne "" && $distance <= $read_reach} {
    gate read_n$bit $aoi21 [list A1 $status_read A2 [lindex $next $bit] B $old Y $term_n] $here
    gate read$bit   $inv   [list A $term_n Y $data] $here
  } else {
    set old_n [new_net data${index}_read_old_n]
    gate read_old_n$bit  $inv   [list A $old Y $old_n] $here
    gate read_term_n$bit $nand2 [list A $status_read B [lindex $next $bit] Y $term_n] $here
    gate read$bit        $nand2 [list A $old_n B $term_n Y $data] $here
  }
}

# Compare, flat under the invariant peak >= open slots - 1: open slots equal
# the peak plus one exactly when x = open ^ peak is the mask of the carries of
# peak + 1, bit by bit x[i] == x[i-1] & peak[i-1].
set x0  [new_net x0]
set xn0 [new_net xn0]
xor_gate x0 [lindex $open_n 0] [lindex $peak_n 0] 0 $x0 [pair 0]
gate xn0 $inv [list A $x0 Y $xn0] [pair 0]
set xn [list $xn0]
for {set bit 1} {$bit < $peak_bits} {incr bit} {
  set net [new_net xn$bit]
  xor_gate xn$bit [lindex $open_n $bit] [lindex $peak_n $bit] 1 $net [pair $bit]
  lappend xn $net
}
set match {}
for {set bit 1} {$bit < $peak_bits} {incr bit} {
  set carry [new_net carry$bit]
  set net   [new_net match$bit]
  set low   [expr {$bit - 1}]
  set first [gate carry$bit $nor2 [list A [lindex $xn $low] B [lindex $peak_n $low] Y $carry] \
               [concat [pair $low] [pair $bit]]]
  xor_gate match$bit $carry [lindex $xn $bit] 0 $net [concat $first [pair $bit]]
  lappend match $net
}
proc drivers {nets} {
  return [lmap net $nets {[driver $net] getInst}]
}
gate low_n  $nand3 [list A $x0 B [lindex $match 0] C [lindex $match 1] Y $low_n] \
  [concat [drivers [list $x0 [lindex $match 0] [lindex $match 1]]] [drivers [list $load]]]
gate high_n $nand3 [list A [lindex $match 2] B [lindex $match 3] C [lindex $match 4] Y $high_n] \
  [concat [drivers [lrange $match 2 4]] [drivers [list $load]]]

# ==============================================================================
# Hold of the new paths
# ==============================================================================

# Hold is estimated on the placed wires at FF and SS before routing. A new
# path under the flow's 10 ps margin would take spare buffers; the stage stops
# instead, so that the repair is planned in the specification first.
set hold_margin 10
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_pins {}
foreach flop $peak_flops {
  lappend hold_pins [$flop getName]/D
}
foreach response $response_cells {
  lappend hold_pins [$response getName]/D
}
set short {}
foreach pin_name $hold_pins {
  set pin [get_pins [string map {\\ {}} $pin_name]]
  foreach corner {ff ss} {
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 4 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "no hold path reaches $pin_name"
    }
    note [format "hold %s %-40s %7.1f ps" [string toupper $corner] $pin_name $worst]
    if {$worst < $hold_margin} {
      lappend short "$pin_name at [string toupper $corner]"
    }
  }
}
if {[llength $short]} {
  error "new paths below the $hold_margin ps hold margin: [join $short {, }]"
}

# ==============================================================================
# Spares left
# ==============================================================================

foreach inst $spare_gates {
  $inst setDoNotTouch 1
}
set left {}
foreach inst $spare_gates {
  dict incr left [master_of $inst]
}
note "[llength $spare_uses] spare gates and [llength $peak_flops] spare flops used, [llength $spare_gates] gates left: $left"

set channel [open $layout_dir/eco_spares.txt w]
foreach use $spare_uses {
  puts $channel [lindex $use 1]
}
foreach inst $peak_flops {
  puts $channel [$inst getName]
}
close $channel

set channel [open $layout_dir/eco_spare_uses.txt w]
puts $channel [format "%-16s %-22s %-22s %-8s %s" role spare master cluster distance_um]
foreach use $spare_uses {
  lassign $use role name master cluster distance
  puts $channel [format "%-16s %-22s %-22s %-8s %s" $role $name $master $cluster [um $distance]]
}
close $channel

# ==============================================================================
# Routing of the changed nets
# ==============================================================================

proc net_terminals_of {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [dict create terminals $terminals]
}

set changed {}
dict for {name terminals} [net_terminals] {
  if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $terminals} {
    lappend changed $name
  }
}
# The changed nets are routed on the ECO's layers by the router's own command,
# which the hooks give.
source $::env(ROUTE_HOOKS)
eco_net_layers $eco_layers [get_nets [lmap name $changed {string map {\\ {}} $name}]]

set old_top_level [[[ord::get_db_tech] findLayer $old_net_top] getRoutingLevel]
set tops {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net in $new_nets} continue
  set top [top_wire_layer $net]
  dict incr tops M$top
  if {$top > $old_top_level} {
    error "$name has wire above $old_net_top"
  }
  # A net that lost a pin is drawn again, since its old wire still reaches it.
  set lost 0
  foreach terminal [dict get $terminals_before $name] {
    if {$terminal ni [dict get [net_terminals_of $net] terminals]} {
      set lost 1
    }
  }
  if {$lost && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict incr tops redrawn
  }
}
note "[llength $changed] nets with other pins, [llength $new_nets] of them new; old nets by top layer: $tops"
set channel [open $layout_dir/eco_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

# Every other net keeps its wire: the router moves neighbours to make way,
# and a net marked do-not-touch it leaves as it is.
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt
write_db $layout_dir/eco_global.odb

# ==============================================================================
# Detailed route
# ==============================================================================

# The router moves neighbours to make way, and might take a wire above M5,
# which the frozen check holds. The stage stops if any net has changed wiring
# there, by the comparison of its DEF with release 1.5's.
set held_layers  {M6 M7 M8 M9 V5 V6 V7 V8 V9}
set wire_changes [file join [file dirname [info script]] .. eco wire_changes.py]

# Thread count and seed as in the first route, so the result repeats.
set route_threads 8
set route_seed    1
set route_drc     $layout_dir/eco_drc.rpt

set_thread_count $route_threads
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_signal_layer \
  -or_seed              $route_seed \
  -output_drc           $route_drc \
  -verbose              1
set_thread_count $flow_threads

set routed_def $layout_dir/eco_routed.def
set wire_report $layout_dir/eco_routed_wires.rpt
write_def $routed_def
exec python3 $wire_changes --start $::env(ECO_START_DEF) --final $routed_def --out $wire_report
file delete $routed_def
set channel [open $wire_report]
set wire_lines [split [read $channel] \n]
close $channel
set upper {}
foreach line $wire_lines {
  if {![regexp {^NETS\s+(\S+)\s+pins \S+\s+\S+\s+\S+\s+(.*)$} $line -> name layers]} continue
  foreach layer $layers {
    if {$layer in $held_layers} {
      lappend upper "$name on $layer"
    }
  }
}
if {[llength $upper]} {
  error "the route changed wires above $old_net_top: [join $upper {, }]"
}
note "every wire above $old_net_top as it was"

set antenna_nets [check_antennas -report_file $layout_dir/eco_antenna.rpt]
set report     [open $route_drc]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
note "$violations DRC violations, $antenna_nets antenna violations after routing"

foreach net [lsort -unique $opened_ties] {
  $net setDoNotTouch 1
}
write_db $layout_dir/eco_routed.odb
if {$violations || $antenna_nets} {
  error "the patch route ends with $violations DRC and $antenna_nets antenna violations, see $route_drc"
}

# ==============================================================================
# Final files
# ==============================================================================

set fill_cells {}
foreach vt $cell_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set final_dir $::env(ECO_FINAL)
file mkdir $final_dir
write_db      $final_dir/$design_name.odb
write_def     $final_dir/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/$design_name.v
