# ------------------------------------------------------------------------------
# e5m2_saturate.tcl : E5M2 saturation patch on the release 1.0 layout
# ------------------------------------------------------------------------------

set timing_corners {ss ff}
source [file join [file dirname [info script]] .. flow load.tcl]

read_db $::env(ECO_START)
set_layer_parasitics
set block [ord::get_db_block]

set eco_prefix eco_sat
set eco_report $layout_dir/eco_patch.rpt
file delete $eco_report
proc note {text} {
  puts "eco: $text"
  set channel [open $::eco_report a]
  puts $channel $text
  close $channel
}

# ==============================================================================
# Registers whose next state changes
# ==============================================================================

# The comparison of the two synthesized netlists names the registers. Each must
# be one of bits 0 to 2 of an FP8 byte in an output-buffer quarter, and the
# registers of one lane, bit and quarter parity must share one data net.
set channel [open $::env(ECO_REGISTERS)]
set registers [split [string trim [read $channel]] \n]
close $channel

set register_pattern {^u_send\.g_beat\[([0-3])\]\.g_quarter\[([0-3])\]\.quarter_q\[([0-9]+)\]\$_DFF_P_$}
set data_nets [dict create]
foreach name $registers {
  if {![regexp $register_pattern $name -> entry quarter position]} {
    error "$name is not an output-buffer register, and the patch does not cover it"
  }
  set lane [expr {$position / 8}]
  set bit  [expr {$position % 8}]
  if {$bit > 2} {
    error "$name holds bit $bit of an FP8 byte, and the patch covers bits 0 to 2"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the start database"
  }
  set net [[$inst findITerm D] getNet]
  set key [list $lane [expr {$quarter % 2}] $bit]
  if {[dict exists $data_nets $key] && [dict get $data_nets $key] ne $net} {
    error "registers of lane $lane, bit $bit and parity [lindex $key 1] have more than one data net"
  }
  dict set data_nets $key $net
}
if {[llength $registers] != 384 || [dict size $data_nets] != 48} {
  error "expected 384 registers on 48 data nets, found [llength $registers] on [dict size $data_nets]"
}
note "[llength $registers] registers on [dict size $data_nets] data nets"

# ==============================================================================
# Netlist helpers
# ==============================================================================

set new_insts    {}
set new_nets     {}
set patched_nets {}

proc find_net {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$inst_name is not in the start database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$inst_name/$pin_name has no net"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $::eco_prefix\_net_$name]
  if {$net eq "NULL"} {
    error "net $::eco_prefix\_net_$name cannot be made"
  }
  lappend ::new_nets $net
  return $net
}

# add_cell MASTER NAME {PIN NET ...}: the output pin is Y
proc add_cell {master_name name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name in the libraries"
  }
  set inst [odb::dbInst_create $::block $master $::eco_prefix\_$name]
  if {$inst eq "NULL"} {
    error "instance $::eco_prefix\_$name cannot be made"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::new_insts $inst
  return $inst
}

# The driver of a data net moves to a new net, which keeps the old value.
proc split_driver {net name} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "[$net getName] has [llength $drivers] drivers"
  }
  set old [new_net $name]
  set driver [lindex $drivers 0]
  $driver disconnect
  $driver connect $old
  return $old
}

# True when a net of a patched lane and parity drives the net's driver
proc follows_patched {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isOutputSignal] || [$input getNet] eq "NULL"} continue
      set source [$input getNet]
      foreach patched $::patched_nets {
        if {$source eq $patched} {
          return 1
        }
      }
      foreach old $::new_nets {
        if {$source eq $old} {
          return 1
        }
      }
    }
  }
  return 0
}

proc macro_bit {group lane bit} {
  set macro "g_group\[$group\].g_macro\[[expr {$lane / 2}]\].u_sram.u_macro"
  return [find_net $macro "rdata_out\[[expr {32 * ($lane % 2) + $bit}]\]"]
}

# ==============================================================================
# Patch logic
# ==============================================================================

