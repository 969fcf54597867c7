# ------------------------------------------------------------------------------
# hold_buffers.tcl : hold buffers of a layout by class and cause
# ------------------------------------------------------------------------------

# ==============================================================================
# Inputs
# ==============================================================================

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold buffers: $name is not set"
  }
  return $::env($name)
}

proc optional_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set repository  [file dirname [file dirname [file normalize [info script]]]]
set database    [required_env HOLD_ODB]
set report_file [required_env HOLD_REPORT]
set dont_use    [required_env DONT_USE]
set spef_ss     [optional_env HOLD_SPEF_SS ""]
set spef_ff     [optional_env HOLD_SPEF_FF ""]
set sdc_file    [optional_env HOLD_SDC [file join $repository constraints func_900.sdc]]

# The repair names the cells it inserts after its own counter.
set hold_prefix  [optional_env HOLD_PREFIX hold]
set hold_masters [optional_env HOLD_MASTERS {BUFx*_ASAP7_75t_*}]

set macro_master       [expr {[info exists ::env(MACRO_MASTER)] ? $::env(MACRO_MASTER) : "fakeregfile_128x64"}]
set scan_masters       {SDFH*}
set scan_input         SI
set clock_gate_masters {ICG*}
set delay_cell_masters {HB*}
set buffer_masters     {BUF*}
set threads            4

# The macro's write pins are captured by wclk and its read pins by rclk.
set macro_capture_clocks {w* wclk r* rclk}

if {($spef_ss eq "") != ($spef_ff eq "")} {
  error "hold buffers: set both HOLD_SPEF_SS and HOLD_SPEF_FF, or neither"
}
set timed [expr {$spef_ss ne ""}]
set inputs [list $database]
if {$timed} {
  required_env PLATFORM_DIR
  lappend inputs $spef_ss $spef_ff $sdc_file
}
foreach file $inputs {
  if {![file readable $file]} {
    error "hold buffers: cannot read $file"
  }
}
file mkdir [file dirname $report_file]

# ==============================================================================
# Database and timing
# ==============================================================================

# Liberty at SS and FF as the layout stages read it. Their shared file only
# creates its stage folder, so the report's folder serves when none is set.
if {$timed} {
  if {![info exists ::env(LAYOUT_DIR)]} {
    set ::env(LAYOUT_DIR) [file dirname $report_file]
  }
  set timing_corners {ss ff}
  source [file join $repository flow load.tcl]
}
set_thread_count $threads
read_db $database

if {$timed} {
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_propagated_clock [all_clocks]
  read_spef -corner ss $spef_ss
  read_spef -corner ff $spef_ff
}

set block [ord::get_db_block]

# ==============================================================================
# Netlist tracing
# ==============================================================================

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc master_name {inst} {
  [$inst getMaster] getName
}

proc is_port {pin} {
  string match *dbBTerm* $pin
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return {none {}}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc clock_pins {inst} {
  set pins {}
  foreach iterm [signal_pins $inst Input] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc input_net {inst} {
  [lindex [signal_pins $inst Input] 0] getNet
}

proc output_net {inst} {
  [lindex [signal_pins $inst Output] 0] getNet
}

# A buffer or an inverter, known by its one input and one output
proc is_repeater {inst} {
  expr {[llength [signal_pins $inst Input]] == 1 && [llength [signal_pins $inst Output]] == 1
        && ![llength [clock_pins $inst]]}
}

proc is_hold_buffer {inst} {
  dict exists $::hold_buffers [$inst getName]
}

# Macro, clock gate, flop, or logic for any other cell
proc cell_kind {inst} {
  set master [master_name $inst]
  if {$master eq $::macro_master} {
    return macro
  }
  if {![llength [clock_pins $inst]]} {
    return logic
  }
  if {[matches_any $master $::clock_gate_masters]} {
    return gate
  }
  return flop
}

# ==============================================================================
# Hold buffers
# ==============================================================================

# The name finds them, and the master and the pins confirm each one.
set hold_buffers {}
set masters      {}
set named        0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${hold_prefix}\[0-9\]+\$" $name]} continue
  incr named
  set master  [master_name $inst]
  set inputs  [signal_pins $inst Input]
  set outputs [signal_pins $inst Output]
  if {![matches_any $master $hold_masters]} {
    error "hold buffers: $name is a $master, which matches no hold master ($hold_masters)"
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "hold buffers: $name ($master) has [llength $inputs] inputs and [llength $outputs] outputs"
  }
  if {[[lindex $inputs 0] getNet] eq "NULL" || [[lindex $outputs 0] getNet] eq "NULL"} {
    error "hold buffers: $name ($master) is not connected on both sides"
  }
  dict set hold_buffers $name $inst
  dict incr masters $master
}
if {![dict size $hold_buffers]} {
  error "hold buffers: no instance named ${hold_prefix}<N> in $database"
}

# ==============================================================================
# Chains
# ==============================================================================

# A chain is every hold buffer behind one source net, which a cell other than a
# hold buffer drives. The repair branches a chain where its loads need
# different delays, so a chain can be a tree. A buffer or an inverter that
# drives a single pin between hold buffers stays inside the chain.
proc single_load {net} {
  set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] == 1 && ![llength [$net getBTerms]]} {
    return [lindex $loads 0]
  }
  return ""
}

