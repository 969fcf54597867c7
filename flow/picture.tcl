# ------------------------------------------------------------------------------
# picture.tcl : picture of the placed layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(LAYOUT_DIR)/detail_place.def

# Supply wires and the cells' own shapes would hide the placement, so only
# instance outlines, macros and the pins on M4 to M6 are drawn.
set options {}
foreach control {Layers/* Nets/* Misc/Instances/Names Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
foreach layer {M4 M5 M6} {
  lappend options -display_option [list Layers/$layer true]
}

save_image -width 640 {*}$options $::env(PICTURE)
