# ------------------------------------------------------------------------------
# counters_saturate.tcl : saturating counters as a metal-only ECO
# ------------------------------------------------------------------------------

set timing_corners {}
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(ECO_START)
set_layer_parasitics
set block [ord::get_db_block]

set eco_prefix ctr_eco

# New wires stay on the lowest routing layers, next to the counters
set eco_layers M2-M4
set eco_report $layout_dir/eco_patch.rpt
file delete $eco_report
proc note {text} {
  puts "eco: $text"
  set channel [open $::eco_report a]
  puts $channel $text
  close $channel
}

# ==============================================================================
# Changed logic
# ==============================================================================

proc read_list {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# The comparison of the two synthesized netlists names the registers whose
# data input changes and the clock gates whose enable changes. The patch
# covers response_data_q[12] and the counters' clock gates.
set data_registers [read_list $::env(ECO_REGISTERS)]
if {$data_registers ne [list {u_regs.response_data_q[12]$_DFF_P_}]} {
  error "the comparison names [llength $data_registers] registers, and the patch covers response_data_q\[12\] alone"
}
set counters {}
foreach name [read_list $::env(ECO_GATES)] {
  if {![regexp {^u_regs\.g_counter\[([0-9]+)\]\.u_counter_gate\.u_icg$} $name -> counter]} {
    error "$name is not a counter's clock gate, and the patch does not cover it"
  }
  if {[$block findInst $name] eq "NULL"} {
    error "$name is not in the start database"
  }
  lappend counters $counter
}
if {![llength $counters]} {
  error "the comparison names no counter clock gate"
}
set counters [lsort -integer $counters]
note "comparison: response_data_q\[12\] by its data, the clock gates of counters $counters by their enable"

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

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

# ==============================================================================
# Logic values
# ==============================================================================

# A net's value follows from the Liberty function of its driver, in 0, 1 and
# x, where registers, clock gates and macros give x unless a value is set.
proc cell_expression {master pin} {
  set lib_pins [get_lib_pins */$master/$pin]
  if {![llength $lib_pins]} {
    error "no Liberty pin $master/$pin"
  }
  set function [get_property [lindex $lib_pins 0] function]
  if {$function eq ""} {
    error "$master/$pin has no function"
  }
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$in(\1)} expression
  return $expression
}

proc evaluate {expression inputs} {
  array set in $inputs
  return [expr $expression]
}

proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return x
  }
  set iterm [lindex $drivers 0]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG)} $master]} {
    return x
  }
  set expression [cell_expression $master [[$iterm getMTerm] getName]]
  set inputs {}
  set unknown {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set pin [[$input getMTerm] getName]
    set value [net_value [$input getNet] $values]
    lappend inputs $pin $value
    if {$value eq "x"} {
      lappend unknown $pin
    }
  }
  # Every assignment of the unknown inputs must give the same value.
  set result ""
  for {set code 0} {$code < (1 << [llength $unknown])} {incr code} {
    set trial $inputs
    foreach pin $unknown position [lsearch -all $unknown *] {
      dict set trial $pin [expr {($code >> $position) & 1}]
    }
    set value [evaluate $expression $trial]
    if {$result eq ""} {
      set result $value
    } elseif {$result != $value} {
      return x
    }
  }
  return $result
}

# ==============================================================================
# Existing nets of each counter
# ==============================================================================

# Registers hold the true value and drive its complement on QN.
proc register_qn {name} {
  return [pin_net [find_inst $name] QN]
}
proc counter_bit {counter bit} {
  return [format {u_regs.g_counter[%d].count_q[%d]$_DFF_P_} $counter $bit]
}

set reset_qn [register_qn {regs_reset_n_q$_DFF_P_}]

# The highest routing layer of a net's wire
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

proc single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1}]
}