proc hold_buffer_behind {inst} {
  while {![is_hold_buffer $inst]} {
    if {![is_repeater $inst] || [single_load [output_net $inst]] eq ""} {
      return ""
    }
    lassign [net_driver [input_net $inst]] kind driver
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return $inst
}

proc source_net {inst} {
  set net [input_net $inst]
  while 1 {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return $net
    }
    set upstream [hold_buffer_behind [$driver getInst]]
    if {$upstream eq ""} {
      return $net
    }
    set net [input_net $upstream]
  }
}

# Loads of a chain, each with the hold buffers in front of it
proc walk_chain {net path} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      walk_chain [output_net $inst] [concat $path [list [$inst getName]]]
    } elseif {[llength $path]} {
      set end [series_end $iterm]
      if {[is_hold_buffer [$end getInst]]} {
        set inst [$end getInst]
        walk_chain [output_net $inst] [concat $path [list [$inst getName]]]
      } else {
        lappend ::chain_loads [list $end $path]
      }
    }
  }
  if {[llength $path]} {
    foreach bterm [$net getBTerms] {
      lappend ::chain_loads [list $bterm $path]
    }
  }
}

set chains {}
dict for {name inst} $hold_buffers {
  set net [source_net $inst]
  dict set chains [$net getName] $net
}

# ==============================================================================
# Loads and classes
# ==============================================================================

# A buffer or an inverter that drives a single pin is looked through. One that
# drives more pins ends the walk, and its input is the endpoint.
proc series_end {iterm} {
  while 1 {
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst] || ![is_repeater $inst]} {
      return $iterm
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      error "hold buffers: [pin_name $iterm] leads to [$inst getName], whose output is open"
    }
    set load [single_load $net]
    if {$load eq ""} {
      return $iterm
    }
    set iterm $load
  }
}

# Every pin behind an endpoint, through buffers and inverters of any kind
proc final_loads {pin} {
  if {[is_port $pin]} {
    return [list $pin]
  }
  set inst [$pin getInst]
  if {![is_repeater $inst]} {
    return [list $pin]
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    error "hold buffers: [pin_name $pin] leads to [$inst getName], whose output is open"
  }
  set found {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend found {*}[final_loads $load]
    }
  }
  lappend found {*}[$net getBTerms]
  if {![llength $found]} {
    error "hold buffers: [pin_name $pin] leads to [$inst getName], which drives nothing"
  }
  return $found
}

proc load_class {pin} {
  if {[is_port $pin]} {
    if {[$pin getIoType] ne "OUTPUT"} {
      error "hold buffers: a chain ends at port [$pin getName], which is not an output"
    }
    return data
  }
  set master [master_name [$pin getInst]]
  set mterm  [$pin getMTerm]
  if {![$pin isInputSignal] || [$mterm getSigType] eq "CLOCK"} {
    error "hold buffers: a chain ends at [pin_name $pin] of a $master, which is not a data input"
  }
  if {[matches_any $master $::scan_masters] && [$mterm getName] eq $::scan_input} {
    return scan
  }
  if {$master eq $::macro_master} {
    return macro
  }
  return data
}

