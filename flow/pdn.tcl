# ------------------------------------------------------------------------------
# pdn.tcl : rails, straps, upper mesh and macro grids
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage floorplan

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset

# The grid generator joins M6 to M8 only through straps on M7, so M7 straps
# lie under the M9 straps.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays on V6 and V8 break the cut spacing rules of the kit, so
# these connections take an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ==============================================================================
# Macro grids
# ==============================================================================

# M5 straps cross the horizontal M4 supply stripes of every macro.
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_row_halo_x $macro_grid_halo_y]
add_pdn_stripe -grid macro -layer M5 -width $macro_m5_width \
  -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# ==============================================================================
# Checks
# ==============================================================================

set_layer_parasitics
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
