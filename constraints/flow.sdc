# ------------------------------------------------------------------------------
# flow.sdc : layout constraints, functional mode with scan_en free
# ------------------------------------------------------------------------------

# Placement and repair read the functional constraints without the case analysis
# on scan_en. Shift paths through the scan inputs then get hold repair at the
# core clock, which covers the slower shift clock too, and scan_en gets a buffer
# tree timed to half a core period.
set ::scan_en_free 1
source [file join [file dirname [info script]] func.sdc]
unset ::scan_en_free