# Where loads of several classes share buffers, the macro's 50 ps hold check
# and then the short scan connection are taken to be what needed the delay.
set classes {macro scan data}

proc first_class {found} {
  foreach class $::classes {
    if {$class in $found} {
      return $class
    }
  }
}

# Endpoints with their class, chain and buffers in front
set endpoints    {}
set mixed_chains 0
dict for {net_name net} $chains {
  set ::chain_loads {}
  walk_chain $net {}
  if {![llength $::chain_loads]} {
    error "hold buffers: the chain on $net_name drives no load"
  }
  set chain_classes {}
  foreach load $::chain_loads {
    lassign $load pin path
    set found [lsort -unique [lmap final [final_loads $pin] {load_class $final}]]
    lappend chain_classes {*}$found
    lappend endpoints [dict create pin $pin class [first_class $found] source $net_name path $path]
  }
  if {[llength [lsort -unique $chain_classes]] > 1} {
    incr mixed_chains
  }
}

# Buffer and chain classes
set buffer_class {}
set chain_class  {}
foreach endpoint $endpoints {
  set class  [dict get $endpoint class]
  set source [dict get $endpoint source]
  foreach name [dict get $endpoint path] {
    if {[dict exists $buffer_class $name]} {
      dict set buffer_class $name [first_class [list $class [dict get $buffer_class $name]]]
    } else {
      dict set buffer_class $name $class
    }
  }
  if {[dict exists $chain_class $source]} {
    dict set chain_class $source [first_class [list $class [dict get $chain_class $source]]]
  } else {
    dict set chain_class $source $class
  }
}
if {[dict size $buffer_class] != [dict size $hold_buffers]} {
  error "hold buffers: [expr {[dict size $hold_buffers] - [dict size $buffer_class]}] hold buffers reach no load"
}

# ==============================================================================
# Launch and capture clocks
# ==============================================================================

# Back through buffers and inverters to a flop, a macro, a port or a logic gate
proc launch_of {net} {
  while 1 {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list port ""]
    }
    if {$kind eq "none"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list [cell_kind $inst] $inst]
    }
    set net [input_net $inst]
  }
}

# Clock gate behind a leaf net, through the tree's buffers
set gate_cache {}
proc gate_of {net} {
  set name [$net getName]
  if {[dict exists $::gate_cache $name]} {
    return [dict get $::gate_cache $name]
  }
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    set gate ungated
  } elseif {$kind eq "none"} {
    set gate undriven
  } elseif {[is_repeater [$driver getInst]]} {
    set gate [gate_of [input_net [$driver getInst]]]
  } else {
    set gate [[$driver getInst] getName]
  }
  dict set ::gate_cache $name $gate
  return $gate
}

proc clock_leaf {inst data_pin} {
  set pins [clock_pins $inst]
  if {[master_name $inst] eq $::macro_master} {
    foreach {pattern clock} $::macro_capture_clocks {
      if {[string match $pattern $data_pin]} {
        set pins [list [$inst findITerm $clock]]
        break
      }
    }
  }
  set net [[lindex $pins 0] getNet]
  if {$net eq "NULL"} {
    error "hold buffers: [$inst getName] has no clock"
  }
  return $net
}

proc leaf_relation {launch capture capture_pin} {
  set launch_net  [clock_leaf $launch {}]
  set capture_net [clock_leaf $capture $capture_pin]
  if {$launch_net eq $capture_net} {
    return same_leaf
  }
  set launch_gate  [gate_of $launch_net]
  set capture_gate [gate_of $capture_net]
  if {$launch_gate eq $capture_gate} {
    return [expr {$launch_gate eq "ungated" ? "other_leaf_ungated" : "other_leaf_same_gate"}]
  }
  if {"ungated" in [list $launch_gate $capture_gate]} {
    return ungated_and_gated
  }
  return other_gates
}

set causes {
  same_leaf            "same leaf"
  other_leaf_same_gate "other leaf, same gate"
  other_leaf_ungated   "other leaf, both ungated"
  other_gates          "different gates"
  ungated_and_gated    "ungated against gated"
  macro_launch         "macro launch"
  port_launch          "port launch"
  port_capture         "port capture"
  unresolved           "not resolved"
}

# ==============================================================================
# Paths at FF
# ==============================================================================

