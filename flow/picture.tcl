# ------------------------------------------------------------------------------
# picture.tcl : picture of the placed or routed layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(PICTURE_DEF)

# Supply wires and the cells' own shapes would hide the placement, so only
# instance outlines, macros and the signal layers named in PICTURE_LAYERS are
# drawn (the pins on M4 to M6 for the placed layout).
set options {}
foreach control {Layers/* Nets/Power Nets/Ground Misc/Instances/Names Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
foreach layer $::env(PICTURE_LAYERS) {
  lappend options -display_option [list Layers/$layer true]
}

save_image -width 640 {*}$options $::env(PICTURE)
