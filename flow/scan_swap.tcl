# ------------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by the scan flop of same drive
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ==============================================================================
# Scan enable and temporary scan input
# ==============================================================================

set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Every scan input is tied low until the chains are stitched after placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_inst   [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net    [odb::dbNet_create $block scan_si_tie]
[$tie_inst findITerm L] connect $tie_net

# ==============================================================================
# Flop swap
# ==============================================================================

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_} $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "[$inst getName] is a $master, which has no scan flop of the same kind"
  }
}

foreach inst $flops {
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $tie_net
}

global_connect
puts "scan swap: [llength $flops] flops replaced"

save_stage scan_swap