proc sta_pin {pin} {
  if {[is_port $pin]} {
    return [get_ports [$pin getName]]
  }
  get_pins [pin_name $pin]
}

# Worst FF hold path through the chain's last buffer into the endpoint
proc endpoint_path {endpoint} {
  set last    [lindex [dict get $endpoint path] end]
  set through [get_pins -of_objects [get_cells $last] -filter "direction == output"]
  set to      [sta_pin [dict get $endpoint pin]]
  set ends [find_timing_paths -path_delay min -corner ff -through $through -to $to -group_path_count 1]
  if {![llength $ends]} {
    set ends [find_timing_paths -path_delay min -corner ff -through $through -through $to -group_path_count 1]
  }
  lindex $ends 0
}

proc path_instance {pin} {
  set name  [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  $::block findInst [string range $name 0 [expr {$slash - 1}]]
}

proc early_clock_arrival {iterm} {
  tee -quiet -variable arrivals [list report_arrival -scene ff -digits 3 [get_pins [pin_name $iterm]]]
  if {![regexp -line {^\(\S+ \^\) r ([-0-9.]+):} $arrivals -> arrival]} {
    error "hold buffers: no rising clock arrives at [pin_name $iterm]:\n$arrivals"
  }
  return $arrival
}

# ==============================================================================
# Endpoints by cause
# ==============================================================================

# The walk names the launching cell. Where it ends at a logic gate, the timed
# path's startpoint is taken, and where the endpoint is no register pin, the
# path's endpoint.
set launch_agree    0
set launch_compared 0
set index           0
foreach endpoint $endpoints {
  set pin [dict get $endpoint pin]
  lassign [launch_of [dict get $chains [dict get $endpoint source]]] launch_kind launch
  if {[is_port $pin]} {
    lassign [list port "" [$pin getName]] capture_kind capture capture_pin
  } else {
    lassign [list [cell_kind [$pin getInst]] [$pin getInst] [[$pin getMTerm] getName]] capture_kind capture capture_pin
  }

  set path ""
  if {$timed} {
    set path [endpoint_path $endpoint]
  }
  if {$path ne ""} {
    set start      [path_instance [get_property $path startpoint]]
    set start_kind [expr {$start eq "" ? "port" : [cell_kind $start]}]
    if {$launch_kind in {flop macro port}} {
      incr launch_compared
      if {$start_kind eq $launch_kind && $start eq $launch} {
        incr launch_agree
      }
    } else {
      lassign [list $start_kind $start] launch_kind launch
    }
    if {$capture_kind eq "logic"} {
      set end_pin      [get_property $path endpoint]
      set capture      [path_instance $end_pin]
      set capture_kind [expr {$capture eq "" ? "port" : [cell_kind $capture]}]
      set capture_pin  [lindex [split [get_full_name $end_pin] /] end]
    }
    dict set endpoint slack [get_property $path slack]
  }

  if {$launch_kind eq "port"} {
    set cause port_launch
  } elseif {$launch_kind eq "macro"} {
    set cause macro_launch
  } elseif {$capture_kind eq "port"} {
    set cause port_capture
  } elseif {$launch_kind in {flop gate} && $capture_kind in {flop gate macro}} {
    set cause [leaf_relation $launch $capture $capture_pin]
  } else {
    set cause unresolved
  }
  dict set endpoint cause $cause

  # Skew as the hold check takes it
  if {$path ne "" && $launch_kind in {flop gate macro} && $capture_kind in {flop gate macro}} {
    set launch_clock [lindex [clock_pins $launch] 0]
    if {$launch_kind eq "macro"} {
      set launch_clock [$launch findITerm rclk]
    }
    set capture_arrival [expr {[sta::PathEnd_target_clk_arrival $path] * 1e12}]
    set credit          [expr {-[sta::PathEnd_check_crpr $path] * 1e12}]
    dict set endpoint skew   [expr {$capture_arrival - [early_clock_arrival $launch_clock] - $credit}]
    dict set endpoint credit $credit
  }
  lset endpoints $index $endpoint
  incr index
}

# ==============================================================================
# Counts
# ==============================================================================

foreach class $classes {
  dict set buffers_by   $class 0
  dict set chains_by    $class 0
  dict set endpoints_by $class 0
}
dict for {name class} $buffer_class {
  dict incr buffers_by $class
}
dict for {source class} $chain_class {
  dict incr chains_by $class
}

# A buffer takes the cause of the first endpoint behind it in its own class.
set buffer_cause  {}
set depths        {}
set cause_by      {}
set skew_by       {}
set skew_by_cause {}
set credit_by     {}
set slack_by      {}
foreach endpoint $endpoints {
  set class [dict get $endpoint class]
  set cause [dict get $endpoint cause]
  dict incr endpoints_by $class
  dict incr depths   "$class [llength [dict get $endpoint path]]"
  dict incr cause_by "$class $cause"
  foreach name [dict get $endpoint path] {
    if {![dict exists $buffer_cause $name] && [dict get $buffer_class $name] eq $class} {
      dict set buffer_cause $name $cause
    }
  }
  if {[dict exists $endpoint skew]} {
    dict lappend skew_by       $class          [dict get $endpoint skew]
    dict lappend skew_by_cause "$class $cause" [dict get $endpoint skew]
    dict lappend credit_by     $class          [dict get $endpoint credit]
  }
  if {[dict exists $endpoint slack]} {
    dict lappend slack_by $class [dict get $endpoint slack]
  }
}
set buffers_by_cause {}
dict for {name cause} $buffer_cause {
  dict incr buffers_by_cause "[dict get $buffer_class $name] $cause"
}

# Scan connections and macro inputs, leaving out pins on tie cells
proc driven_by_logic {iterm} {
  lassign [net_driver [$iterm getNet]] kind driver
  expr {$kind eq "port" || ($kind eq "pin" && [llength [signal_pins [$driver getInst] Input]])}
}

set scan_endpoints {}
foreach endpoint $endpoints {
  set pin [dict get $endpoint pin]
  if {[dict get $endpoint class] eq "scan" && ![is_port $pin]} {
    dict set scan_endpoints [pin_name $pin] 1
  }
}

set scan_connections 0
set scan_causes      {}
set macro_inputs     0
foreach inst [$block getInsts] {
  set master [master_name $inst]
  if {[matches_any $master $scan_masters]} {
    set iterm [$inst findITerm $scan_input]
    if {![driven_by_logic $iterm]} continue
    incr scan_connections
    lassign [launch_of [$iterm getNet]] kind launch
    if {$kind in {flop gate}} {
      set cause [leaf_relation $launch $inst $scan_input]
    } elseif {$kind in {port macro}} {
      set cause ${kind}_launch
    } else {
      set cause unresolved
    }
    dict incr scan_causes "all $cause"
    if {[dict exists $scan_endpoints [pin_name $iterm]]} {
      dict incr scan_causes "repaired $cause"
    }
  } elseif {$master eq $macro_master} {
    foreach iterm [signal_pins $inst Input] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        incr macro_inputs [driven_by_logic $iterm]
      }
    }
  }
}

