# ------------------------------------------------------------------------------
# port_clock_arrival.tcl : clock arrival at the stream port registers
# ------------------------------------------------------------------------------

set clock_name clk
set macro      [expr {[info exists ::env(MACRO_MASTER)] ? $::env(MACRO_MASTER) : "fakeregfile_128x64"}]

# ==============================================================================
# Inputs
# ==============================================================================

foreach name {PORT_CLOCK_CORNER PLATFORM_DIR VIEW_SEQ_DIR PORT_CLOCK_DEF PORT_CLOCK_SPEF PORT_CLOCK_SDC PORT_CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port clock: $name is not set"
  }
}
set corner $::env(PORT_CLOCK_CORNER)
if {$corner ni {SS FF}} {
  error "port clock: PORT_CLOCK_CORNER is $corner, not SS or FF"
}
set platform $::env(PLATFORM_DIR)
set seq_dir  $::env(VIEW_SEQ_DIR)
source [file join [file dirname [info script]] timing_views.tcl]

foreach file [list $::env(PORT_CLOCK_DEF) $::env(PORT_CLOCK_SPEF) $::env(PORT_CLOCK_SDC)] {
  if {![file readable $file]} {
    error "port clock: cannot read $file"
  }
}

foreach lef $kit_lefs {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $kit_libs {
  read_liberty $lib
}
read_def $::env(PORT_CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(PORT_CLOCK_SDC)
set_propagated_clock [all_clocks]

# Every driven net must be annotated. Outputs left open have no net to annotate.
read_spef $::env(PORT_CLOCK_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count listed partial]} {
  error "port clock: no parasitic annotation summary in\n$annotation"
}
set unannotated {}
foreach name [split [string trim $listed] \n] {
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $name]]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated [string trim $name]
  }
}
if {[llength $unannotated] || $partial} {
  error "port clock: [llength $unannotated] driven nets and $partial partly have no parasitics in $::env(PORT_CLOCK_SPEF): [lrange $unannotated 0 9]"
}

# ==============================================================================
# Netlist queries
# ==============================================================================

# Clock pin of every edge-triggered register, by instance. The macros' Liberty
# makes them registers too, so they are taken apart.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne $macro} {
    dict set clock_pins [get_full_name $cell] $pin
  }
}

# The timer does not take a port as the object of a net, so the database names it.
proc port_net {port} {
  set block [ord::get_db_block]
  set net [get_nets -quiet [[[$block findBTerm $port] getNet] getName]]
  if {[llength $net] != 1} {
    error "port clock: port $port has no single net"
  }
  return $net
}

proc buffer_or_inverter {cell} {
  set lib_cell [get_lib_cells -of_objects $cell]
  expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}
}

proc single_pin {cell direction} {
  set pins [get_pins -of_objects $cell -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    error "port clock: [get_full_name $cell] has [llength $pins] pins of direction $direction"
  }
  return $pins
}

# Registers whose D pin an input port reaches through buffers and inverters
# alone, and the number of other cell inputs on that tree
proc registers_after {port} {
  set registers {}
  set other_loads 0
  set nets [list [port_net $port]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $::clock_pins $name]} {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend registers $name
        } else {
          incr other_loads
        }
      } elseif {[buffer_or_inverter $cell]} {
        lappend nets [get_nets -of_objects [single_pin $cell output]]
      } else {
        incr other_loads
      }
    }
  }
  list [lsort -unique $registers] $other_loads
}

# Register that drives an output port through buffers and inverters alone
proc register_before {port} {
  set net [port_net $port]
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "port clock: output $port is traced to a net with [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects $drivers]
    set name [get_full_name $cell]
    if {[dict exists $::clock_pins $name]} {
      return $name
    }
    if {![buffer_or_inverter $cell]} {
      error "port clock: output $port is driven through $name ([get_property $cell ref_name]), which is no buffer or inverter"
    }
    set net [get_nets -of_objects [single_pin $cell input]]
  }
}

# First registers behind an input port through any logic, as the ends of its
# timed paths. Clock gate enables end such paths too and are returned apart.
proc first_endpoints {port} {
  set registers {}
  set others {}
  set ends [sta::find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin  [get_property $end endpoint]
    set name [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $::clock_pins $name] && [get_property $pin lib_pin_name] eq "D"} {
      lappend registers $name
    } else {
      lappend others [get_full_name $pin]
    }
  }
  list [lsort -unique $registers] [lsort -unique $others]
}