foreach counter $counters {
  set icg [find_inst [format {u_regs.g_counter[%d].u_counter_gate.u_icg} $counter]]
  set enable [pin_net $icg ENA]
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits [register_qn [counter_bit $counter $bit]]
  }
  set top_bit_n [lindex $bits 15]
  set select_qn [register_qn [format {u_regs.select_q[%d]$_DFFE_PP_} [expr {4 + $counter}]]]
  set in_reset [dict create [$reset_qn getName] 1]
  set idle     [dict create [$reset_qn getName] 0 [$select_qn getName] 1]
  set selected [dict create [$reset_qn getName] 0 [$select_qn getName] 0]
  set ones {}
  for {set bit 0} {$bit < 15} {incr bit} {
    dict set ones [[lindex $bits $bit] getName] 0
  }

  # The next state of bit 15 takes bit 15 and the carry into it, each in both
  # polarities, and the term that is high unless the counter is reset or
  # cleared (keep). Each is told by its values.
  set next_driver [[driver [pin_net [find_inst [counter_bit $counter 15]] D]] getInst]
  set found [dict create top_bit_n $top_bit_n]
  foreach net [input_nets $next_driver] {
    if {$net eq $top_bit_n} continue
    set all_ones [net_value $net $ones]
    set cleared {}
    for {set bit 0} {$bit < 15} {incr bit} {
      set trial $ones
      dict set trial [[lindex $bits $bit] getName] 1
      lappend cleared [net_value $net $trial]
    }
    if {$all_ones eq "0" && [lsort -unique $cleared] eq "1"} {
      dict set found carry_n $net
    } elseif {$all_ones eq "1" && [lsort -unique $cleared] eq "0"} {
      dict set found carry $net
    } elseif {[net_value $net $in_reset] eq "0" && [net_value $net $idle] eq "1" &&
              [net_value $net $selected] ne "1"} {
      dict set found keep $net
    } elseif {[net_value $net [dict create [$top_bit_n getName] 0]] eq "1" &&
              [net_value $net [dict create [$top_bit_n getName] 1]] eq "0"} {
      dict set found top_bit $net
    }
  }
  foreach role {carry_n carry keep top_bit} {
    if {![dict exists $found $role]} {
      error "counter $counter: no input of [$next_driver getName] carries $role"
    }
  }

  # Where keep comes from an inverter, its input is the reset or clear term
  # (release). Where it comes from a two-input gate on the reset register, the
  # gate's other input is the clear term.
  set keep_driver [[driver [dict get $found keep]] getInst]
  foreach net [input_nets $keep_driver] {
    if {$net eq $reset_qn} {
      dict set found reset $net
    } elseif {[net_value $net $in_reset] eq "1" && [net_value $net $idle] eq "0" &&
              [net_value $net $selected] ne "0"} {
      dict set found release $net
    } elseif {[net_value $net $idle] eq "0" && [net_value $net $selected] ne "0"} {
      dict set found clear $net
    }
  }
  if {[dict exists $found reset] && ![dict exists $found clear]} {
    dict unset found reset
  }

  # A NAND2 enable driver on keep and a net of its own, the inverted event
  set enable_driver [[driver $enable] getInst]
  if {[regexp {^NAND2} [[$enable_driver getMaster] getName]]} {
    foreach net [input_nets $enable_driver] {
      if {$net ne [dict get $found keep] && [single_load $net]} {
        dict set found event_n $net
      }
    }
  }
  dict set found enable $enable
  dict set found icg $icg
  dict set counter_nets $counter $found
  set listed {}
  dict for {role net} $found {
    if {$role eq "icg"} continue
    lappend listed "$role [$net getName] (M[top_wire_layer $net])"
  }
  note "counter $counter: [join $listed {, }]"
}

# ==============================================================================
# Existing nets of CONFIG[12]
# ==============================================================================

# CONFIG is select 0. The write flag's true value comes from an inverter on
# its QN.
set response [find_inst {u_regs.response_data_q[12]$_DFF_P_}]
set data [pin_net $response D]
set config_select_n [register_qn {u_regs.select_q[0]$_DFFE_PP_}]
set write_n [register_qn {u_regs.write_q$_DFFE_PP_}]
set write ""
foreach iterm [$write_n getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[net_value $net [dict create [$write_n getName] 1]] eq "0" &&
        [net_value $net [dict create [$write_n getName] 0]] eq "1"} {
      set write $net
      break
    }
  }
  if {$write ne ""} break
}
if {$write eq ""} {
  error "no net carries the true write flag"
}
note [format "CONFIG\[12\]: data %s, select inverted %s, write %s" \
        [$data getName] [$config_select_n getName] [$write getName]]

# ==============================================================================
# Spare gates
# ==============================================================================

# A free spare has every input on its cluster's tie net and its output open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match ${::spare_prefix}*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A group of spares comes from the nearest cluster that still has a free
# spare of every type it needs, measured from the middle of the cells that the
# group connects, so that the group's new nets stay inside one cluster.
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