# Delay cells and buffers left to the repair
set delay_cells   {}
set barred_delays {}
set free_buffers  {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[matches_any $name $delay_cell_masters]} {
      lappend delay_cells $name
      if {[matches_any $name $dont_use]} {
        lappend barred_delays $name
      }
    } elseif {[matches_any $name $buffer_masters] && ![matches_any $name $dont_use]} {
      lappend free_buffers [regsub {_ASAP7_.*} $name ""]
    }
  }
}
set delay_cells   [lsort -unique $delay_cells]
set barred_delays [lsort -unique $barred_delays]
set free_buffers  [lsort -dictionary -unique $free_buffers]

# ==============================================================================
# Report
# ==============================================================================

set lines {}
proc line {args} {
  lappend ::lines [join $args ""]
}

proc count_of {dictionary key} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

proc sum {values} {
  tcl::mathop::+ 0 {*}$values
}

proc mean {values} {
  expr {[sum $values] / double([llength $values])}
}

proc list_min {values} {
  tcl::mathfunc::min {*}$values
}

proc list_max {values} {
  tcl::mathfunc::max {*}$values
}

proc class_row {label values} {
  line [format "%-30s" $label] [join [lmap value $values {format %10d $value}] ""] [format %10d [sum $values]]
}

# A statistic of each class and of all classes together
proc statistic_row {label by_class measure format_string} {
  set row {}
  foreach class [concat $::classes total] {
    if {$class eq "total"} {
      set values [concat {*}[dict values $by_class]]
    } elseif {[dict exists $by_class $class]} {
      set values [dict get $by_class $class]
    } else {
      set values {}
    }
    if {[llength $values]} {
      lappend row [format $format_string [{*}$measure $values]]
    } else {
      lappend row [format %10s -]
    }
  }
  line [format "%-30s" $label] [join $row ""]
}