# Before a net changes, its terminals are recorded, so that every net whose
# pins are added, removed or moved is routed again.
proc net_terminals {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terminals {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terminals [list [$inst getName] [[$iterm getMTerm] getName] \
                           [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set found [$net getName] [lsort $terminals]
  }
  return $found
}
set terminals_before [net_terminals]
set cells_before [llength [$block getInsts]]

# The flops give inverted outputs. E5M2 is format 2, and round_row_q[0]
# selects bank group 1.
set format0_n [find_net {u_send.round_format_q[0]$_DFF_P_} QN]
set format1_n [find_net {u_send.round_format_q[1]$_DFF_P_} QN]
set row0_n    [find_net {u_send.round_row_q[0]$_DFF_P_} QN]

# The row select starts the worst paths of the send path, so its flop sees
# one more pin alone, from a buffer that is placed beside it.
set format1     [new_net format1]
set row0_copy   [new_net row0_copy]
set row0        [new_net row0]
set e5m2_group1 [new_net e5m2_group1]
set e5m2_group0 [new_net e5m2_group0]
add_cell INVx1_ASAP7_75t_L  format1_inv [list A $format1_n Y $format1]
set row0_buffer [add_cell BUFx2_ASAP7_75t_SL row0_buffer [list A $row0_n Y $row0_copy]]
add_cell INVx1_ASAP7_75t_L  row0_inv    [list A $row0_copy Y $row0]
add_cell AND3x2_ASAP7_75t_L e5m2_group1 [list A $format1 B $format0_n C $row0      Y $e5m2_group1]
add_cell AND3x2_ASAP7_75t_L e5m2_group0 [list A $format1 B $format0_n C $row0_copy Y $e5m2_group0]

# An FP32 value overflows E5M2 when its exponent is above 142, or is 142 with
# the top three mantissa bits set, since the tie at 61,440 rounds up too. This
# includes NaN, which the old rounder output tells apart by bit 1 (8'h7E
# against 8'h7C).
for {set lane 0} {$lane < 8} {incr lane} {
  foreach group {0 1} {
    set exponent {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend exponent [macro_bit $group $lane [expr {23 + $bit}]]
    }
    set top_mantissa [list [macro_bit $group $lane 22] [macro_bit $group $lane 21] [macro_bit $group $lane 20]]
    set tag l${lane}_g$group
    set low  [new_net low_$tag]
    set mid  [new_net mid_$tag]
    set high [new_net high_$tag]
    add_cell AO31x2_ASAP7_75t_L low_$tag \
      [list A1 [lindex $top_mantissa 0] A2 [lindex $top_mantissa 1] A3 [lindex $top_mantissa 2] \
            B [lindex $exponent 0] Y $low]
    add_cell AND4x1_ASAP7_75t_L mid_$tag \
      [list A [lindex $exponent 3] B [lindex $exponent 2] C [lindex $exponent 1] D $low Y $mid]
    add_cell OR4x1_ASAP7_75t_L high_$tag \
      [list A [lindex $exponent 6] B [lindex $exponent 5] C [lindex $exponent 4] D $mid Y $high]
    set exponent_top($group) [lindex $exponent 7]
    set above($group) $high
  }

  set saturate   [new_net saturate_l$lane]
  set saturate_n [new_net saturate_n_l$lane]
  add_cell AO33x2_ASAP7_75t_L saturate_l$lane \
    [list A1 $e5m2_group1 A2 $exponent_top(1) A3 $above(1) \
          B1 $e5m2_group0 B2 $exponent_top(0) B3 $above(0) Y $saturate]
  add_cell INVx1_ASAP7_75t_L saturate_n_l$lane [list A $saturate Y $saturate_n]

  # An overflow gave 8'h7C, so bits 2 to 0 become 0, 1, 1 unless the value is
  # a NaN. The gates sit on the send path's worst paths and are SLVT. A data
  # net whose value already follows a patched net in FP8 mode is left alone.
  foreach parity {0 1} {
    set tag l${lane}_p$parity
    set nets [list [dict get $data_nets [list $lane $parity 0]] \
                   [dict get $data_nets [list $lane $parity 1]] \
                   [dict get $data_nets [list $lane $parity 2]]]
    if {[follows_patched [lindex $nets 0]]} {
      note "lane $lane parity $parity follows the patched parity, [join [lmap net $nets {$net getName}] {, }] left alone"
      continue
    }
    lassign $nets bit0 bit1 bit2
    set old0 [split_driver $bit0 old_${tag}_b0]
    set old1 [split_driver $bit1 old_${tag}_b1]
    set old2 [split_driver $bit2 old_${tag}_b2]
    lappend patched_nets $bit0 $bit1 $bit2
    set old1_n [new_net old_n_${tag}_b1]
    add_cell OR2x4_ASAP7_75t_SL  bit1_$tag  [list A $old1 B $saturate Y $bit1]
    add_cell OA21x2_ASAP7_75t_SL bit2_$tag  [list A1 $saturate_n A2 $old1 B $old2 Y $bit2]
    add_cell INVx1_ASAP7_75t_SL  old_n_$tag [list A $old1 Y $old1_n]
    add_cell AO21x2_ASAP7_75t_SL bit0_$tag  [list A1 $saturate A2 $old1_n B $old0 Y $bit0]
  }
}
note "[llength $new_insts] cells and [llength $new_nets] nets added"

# ==============================================================================
# Placement
# ==============================================================================

# Each new cell starts at the mean of the pins that it connects to, new cells
# included, and the legalizer then moves only new cells into free sites.
proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst $new_insts {
  $inst setPlacementStatus NONE
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set center [pin_center $other]
        if {![llength $center]} continue
        incr sum_x [lindex $center 0]
        incr sum_y [lindex $center 1]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

# Fill is taken out first, since locked fill would stay.
remove_fillers
set row0_flop [$block findInst {u_send.round_row_q[0]$_DFF_P_}]
$row0_buffer setLocation {*}[$row0_flop getLocation]

set status [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set wanted [dict create]
foreach inst $new_insts {
  dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
set moved_most 0
foreach inst $new_insts {
  lassign [dict get $wanted [$inst getName]] want_x want_y
  lassign [$inst getLocation] x y
  set moved_most [expr {max($moved_most, abs($x - $want_x) + abs($y - $want_y))}]
}
note [format "new cells legalized at most %.2f um from their wanted places" \
        [expr {$moved_most / double([$block getDbUnitsPerMicron])}]]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

set fill_cells {}
foreach vt $cell_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
tee -variable placement_messages {check_placement -verbose}
if {[regexp -nocase {violation|fail|error} $placement_messages]} {
  error "placement after the patch: $placement_messages"
}

# ==============================================================================
# Routing
# ==============================================================================

# Wires of every net whose pins were added, removed or moved are taken out,
# so that the detailed router draws them again. Other wires stay.
set rerouted {}
dict for {net_name terminals} [net_terminals] {
  if {[dict exists $terminals_before $net_name] && [dict get $terminals_before $net_name] eq $terminals} continue
  set net [$block findNet $net_name]
  if {[llength $terminals] == 0} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net_name
}
note "[llength $rerouted] nets to route"
set channel [open $layout_dir/eco_rerouted.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
global_route -start_incremental
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt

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

set antenna_nets [check_antennas -report_file $layout_dir/eco_antenna.rpt]
set report     [open $route_drc]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
note "$violations DRC violations, $antenna_nets antenna violations after routing"

write_db $layout_dir/eco_routed.odb
if {$violations || $antenna_nets} {
  error "the patch route ends with $violations DRC and $antenna_nets antenna violations, see $route_drc"
}

# ==============================================================================
# Timing
# ==============================================================================

set spef $layout_dir/eco.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}

set timing_report $layout_dir/eco_timing.rpt
file delete $timing_report
foreach corner $timing_corners {
  tee -file $timing_report -append [list puts [format "%s  setup WNS %7.1f ps  hold WNS %7.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]]
}
set patched_pins {}
foreach key [dict keys $data_nets] {
  foreach iterm [[dict get $data_nets $key] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend patched_pins "[[$iterm getInst] getName]/D"
    }
  }
}
tee -file $timing_report -append [list report_checks -path_delay max -to [get_pins $patched_pins] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1]
tee -file $timing_report -append [list report_checks -path_delay min -to [get_pins $patched_pins] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1]

note [format "routed: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]

# ==============================================================================
# Setup repair by threshold voltage
# ==============================================================================

# The patch gates add a stage to paths that had 23 ps left. The logic cells
# on the paths that now miss the margin take their SLVT twins, which have the
# same footprint and pins, so no cell moves and no wire changes.
set setup_margin 10.0
set swapped {}
proc faster_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
    return ""
  }
  if {[string match {SDF*} $base] || [string match {ICG*} $base] || [string match {DFF*} $base]} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 4 \
              -slack_max $setup_margin -sort_by_slack]
  if {![llength $ends]} break
  set changed 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [$inst isBlock]} continue
      set faster [faster_master $inst]
      if {$faster eq ""} continue
      set lib_cell [get_lib_cells */$faster]
      if {![llength $lib_cell]} continue
      replace_cell [get_cells [$inst getName]] $lib_cell
      lappend swapped [$inst getName]
      incr changed
    }
  }
  note [format "swap round %d: %d cells to SLVT, worst setup slack %.1f ps" $round $changed [worst_slack -max]]
  if {!$changed} break
}
note "[llength [lsort -unique $swapped]] cells swapped to SLVT"
set channel [open $layout_dir/eco_swapped.txt w]
puts $channel [join [lsort -unique $swapped] \n]
close $channel

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
note [format "worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_slack $hold_slack]
foreach corner $timing_corners {
  tee -file $timing_report -append [list puts [format "after swaps: %s  setup WNS %7.1f ps  hold WNS %7.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]]
}
tee -file $timing_report -append [list report_checks -path_delay max -to [get_pins $patched_pins] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1]

if {$setup_slack < 0 || $hold_slack < 0} {
  error [format "the patched layout misses timing: setup %.1f ps, hold %.1f ps, see %s" \
           $setup_slack $hold_slack $timing_report]
}

# ==============================================================================
# Final files
# ==============================================================================

set final_dir $::env(ECO_FINAL)
file mkdir $final_dir
write_db      $final_dir/$design_name.odb
write_def     $final_dir/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/$design_name.v
note "[expr {[llength [$block getInsts]] - $cells_before}] instances more than the start, fill included"