proc free_spares {} {
  set clusters {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^${::spare_prefix}(\\d+)_" $name -> cluster]} continue
    if {[[$inst getMaster] getName] eq $::spare_tie_cell} continue
    if {$name in $::used_spares || ![spare_free $inst]} continue
    dict lappend clusters $cluster $inst
  }
  return $clusters
}

proc take_spares {masters near} {
  lassign [centre_of $near] x y
  set best ""
  dict for {cluster insts} [free_spares] {
    set picked {}
    foreach master $masters {
      set found ""
      foreach inst $insts {
        if {[[$inst getMaster] getName] eq $master && $inst ni $picked} {
          set found $inst
          break
        }
      }
      if {$found eq ""} break
      lappend picked $found
    }
    if {[llength $picked] != [llength $masters]} continue
    lassign [centre_of $insts] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $picked
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no cluster has free spares $masters"
  }
  foreach inst $best {
    lappend ::used_spares [$inst getName]
  }
  return [list $best [expr {$best_distance / 1000.0}]]
}

# The spares and their tie nets are marked do-not-touch, and the database
# refuses to rewire them while the mark is set. The first attempt is left in
# the log to show it.
set used_spares {}
set opened_ties {}
set refusal_shown 0
proc open_spare {inst} {
  if {!$::refusal_shown} {
    if {[catch {[$inst findITerm A] disconnect} message]} {
      note "[$inst getName]: rewiring refused while marked do-not-touch ($message)"
    } else {
      error "[$inst getName] could be rewired while marked do-not-touch"
    }
    set ::refusal_shown 1
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend ::opened_ties $net
    }
    $iterm disconnect
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $::eco_prefix\_$name]
  if {$net eq "NULL"} {
    error "net $::eco_prefix\_$name cannot be made"
  }
  lappend ::new_nets $net
  return $net
}

# use_spares NEAR {ROLE MASTER {PIN NET ...} ...}
set spare_uses {}
proc use_spares {near gates} {
  set masters {}
  foreach {role master connections} $gates {
    lappend masters $master
  }
  lassign [take_spares $masters $near] insts distance
  foreach {role master connections} $gates inst $insts {
    open_spare $inst
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    set cluster [lindex [split [$inst getName] _] 1]
    lappend ::spare_uses [list $role [$inst getName] $cluster]
    note [format "%-22s %-18s %s" $role [$inst getName] $master]
  }
  note [format "cluster %s, %.1f um from the middle of its cells" $cluster $distance]
}

# A driver moves to a new net, and the net keeps its wire and its loads.
proc move_driver {net name} {
  set iterm [driver $net]
  set moved [new_net $name]
  $iterm disconnect
  $iterm connect $moved
  return [list $moved [$iterm getInst]]
}

# ==============================================================================
# Patch
# ==============================================================================

set nor2  NOR2x1_ASAP7_75t_L
set nand2 NAND2x1_ASAP7_75t_L
set inv   INVx2_ASAP7_75t_L
set oai21 OAI21x1_ASAP7_75t_L
set new_nets {}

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

global_route -start_incremental

# A saturated counter with no reset or clear pending gets no clock pulse:
#   enable = old enable & ~(full & keep), full = bit 15 & carry into bit 15.
# Each counter takes the first form below whose existing nets all lie on the
# ECO's layers, so that no wire above them has to change.
#   event:   keep NAND (inverted event | full), at the old enable gate's input
#   keep:    the enable gated by NAND2(full, keep)
#   clear:   the same with keep made again from the reset and clear terms
#   release: the enable gated by NOR2(NAND2(bit 15, carry), release)
set eco_top_level [[[ord::get_db_tech] findLayer [lindex [split $eco_layers -] 1]] getRoutingLevel]
proc on_eco_layers {nets} {
  foreach net $nets {
    if {[top_wire_layer $net] > $::eco_top_level} {
      return 0
    }
  }
  return 1
}

set forms {
  event   {event_n top_bit_n carry_n}
  keep    {enable top_bit_n carry_n keep}
  clear   {enable top_bit_n carry_n reset clear}
  release {enable top_bit carry release}
}

