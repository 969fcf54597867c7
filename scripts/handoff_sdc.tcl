# ------------------------------------------------------------------------------
# handoff_sdc.tcl : stand-alone hand-off constraints of one mode and corner
# ------------------------------------------------------------------------------

# The session also records each port's worst slack under the mode's own
# constraints, which the check of the hand-off file compares against.

foreach name {PLATFORM_DIR VIEW_SEQ_DIR HANDOFF_MODE HANDOFF_CORNER HANDOFF_SOURCE HANDOFF_DEF HANDOFF_SPEF HANDOFF_SDC HANDOFF_SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hand-off constraints: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set seq_dir  $::env(VIEW_SEQ_DIR)
set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set source   $::env(HANDOFF_SOURCE)
source [file join [file dirname [info script]] timing_views.tcl]

foreach file [list $source $::env(HANDOFF_DEF) $::env(HANDOFF_SPEF)] {
  if {![file readable $file]} {
    error "hand-off constraints: cannot read $file"
  }
}

# ==============================================================================
# Layout and constraints
# ==============================================================================

foreach lef $kit_lefs {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $kit_libs {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $source

write_port_slacks $::env(HANDOFF_SLACKS)

# ==============================================================================
# Reference arrivals
# ==============================================================================

# A grade's constraints source the common file, which is put in place. A
# default that the grade has already set is left out, and one that it has not
# becomes a plain setting, each with the comment above it.
source [file join [file dirname [info script]] sdc_text.tcl]
set sdc_files {}
set default_pattern {^\s*if \{!\[info exists (\w+)\]\} \{\n\s*set \1 (\S+)\n\s*\}$}
set flat [sdc_text $source]
while {[regexp -indices -line {^\s*if \{!\[info exists \w+\]\} \{$} $flat match]} {
  lassign $match first
  set block_end [string first "\n\}" $flat $first]
  if {$block_end < 0 || ![regexp $default_pattern [string range $flat $first [expr {$block_end + 1}]] -> name value]} {
    error "hand-off constraints: a conditional block in $source is not a default setting"
  }
  set before [split [string range $flat 0 [expr {$first - 1}]] \n]
  while {[llength $before] > 1 && [string match "#*" [lindex $before end-1]]} {
    set before [lreplace $before end-1 end-1]
  }
  set kept [expr {[regexp -line "^\\s*set\\s+$name\\s" [join $before \n]] ? "" : "set $name $value"}]
  set rest [expr {$block_end + ($kept eq "" ? 3 : 2)}]
  set flat "[join $before \n]$kept[string range $flat $rest end]"
}
set lines [split $flat \n]

# A port delay against a reference pin starts from that pin's late clock arrival
# in -max and from its early arrival in -min, so both are stated.
set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    lassign [at_mean_arrival $clock] -> name -> pin
    if {$pin eq ""} {
      error "hand-off constraints: $clock has no reference register at $corner"
    }
    dict set references $variable [dict create \
      clock $clock \
      pin   [get_full_name $pin] \
      mean  [mean_clock_arrival $clock] \
      early [get_property $pin arrival_min_rise] \
      late  [get_property $pin arrival_max_rise]]
  }
}
if {![dict size $references]} {
  error "hand-off constraints: $source has no at_mean_arrival reference"
}

# ==============================================================================
# Hand-off file
# ==============================================================================

proc arrival_name {clock side} {
  return ${clock}_arrival_$side
}

# A delay value is a number, a variable or a bracketed expression.
set value_pattern {(-?[0-9.]+|\$\w+|\[expr \{[^\}]*\}\])}

proc shifted {value side clock direction} {
  set arrival "\$[arrival_name $clock [expr {$side eq "max" ? "late" : "early"}]]"
  set sign [expr {$direction eq "input" ? "+" : "-"}]
  if {$value eq "0"} {
    return [expr {$sign eq "+" ? $arrival : "\[expr {-$arrival}\]"}]
  }
  if {[regexp {^\[expr \{(.*)\}\]$} $value -> inner]} {
    set value "($inner)"
  }
  return "\[expr {$value $sign $arrival}\]"
}

# Each rewritten delay is a head, a value and the ports; runs of them are
# aligned on the ports again.
set out_lines {}
set run {}
proc flush_run {} {
  upvar out_lines out_lines run run
  set width [tcl::mathfunc::max 0 {*}[lmap item $run {string length [lindex $item 0]}]]
  foreach item $run {
    lappend out_lines [format "%-*s %s" $width {*}$item]
  }
  set run {}
}

foreach line $lines {
  set pattern "^(\\s*)set_(input|output)_delay(\\s+)\\{\\*\\}\\\$(\\w+)\\s+-(max|min)\\s+${value_pattern}\\s+(.*)\$"
  if {[regexp $pattern $line -> indent direction gap variable side value ports]} {
    if {![dict exists $references $variable]} {
      error "hand-off constraints: \$$variable is no at_mean_arrival reference: $line"
    }
    set clock [dict get $references $variable clock]
    lappend run [list "${indent}set_${direction}_delay${gap}-clock $clock -$side [shifted $value $side $clock $direction]" $ports]
    continue
  }
  flush_run
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend out_lines "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable]} {
    set reference [dict get $references $variable]
    set clock [dict get $reference clock]
    foreach side {early late} {
      lappend out_lines [format "set %-22s %9.3f" [arrival_name $clock $side] [dict get $reference $side]]
    }
    continue
  }
  lappend out_lines $line
}
flush_run

