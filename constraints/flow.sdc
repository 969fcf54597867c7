# ------------------------------------------------------------------------------
# flow.sdc : layout constraints, functional mode with scan_en free
# ------------------------------------------------------------------------------

# Placement and repair read the functional constraints without the case analysis
# on scan_en. Shift paths through the scan inputs then get hold repair at the
# core clock, which covers the slower shift clock too, and scan_en gets a buffer
# tree timed to half a core period.
# A speed grade names its own functional constraints in FUNC_SDC.
set ::scan_en_free 1
if {[info exists ::env(FUNC_SDC)]} {
  source $::env(FUNC_SDC)
} else {
  source [file join [file dirname [info script]] func.sdc]
}
unset ::scan_en_free