foreach counter $counters {
  set found [dict get $counter_nets $counter]
  set form ""
  foreach {name roles} $forms {
    set nets {}
    foreach role $roles {
      if {![dict exists $found $role]} {
        set nets ""
        break
      }
      lappend nets [dict get $found $role]
    }
    if {$nets ne "" && [on_eco_layers $nets]} {
      set form $name
      break
    }
  }
  if {$form eq ""} {
    error "counter $counter: no form keeps to $eco_layers"
  }
  dict with found {}
  set tag c$counter
  set near [list $icg [find_inst [counter_bit $counter 15]]]
  note "counter $counter: form $form"

  switch $form {
    event {
      lassign [move_driver $event_n ${tag}_event_n_old] event_old old_driver
      set full   [new_net ${tag}_full]
      set either [new_net ${tag}_either_n]
      use_spares [concat $near $old_driver] [list \
        "counter $counter full"     $nor2 [list A $top_bit_n B $carry_n Y $full] \
        "counter $counter either_n" $nor2 [list A $event_old B $full Y $either] \
        "counter $counter event_n"  $inv  [list A $either Y $event_n]]
    }
    keep - clear {
      lassign [move_driver $enable ${tag}_enable_old] enable_old old_driver
      set full     [new_net ${tag}_full]
      set hold_n   [new_net ${tag}_hold_n]
      set enable_n [new_net ${tag}_enable_n]
      set gates [list "counter $counter full" $nor2 [list A $top_bit_n B $carry_n Y $full]]
      if {$form eq "clear"} {
        set keep [new_net ${tag}_keep]
        lappend gates "counter $counter keep" $nor2 [list A $reset B $clear Y $keep]
      }
      lappend gates \
        "counter $counter hold_n"   $nand2 [list A $full B $keep Y $hold_n] \
        "counter $counter enable_n" $nand2 [list A $enable_old B $hold_n Y $enable_n] \
        "counter $counter enable"   $inv   [list A $enable_n Y $enable]
      use_spares [concat $near $old_driver] $gates
    }
    release {
      lassign [move_driver $enable ${tag}_enable_old] enable_old old_driver
      set full_n       [new_net ${tag}_full_n]
      set hold         [new_net ${tag}_hold]
      set enable_old_n [new_net ${tag}_enable_old_n]
      use_spares [concat $near $old_driver] [list \
        "counter $counter full_n"       $nand2 [list A $top_bit B $carry Y $full_n] \
        "counter $counter hold"         $nor2  [list A $full_n B $release Y $hold] \
        "counter $counter enable_old_n" $inv   [list A $enable_old Y $enable_old_n] \
        "counter $counter enable"       $nor2  [list A $enable_old_n B $hold Y $enable]]
    }
  }
}

# CONFIG[12] = old data | (select CONFIG & ~write)
lassign [move_driver $data config_data_old] data_old old_driver
set data_n [new_net config_data_n]
set near [list $response $old_driver [[driver $config_select_n] getInst] [[driver $write] getInst]]
use_spares $near [list \
  "CONFIG\[12\] data_n" $inv   [list A $data_old Y $data_n] \
  "CONFIG\[12\] data"   $oai21 [list A1 $config_select_n A2 $write B $data_n Y $data]]

# Every spare left keeps its mark.
set spares_left 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
  if {[$inst getName] in $used_spares} continue
  if {[[$inst getMaster] getName] eq $spare_tie_cell} continue
  $inst setDoNotTouch 1
  incr spares_left
}
note "[llength $used_spares] spares used, $spares_left left"
set channel [open $layout_dir/eco_spares.txt w]
puts $channel [join [lsort $used_spares] \n]
close $channel

set changed {}
dict for {name terminals} [net_terminals] {
  if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $terminals} {
    lappend changed $name
  }
}
# Every net with other pins keeps to the ECO's layers. The forms above take
# only nets whose wire already lies on them, so no old wire is drawn again.
foreach name $changed {
  set net [$block findNet $name]
  if {[top_wire_layer $net] > $eco_top_level} {
    error "$name has wire above [lindex [split $eco_layers -] 1]"
  }
  set_net_routing -layers $eco_layers [get_nets [string map {\\ {}} $name]]
}
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt
note "[llength $changed] nets with other pins, [llength $new_nets] of them new"
set channel [open $layout_dir/eco_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

# ==============================================================================
# Detailed route
# ==============================================================================

# Thread count and seed as in the first route, so the result repeats.
set route_threads 8
set route_seed    1
set route_drc     $layout_dir/eco_drc.rpt

set_thread_count $route_threads
detailed_route \
  -or_seed     $route_seed \
  -output_drc  $route_drc \
  -verbose     1
set_thread_count $flow_threads

set antenna_nets [check_antennas -report_file $layout_dir/eco_antenna.rpt]
set report     [open $route_drc]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
note "$violations DRC violations, $antenna_nets antenna violations after routing"

# The tie nets keep their mark once their wires are trimmed.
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