proc heading {{label ""}} {
  line [format "%-30s" $label] [join [lmap class $::classes {format %10s $class}] ""] [format %10s total]
}

set total       [dict size $hold_buffers]
set chain_count [dict size $chains]
set used        [lsort -unique [lmap master [dict keys $masters] {regsub {_ASAP7_.*} $master ""}]]

# Title
line "Hold buffers of $database"
if {$timed} {
  line "Timing from $sdc_file with $spef_ss and $spef_ff."
} else {
  line "No timing was read, so causes come from the netlist alone."
}

# Section 1
line ""
line "1 Hold buffers"
line ""
line "A hold buffer is an instance named ${hold_prefix}<N>, the name that the repair gives the cells that it"
line "inserts. The name decides, and each of the $named named instances is checked to be a $hold_masters"
line "with one input and one output, both connected. They are counted by master below."
line ""
line [format "%-30s%10s" Master Buffers]
foreach master [lsort [dict keys $masters]] {
  line [format "%-30s%10d" $master [dict get $masters $master]]
}
line [format "%-30s%10d" Total $total]
line ""
line "The libraries hold [llength $delay_cells] delay cells ([join [lsort -unique [lmap name $delay_cells {regsub {_ASAP7_.*} $name ""}]] {, }])."
line "The dont-use list ($dont_use) bars [llength $barred_delays] of them."
line "The buffers left to the repair are [join $free_buffers {, }]."
if {[llength $barred_delays] == [llength $delay_cells]} {
  line "The repair could use no delay cell, so every chain is built of [join $used { and }] buffers."
}

# Section 2
line ""
line "2 Classes"
line ""
line "A chain is every hold buffer behind one source net. Its endpoints are the pins that it drives, looking"
line "through any buffer or inverter that drives a single pin. An endpoint that reaches the $scan_input pin of a"
line "$scan_masters flop is a scan connection (scan), one that reaches an input of $macro_master is data into a"
line "macro (macro), and any other is other data (data). An endpoint, buffer or chain that reaches several"
line "classes takes the first of macro, scan and data, in that order. $mixed_chains chains reach more than one class."
line ""
line "Buffers, chains and endpoints are counted by class below."
line ""
heading
class_row Buffers   [lmap class $classes {dict get $buffers_by $class}]
class_row Chains    [lmap class $classes {dict get $chains_by $class}]
class_row Endpoints [lmap class $classes {dict get $endpoints_by $class}]
line ""
line "Of the $scan_connections scan inputs driven by logic, [dict get $endpoints_by scan] are endpoints. Of the $macro_inputs macro data"
line "inputs driven by logic, [dict get $endpoints_by macro] are."
line ""
line "Endpoints are counted below by the number of hold buffers in front of them."
line ""
heading "Buffers in front"
set longest [list_max [lmap endpoint $endpoints {llength [dict get $endpoint path]}]]
for {set length 1} {$length <= $longest} {incr length} {
  set row [lmap class $classes {count_of $depths "$class $length"}]
  if {[sum $row]} {
    class_row $length $row
  }
}

