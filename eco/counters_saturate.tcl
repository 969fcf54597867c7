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
set eco_layers M2-M3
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

# The register comparison names the registers whose data input changes. The
# comparison with clock gates taken as enables names the registers of a
# counter whose clock gate changes; the checker stops at its first witness,
# which holds one counter. The four counters are one generate block, so every
# counter's gate takes the same patch, and the final netlist's proof against
# the patched RTL compares each gate's enable.
set data_registers [read_list $::env(ECO_REGISTERS)]
if {$data_registers ne [list {u_regs.response_data_q[12]$_DFF_P_}]} {
  error "the data comparison names [llength $data_registers] registers, and the patch covers response_data_q\[12\] alone"
}
set gated_counters {}
foreach name [read_list $::env(ECO_GATED)] {
  if {![regexp {^u_regs\.g_counter\[([0-9]+)\]\.count_q\[([0-9]+)\]\$_DFF_P_$} $name -> counter bit]} {
    error "$name is not a counter register, and the patch does not cover it"
  }
  lappend gated_counters $counter
}
if {![llength $gated_counters]} {
  error "the enable comparison names no counter register"
}
note "comparison: response_data_q\[12\] by its data, counters [lsort -unique $gated_counters] by their clock gate"

set counters {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.g_counter\[([0-9]+)\]\.u_counter_gate\.u_icg$} [$inst getName] -> counter]} {
    lappend counters $counter
  }
}
set counters [lsort -integer $counters]
foreach counter $gated_counters {
  if {$counter ni $counters} {
    error "counter $counter has no clock gate in the start database"
  }
}
note "counter clock gates in the start database: $counters"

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

foreach counter $counters {
  set icg [find_inst [format {u_regs.g_counter[%d].u_counter_gate.u_icg} $counter]]
  set enable [pin_net $icg ENA]
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend bits [register_qn [counter_bit $counter $bit]]
  }
  set top_bit_n [lindex $bits 15]

  # The next state of bit 15 takes bit 15 in both polarities, the carry into
  # bit 15 in both polarities, and the net that is high unless the counter is
  # reset or cleared.
  set next_driver [[driver [pin_net [find_inst [counter_bit $counter 15]] D]] getInst]
  set carry_n ""
  set keep ""
  foreach net [input_nets $next_driver] {
    if {$net eq $top_bit_n} continue
    set ones {}
    for {set bit 0} {$bit < 15} {incr bit} {
      dict set ones [[lindex $bits $bit] getName] 0
    }
    set all_ones [net_value $net $ones]
    set cleared {}
    for {set bit 0} {$bit < 15} {incr bit} {
      set trial $ones
      dict set trial [[lindex $bits $bit] getName] 1
      lappend cleared [net_value $net $trial]
    }
    set reset_value [net_value $net [dict create [$reset_qn getName] 1]]
    set select_qn [register_qn [format {u_regs.select_q[%d]$_DFFE_PP_} [expr {4 + $counter}]]]
    set idle_value [net_value $net [dict create [$reset_qn getName] 0 [$select_qn getName] 1]]
    if {$all_ones eq "0" && [lsort -unique $cleared] eq "1"} {
      set carry_n $net
    } elseif {$reset_value eq "0" && $idle_value eq "1"} {
      set keep $net
    }
  }
  if {$carry_n eq "" || $keep eq ""} {
    error "counter $counter: the inverted carry into bit 15 or the reset and clear term is not an input of [$next_driver getName]"
  }
  dict set counter_nets $counter [dict create icg $icg enable $enable top_bit_n $top_bit_n \
                                    carry_n $carry_n keep $keep]
  note [format "counter %d: enable %s, bit 15 inverted %s, carry inverted %s, reset and clear term %s" \
          $counter [$enable getName] [$top_bit_n getName] [$carry_n getName] [$keep getName]]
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

# The nearest free spare of a type, measured from the middle of the cells
# that it will connect
proc nearest_spare {master near} {
  set x 0
  set y 0
  foreach inst $near {
    lassign [inst_centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $near]}]
  set y [expr {$y / [llength $near]}]
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master} continue
    if {[$inst getName] in $::used_spares || ![spare_free $inst]} continue
    lassign [inst_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master is left"
  }
  lappend ::used_spares [$best getName]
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
    if {$net eq "NULL"} continue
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

# use_spare MASTER ROLE NEAR {PIN NET ...}
set spare_uses {}
proc use_spare {master role near connections} {
  lassign [nearest_spare $master $near] inst distance
  open_spare $inst
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set cluster [lindex [split [$inst getName] _] 1]
  lappend ::spare_uses [list $role [$inst getName] $cluster $distance]
  note [format "%-22s %-18s %-22s %5.1f um from its cells" $role [$inst getName] $master $distance]
  return $inst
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
# enable = old enable & ~(full & keep), with full = ~(bit 15 inverted | carry inverted).
foreach counter $counters {
  dict with counter_nets $counter {}
  set tag c$counter
  lassign [move_driver $enable ${tag}_enable_old] enable_old old_driver
  set full     [new_net ${tag}_full]
  set hold_n   [new_net ${tag}_hold_n]
  set enable_n [new_net ${tag}_enable_n]
  set near [list $icg $old_driver [find_inst [counter_bit $counter 15]]]
  use_spare $nor2  "counter $counter full"     $near [list A $top_bit_n B $carry_n Y $full]
  use_spare $nand2 "counter $counter hold_n"   $near [list A $full B $keep Y $hold_n]
  use_spare $nand2 "counter $counter enable_n" $near [list A $enable_old B $hold_n Y $enable_n]
  use_spare $inv   "counter $counter enable"   $near [list A $enable_n Y $enable]
}

# CONFIG[12] = old data | (select CONFIG & ~write)
lassign [move_driver $data config_data_old] data_old old_driver
set data_n [new_net config_data_n]
set near [list $response $old_driver]
use_spare $inv   "CONFIG\[12\] data_n" $near [list A $data_old Y $data_n]
use_spare $oai21 "CONFIG\[12\] data"   $near [list A1 $config_select_n A2 $write B $data_n Y $data]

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

set changed {}
dict for {name terminals} [net_terminals] {
  if {![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $terminals} {
    lappend changed $name
  }
}
foreach net $new_nets {
  set_net_routing -layers $eco_layers [get_nets [$net getName]]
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