# Nothing of the helper may be left.
set text [join $out_lines \n]
foreach word [concat {at_mean_arrival mean_clock_arrival sdc.tcl -reference_pin clock_tree_built} \
                [lmap variable [dict keys $references] {string cat \$ $variable}]] {
  if {[string first $word $text] >= 0} {
    error "hand-off constraints: '$word' is left in the hand-off file of $mode at $corner"
  }
}

# Banner and sources
set sdc_name [file tail $::env(HANDOFF_SDC)]
regsub {\A#\s*-+\n#[^\n]*\n#\s*-+\n} $text {} text
proc sha {file} {
  string range [lindex [exec sha256sum $file] 0] 0 15
}

set rule "# [string repeat - 78]"
set header [list \
  $rule \
  "# $sdc_name : hand-off constraints, $mode mode at $corner" \
  $rule \
  "# Generated by scripts/handoff_sdc.tcl in make handoff, and not to be edited." \
  "#" \
  "# Sources, with the first 16 hex digits of their SHA-256:" \
  {*}[lmap file $sdc_files {format "#   %-28s %s" $file [sha $file]}] \
  [format "#   %-28s %s" [file tail $::env(HANDOFF_DEF)] [sha $::env(HANDOFF_DEF)]] \
  [format "#   %-28s %s" [file tail $::env(HANDOFF_SPEF)] [sha $::env(HANDOFF_SPEF)]] \
  "#" \
  "# Port delays count from the mean clock arrival at the registers, which the" \
  "# source takes from the register nearest the mean. Here that register's" \
  "# propagated arrival at $corner is a stated figure, added to every port delay:" \
  "# the late arrival to -max, the early one to -min." \
  "#" \
  [format "#   %-9s %8s %8s %8s  %s" clock mean early late "reference register"]]
dict for {variable reference} $references {
  dict with reference {
    lappend header [format "#   %-9s %8.1f %8.1f %8.1f  %s" $clock $mean $early $late $pin]
  }
}

lappend header "#"

set out [open $::env(HANDOFF_SDC) w]
puts $out [join $header \n]
puts -nonewline $out $text
if {![string match *\n $text]} {
  puts $out ""
}
close $out

dict for {variable reference} $references {
  dict with reference {
    puts [format "hand-off %s %s: %s mean %.1f ps, early %.1f, late %.1f at %s" \
            $mode $corner $clock $mean $early $late $pin]
  }
}
