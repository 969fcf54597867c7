# ------------------------------------------------------------------------------
# path_families.tcl : worst setup and hold slack by path family
# ------------------------------------------------------------------------------

set timing_corners {ss ff}
source [file join [file dirname [info script]] load.tcl]

set stage $::env(FAMILY_STAGE)
load_stage $stage
set_layer_parasitics

# ==============================================================================
# Parasitics
# ==============================================================================

# A routed stage is read with the router's extraction of the ECO stage, when
# one exists, and every earlier stage with the placement estimate.
set ::clock_tree_built [expr {$stage ni {floorplan pdn scan_swap place scan_stitch detail_place}}]
read_constraints $::env(FLOW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set extracted $layout_dir/eco_extracted.spef
if {$stage in {route eco} && [file exists $extracted]} {
  foreach corner $timing_corners {
    read_spef -corner $corner $extracted
  }
  set parasitics "router extraction"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ==============================================================================
# Families
# ==============================================================================

# The first pattern that matches an endpoint names its family.
set families {
  "lane adder"             {{g_lane\[*\].u_lane.u_add.*}}
  "lane operand and row"   {{g_lane\[*\].u_lane.*}}
  "SRAM pins"              {{g_group\[*\].g_macro\[*\].u_sram.u_macro/*}}
  "send path"              {{u_send.*}}
  "slot table"             {{u_slot_table.*}}
  "input and row issue"    {{u_in.*} {u_row_issue.*}}
  "register ring"          {{u_regs.*} {u_ring_node.*}}
}

proc family_of {endpoint} {
  foreach {name patterns} $::families {
    foreach pattern $patterns {
      if {[string match $pattern $endpoint]} {
        return $name
      }
    }
  }
  if {[string first / $endpoint] < 0} {
    return "output ports"
  }
  return "other"
}

# Worst path of every endpoint, its slack in ps, and for hold whether it is a
# scan connection (the endpoint is a scan input).
proc worst_by_family {corner delay} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set pin      [get_property $path endpoint]
    set endpoint [get_full_name $pin]
    set slack    [get_property $path slack]
    set family   [family_of $endpoint]
    if {$delay eq "min"} {
      set family [expr {[string match */SI $endpoint] ? "$family, scan" : "$family, data"}]
    }
    if {![dict exists $worst $family] || $slack < [lindex [dict get $worst $family] 0]} {
      dict set worst $family [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
    }
  }
  return $worst
}

puts "paths: stage $stage, $parasitics"
foreach {corner delay check} {ss max setup ff min hold} {
  set worst [worst_by_family $corner $delay]
  foreach family [lsort [dict keys $worst]] {
    lassign [dict get $worst $family] slack endpoint startpoint
    lappend rows [list $slack $check $corner $family $startpoint $endpoint]
  }
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack check corner family startpoint endpoint
  puts [format "paths: %-5s %-2s %8.1f ps  %-28s %s -> %s" $check $corner $slack $family $startpoint $endpoint]
}