proc stream_ports {direction pattern} {
  lmap port [get_ports -quiet -filter "direction == $direction" $pattern] {get_full_name $port}
}

# ==============================================================================
# Port groups
# ==============================================================================

set group_names {chunk_input chunk_ready result_output result_ready}
set group_ports [dict create \
  chunk_input   [stream_ports input  s_axis_*] \
  chunk_ready   [stream_ports output s_axis_*] \
  result_output [stream_ports output m_axis_*] \
  result_ready  [stream_ports input  m_axis_*]]
foreach group $group_names {
  if {![llength [dict get $group_ports $group]]} {
    error "port clock: group $group has no port"
  }
}

set group_registers {}
set logic_notes     {}
set gate_notes      {}

# Chunk input. A port that also feeds logic has its registers behind that logic noted.
foreach port [dict get $group_ports chunk_input] {
  lassign [registers_after $port] registers other_loads
  if {![llength $registers]} {
    error "port clock: input $port reaches no register D pin through buffers and inverters"
  }
  dict lappend group_registers chunk_input {*}$registers
  if {$other_loads} {
    lassign [first_endpoints $port] behind
    set behind [lmap name $behind {if {$name in $registers} continue; set name}]
    lappend logic_notes [list $port $other_loads $behind]
  }
}

# Chunk ready and result output
foreach group {chunk_ready result_output} {
  foreach port [dict get $group_ports $group] {
    dict lappend group_registers $group [register_before $port]
  }
}

# m_axis_tready feeds the output buffer's control only, so its first registers
# lie behind that logic and are taken at the ends of its timed paths.
foreach port [dict get $group_ports result_ready] {
  lassign [first_endpoints $port] registers gates
  if {![llength $registers]} {
    error "port clock: input $port reaches no register through logic"
  }
  dict lappend group_registers result_ready {*}$registers
  foreach gate $gates {
    lappend gate_notes [list $port $gate]
  }
}

# ==============================================================================
# Clock arrival
# ==============================================================================

proc clocked_by {pin clock_name} {
  expr {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]}
}

proc summary {values} {
  set count [llength $values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set arrivals {}
foreach group $group_names {
  set registers [lsort -unique [dict get $group_registers $group]]
  if {![llength $registers]} {
    error "port clock: group $group has no register"
  }
  foreach name $registers {
    set pin [dict get $clock_pins $name]
    if {![clocked_by $pin $clock_name]} {
      error "port clock: register $name of group $group is not clocked by $clock_name"
    }
    dict set arrivals $group $name [get_property $pin arrival_max_rise]
  }
}

# ==============================================================================
# Report
# ==============================================================================

set report [open $::env(PORT_CLOCK_REPORT) w]
puts $report "Stream port registers, clock $clock_name at $corner"
puts $report "Layout      $::env(PORT_CLOCK_DEF)"
puts $report "Parasitics  $::env(PORT_CLOCK_SPEF)"
puts $report "Late rising clock arrival at the register clock pins, in ps"
puts $report ""
puts $report [format "%-14s %6s %10s %9s %9s %9s" group ports registers mean min max]
set summary_lines {}
foreach group $group_names {
  lassign [summary [dict values [dict get $arrivals $group]]] count mean lowest highest
  puts $report [format "%-14s %6d %10d %9.2f %9.2f %9.2f" $group [llength [dict get $group_ports $group]] \
                  $count $mean $lowest $highest]
  lappend summary_lines [format "port clock %s %s: count %d mean %.2f min %.2f max %.2f ps" \
                           $corner $group $count $mean $lowest $highest]
}

puts $report ""
puts $report "Chunk input ports that also feed logic, with the registers behind it"
foreach note $logic_notes {
  lassign $note port loads behind
  puts $report [format "  %-16s %3d loads  %s" $port $loads [join $behind " "]]
}
if {![llength $logic_notes]} {
  puts $report "  none"
}

puts $report ""
puts $report "Clock gate enables among the first endpoints of result_ready"
foreach note $gate_notes {
  puts $report [format "  %-16s %s" {*}$note]
}
if {![llength $gate_notes]} {
  puts $report "  none"
}

puts $report ""
puts $report "Registers of chunk_ready and result_ready"
foreach group {chunk_ready result_ready} {
  dict for {name arrival} [dict get $arrivals $group] {
    puts $report [format "  %-14s %-48s %9.2f" $group $name $arrival]
  }
}

puts $report ""
puts $report [join $summary_lines \n]
close $report

puts [join $summary_lines \n]