# Section 3
line ""
line "3 Causes"
line ""
line "The launching cell is found by walking back from the chain's source net through buffers and inverters"
line "to a flop, a macro or a port. Where the walk ends at a logic gate, the startpoint of the worst FF hold"
line "path through the chain is taken, and where an endpoint is no register pin, that path's endpoint."
line "Launch and capture are compared by the net on their clock pins (the leaf) and by the clock gate behind"
line "it. On a scan connection, the same leaf leaves only the flop's clock to QN delay against the SI hold."
if {$timed} {
  line "The walk and the timer name the same launching cell at $launch_agree of the $launch_compared endpoints where both"
  line "found one."
}
line ""
line "Endpoints are counted by cause below."
line ""
heading
dict for {cause name} $causes {
  set row [lmap class $classes {count_of $cause_by "$class $cause"}]
  if {[sum $row]} {
    class_row $name $row
  }
}
line ""
line "Buffers are counted below by the cause of the first endpoint behind them in their own class."
line ""
heading
dict for {cause name} $causes {
  set row [lmap class $classes {count_of $buffers_by_cause "$class $cause"}]
  if {[sum $row]} {
    class_row $name $row
  }
}
line ""
line "Every scan connection is compared below in the same way, with the share that has hold buffers."
line ""
line [format "%-30s%10s%10s%10s" "" all repaired share]
dict for {cause name} $causes {
  set all [count_of $scan_causes "all $cause"]
  if {$all} {
    set repaired [count_of $scan_causes "repaired $cause"]
    line [format "%-30s%10d%10d%9.0f%%" $name $all $repaired [expr {100.0 * $repaired / $all}]]
  }
}

if {$timed} {
  line ""
  line "Skew is the late clock arrival at the capturing pin less the early arrival at the launching pin, at FF,"
  line "less the credit for the part of the tree that both share, as the hold check takes it. Slack is that of"
  line "the worst FF hold path through the chain. Port launches have no skew. All figures are in ps."
  line ""
  heading
  statistic_row "Paths"                    $skew_by   llength  %10d
  statistic_row "Skew, mean"               $skew_by   mean     %10.1f
  statistic_row "Skew, min"                $skew_by   list_min %10.1f
  statistic_row "Skew, max"                $skew_by   list_max %10.1f
  statistic_row "Shared tree credit, mean" $credit_by mean     %10.1f
  statistic_row "Slack, min"               $slack_by  list_min %10.1f
  line ""
  line "The mean skew of each cause is given below."
  line ""
  heading
  dict for {cause name} $causes {
    set by_class {}
    foreach class $classes {
      if {[dict exists $skew_by_cause "$class $cause"]} {
        dict set by_class $class [dict get $skew_by_cause "$class $cause"]
      }
    }
    if {[dict size $by_class]} {
      statistic_row $name $by_class mean %10.1f
    }
  }
  line ""
  line "Endpoints are counted below by skew, in 10 ps bins named by their lower edge."
  line ""
  set bins {}
  dict for {class values} $skew_by {
    foreach value $values {
      dict incr bins "$class [expr {int(floor($value / 10.0)) * 10}]"
    }
  }
  heading "Skew from"
  set edges [lsort -integer -unique [lmap key [dict keys $bins] {lindex $key 1}]]
  if {[llength $edges]} {
    for {set edge [lindex $edges 0]} {$edge <= [lindex $edges end]} {incr edge 10} {
      class_row $edge [lmap class $classes {count_of $bins "$class $edge"}]
    }
  }
}

# Section 4
line ""
line "4 Summary"
line ""
line "The lines below repeat the counts for scripts. Buffers by cause have a line in every class for the"
line "same leaf and for each cause that any class shows."
line ""
proc summary {key value} {
  line [format "hold: %-34s %8s" $key $value]
}
summary buffers          $total
summary chains           $chain_count
summary endpoints        [llength $endpoints]
summary scan_connections $scan_connections
foreach master [lsort [dict keys $masters]] {
  summary master.$master [dict get $masters $master]
}
foreach class $classes {
  summary $class.buffers   [dict get $buffers_by $class]
  summary $class.chains    [dict get $chains_by $class]
  summary $class.endpoints [dict get $endpoints_by $class]
}
foreach cause [dict keys $causes] {
  if {$cause ne "same_leaf" && ![sum [lmap class $classes {count_of $cause_by "$class $cause"}]]} continue
  foreach class $classes {
    summary $class.$cause.buffers [count_of $buffers_by_cause "$class $cause"]
  }
}
if {$timed} {
  foreach class $classes {
    if {[dict exists $skew_by $class]} {
      summary $class.skew_mean_ps [format %.1f [mean [dict get $skew_by $class]]]
      summary $class.skew_max_ps  [format %.1f [list_max [dict get $skew_by $class]]]
    }
  }
}
summary delay_cells_allowed [expr {[llength $delay_cells] - [llength $barred_delays]}]

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join [lsearch -all -inline $lines {hold: *}] \n]
puts "hold buffers: report in $report_file"
